import random

PACKET_BYTES = 188
PACKET_BITS = PACKET_BYTES * 8
SYNC_BYTE = 0x47
SYNC_INVERTED = 0xB8

# ANNEX B PARITY CHECKSUM

# The sliding syndrome filters the bit stream with f(x) = (1 + x^1497 b(x)) / g(x),
# g(x) = 1 + x + x^5 + x^6 + x^8 and b(x) = 1 + x + x^3 + x^7. Over a valid 1504-bit
# window (187 payload bytes, then the checksum byte) the last eight outputs read 0x47.
CHECKSUM_G_TAPS = (1, 5, 6, 8)
CHECKSUM_B_TAPS = (1497, 1498, 1500, 1504)
CHECKSUM_OFFSET = 0x67
LOCK_MATCHES = 3
LOSS_MISSES = 8


def _bits_of(data):
    return [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]


def _byte_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def checksum_filter(bits, history=None):
    """Run the syndrome filter over bits and return its output bits.

    history holds the bits before the first one (oldest first); missing bits are zero,
    which makes the filter start from rest.
    """
    past = list(history or [])
    stream = past + list(bits)
    offset = len(past)
    out = []
    for n in range(offset, len(stream)):
        value = stream[n]
        for tap in CHECKSUM_B_TAPS:
            if n - tap >= 0:
                value ^= stream[n - tap]
        for tap in CHECKSUM_G_TAPS:
            k = len(out) - tap
            if k >= 0:
                value ^= out[k]
        out.append(value)
    return out


def window_syndrome(window):
    """Syndrome byte of one 188-byte window: 187 payload bytes, then the checksum byte."""
    assert len(window) == PACKET_BYTES
    return _byte_of(checksum_filter(_bits_of(window))[-8:])


def _checksum_byte_table():
    table = {}
    for value in range(256):
        table[window_syndrome(bytes(187) + bytes([value]))] = value
    assert len(table) == 256
    return table


_SYNDROME_TO_CHECKSUM = _checksum_byte_table()


def annex_b_checksum(payload):
    """Checksum byte sent after the 187 bytes of payload."""
    assert len(payload) == PACKET_BYTES - 1
    partial = window_syndrome(bytes(payload) + b"\x00")
    return _SYNDROME_TO_CHECKSUM[partial ^ SYNC_BYTE]


def annex_b_insert_checksum(packet, previous=None):
    """Return packet with its sync byte replaced as the transmitter sends it.

    On the line the checksum follows the payload it protects, so the byte in the sync
    position of a packet is the checksum of the 187 payload bytes of the packet before
    it. Pass that packet as previous. The first packet of a stream has none, and then
    the checksum of 187 zero bytes is sent. annex_b_insert_checksums() does a whole list.
    """
    assert len(packet) == PACKET_BYTES and packet[0] == SYNC_BYTE
    before = bytes(187) if previous is None else bytes(previous[1:PACKET_BYTES])
    return bytes([annex_b_checksum(before)]) + bytes(packet[1:])


def annex_b_insert_checksums(packets):
    """Frame a list of 188-byte packets in transmit order."""
    framed = []
    previous = None
    for packet in packets:
        framed.append(annex_b_insert_checksum(packet, previous))
        previous = packet
    return framed


def annex_b_find_sync(bits, history=None):
    """Bit positions in bits where a checksum byte ends with a valid window before it.

    bits is a list of 0/1 in transmit order. A packet starts seven bits before each
    position returned (the checksum byte is the sync position of the next packet).
    Positions are only reported once 1504 bits of the window are known.
    """
    past = list(history or [])
    out = checksum_filter(bits, past)
    hits = []
    for n in range(len(bits)):
        if len(past) + n + 1 < PACKET_BITS:
            continue
        if _byte_of(out[n - 7:n + 1] if n >= 7 else (([0] * (7 - n)) + out[:n + 1])) == SYNC_BYTE:
            hits.append(n)
    return hits


def annex_b_lock(bits):
    """Bit position of the first packet start confirmed by LOCK_MATCHES syndromes in a row."""
    hits = set(annex_b_find_sync(bits))
    for end in sorted(hits):
        if all(end + k * PACKET_BITS in hits for k in range(LOCK_MATCHES)):
            return end + (LOCK_MATCHES - 1) * PACKET_BITS - 7
    return None


def annex_b_symbols_to_bits(symbols):
    return [(symbol >> (6 - k)) & 1 for symbol in symbols for k in range(7)]


def annex_b_bits_to_symbols(bits):
    assert len(bits) % 7 == 0
    return [_byte_of(bits[k:k + 7]) for k in range(0, len(bits), 7)]


# ANNEX A/C ENERGY DISPERSAL

PRBS_INIT = 0b100101010000000  # stage 1 in the MSB


class Prbs:
    """The 1 + x^14 + x^15 generator, stage 1 as the MSB of state."""

    def __init__(self):
        self.state = PRBS_INIT

    def reload(self):
        self.state = PRBS_INIT

    def bit(self):
        out = ((self.state >> 1) ^ self.state) & 1
        self.state = (self.state >> 1) | (out << 14)
        return out

    def byte(self):
        return _byte_of([self.bit() for _ in range(8)])


def annex_a_randomize(packets):
    """Transmit-side energy dispersal of consecutive 188-byte packets starting a group of eight."""
    prbs = Prbs()
    out = []
    for index, packet in enumerate(packets):
        assert packet[0] == SYNC_BYTE
        if index % 8 == 0:
            prbs.reload()
            first = SYNC_INVERTED
        else:
            prbs.byte()
            first = SYNC_BYTE
        out.append(bytes([first]) + bytes(b ^ prbs.byte() for b in packet[1:]))
    return out


class AnnexAFramer:
    """Receive side of one channel: reload at the 0xB8 of a correctable codeword, or where the
    group of eight says it is due."""

    def __init__(self):
        self.prbs = Prbs()
        self.valid = False
        self.index = 0

    def packet(self, data, failed=False):
        """Take one 188-byte message; return the restored packet, or None before the first reload."""
        due = self.valid and self.index == 7
        if (data[0] == SYNC_INVERTED and not failed) or due:
            self.prbs.reload()
            self.valid = True
            self.index = 0
        else:
            self.prbs.byte()
            self.index = (self.index + 1) % 8
        payload = bytes(b ^ self.prbs.byte() for b in data[1:])
        if not self.valid:
            return None
        return bytes([SYNC_BYTE]) + payload

    def skip(self, count):
        """Move on as if count packets with a plain 0x47 had passed, after a drop marker."""
        for _ in range(count):
            self.packet(bytes([SYNC_BYTE]) + bytes(PACKET_BYTES - 1))


def _self_check():
    first = Prbs()
    assert [first.byte() for _ in range(4)] == [0x03, 0xF6, 0x08, 0x34]
    assert _SYNDROME_TO_CHECKSUM[SYNC_BYTE] == CHECKSUM_OFFSET


_self_check()


# UNIT TESTBENCH VECTORS

# Packets a B channel may miss while it acquires. Two hunters serve the channels, about three
# packets each, and four channels start hunting together.
ANNEX_B_SEARCH = 8


def _packet(rng):
    return bytes([SYNC_BYTE]) + bytes(rng.randrange(256) for _ in range(187))


def _beats(packet):
    return [int.from_bytes(packet[k:k + 4], "little") for k in range(0, PACKET_BYTES, 4)]


class _AnnexAChannel:
    def __init__(self, channel, rng):
        self.channel = channel
        self.rng = rng
        self.segments = [{"limit": 0, "packets": []}]
        self.receiver = AnnexAFramer()
        self.phase = rng.randrange(8)
        self.prbs = Prbs()
        self.lose_next = False
        self.corrupt_from = None

    def codeword(self, failed):
        """Bytes of one message and its failed flag; the transmit group of eight keeps running."""
        original = _packet(self.rng)
        if self.phase % 8 == 0:
            self.prbs.reload()
            first = SYNC_INVERTED
        else:
            self.prbs.byte()
            first = SYNC_BYTE
        self.phase += 1
        data = bytearray([first]) + bytes(b ^ self.prbs.byte() for b in original[1:])
        if first == SYNC_INVERTED and self.corrupt_from is not None and self.receiver.valid:
            data[0] = 0x12
            failed = True
            self.corrupt_from = None
        restored = self.receiver.packet(bytes(data), failed)
        if restored is not None:
            assert restored == original
            if self.lose_next:
                self.segments.append({"limit": 0, "packets": []})
            else:
                self.segments[-1]["packets"].append((original, failed))
        self.lose_next = False
        return data, failed

    def cut(self, current, offset):
        """A TS side reset: only a packet in progress is lost."""
        self.lose_next = current

    def drop(self, count):
        """Codewords dropped before the framer: the transmitter runs on and the receiver skips."""
        for _ in range(count):
            if self.phase % 8 == 0:
                self.prbs.reload()
            else:
                self.prbs.byte()
            self.phase += 1
            for _ in range(PACKET_BYTES - 1):
                self.prbs.byte()
        self.receiver.skip(count)

    def drop_to(self, group, extra):
        """Drop enough codewords to leave the receiver's group counter at group."""
        count = (group - self.receiver.index - 1) % 8 + 1 + extra
        self.drop(count)
        return count


class _AnnexBChannel:
    def __init__(self, channel, rng):
        self.channel = channel
        self.rng = rng
        self.segments = []
        self.restart(0)

    def restart(self, at):
        self.packets = [_packet(self.rng) for _ in range(2)]
        framed = annex_b_insert_checksums(self.packets)
        lead = self.rng.randrange(1, PACKET_BITS)
        self.bits = _bits_of(b"".join(framed))[PACKET_BITS - lead:]
        self.bit_base = PACKET_BITS - lead   # packet k starts at stream bit k * PACKET_BITS
        self.next_packet = 1
        self.misses = 0
        self.failed_bits = []
        self.consumed = 0
        self.segments.append({"limit": ANNEX_B_SEARCH, "packets": [], "start": self.bit_base})

    def _extend(self, bits_needed):
        while len(self.bits) < self.consumed + bits_needed + PACKET_BITS:
            previous = self.packets[-1]
            packet = _packet(self.rng)
            self.packets.append(packet)
            self.bits += _bits_of(annex_b_insert_checksum(packet, previous))

    def codeword(self, failed, garbage=False):
        self._extend(854)
        if garbage:
            for k in range(self.consumed, self.consumed + 854):
                self.bits[k] = self.rng.randrange(2)
        chunk = self.bits[self.consumed:self.consumed + 854]
        start = self.bit_base + self.consumed
        self.consumed += 854
        if failed:
            self.failed_bits.append((start, start + 854))
        self._complete()
        return annex_b_bits_to_symbols(chunk), failed

    def _errored(self, index):
        first = index * PACKET_BITS + 8
        last = (index + 1) * PACKET_BITS
        return any(a < last and b > first for a, b in self.failed_bits)

    def _opened(self, index, segment):
        # a packet opens when the last bit of its sync position is taken
        return index * PACKET_BITS + 7 >= segment["start"]

    def _received(self, index):
        offset = index * PACKET_BITS - self.bit_base
        return bytes([SYNC_BYTE]) + bytes(_byte_of(self.bits[offset + 8 * k:offset + 8 * k + 8])
                                          for k in range(1, PACKET_BYTES))

    def _boundary(self, index):
        """Checksum at the sync position of packet index; the eighth miss in a row loses lock."""
        offset = index * PACKET_BITS - self.bit_base
        if offset < PACKET_BITS:
            return True
        window = bytes(_byte_of(self.bits[offset - PACKET_BITS + 8 * k + 8:offset - PACKET_BITS + 8 * k + 16])
                       for k in range(PACKET_BYTES))
        if window_syndrome(window) == SYNC_BYTE:
            self.misses = 0
            return True
        self.misses += 1
        if self.misses < LOSS_MISSES:
            return True
        self.misses = 0
        self.segments.append({"limit": ANNEX_B_SEARCH, "packets": [], "start": index * PACKET_BITS + 8})
        return False

    def _complete(self):
        end = self.bit_base + self.consumed
        while (self.next_packet + 1) * PACKET_BITS <= end:
            index = self.next_packet
            segment = self.segments[-1]
            # a packet that ended before a TS side reset inside this codeword still left
            if segment.get("cut") and (index + 1) * PACKET_BITS <= segment["start"]:
                segment = self.segments[-2]
            if self._boundary(index) and self._opened(index, segment):
                segment["packets"].append((self._received(index), self._errored(index)))
            self.next_packet += 1

    def cut(self, current, offset):
        end = self.bit_base + self.consumed + (offset * 7 if current else 0)
        self.segments.append({"limit": ANNEX_B_SEARCH, "packets": [], "start": end, "cut": True})

    def flush(self):
        """Pad the packet in progress, then start a fresh stream."""
        end = self.bit_base + self.consumed
        index = self.next_packet
        done = end - index * PACKET_BITS
        if done >= 8 and self._boundary(index) and self._opened(index, self.segments[-1]):
            kept = done // 8
            padded = self._received(index)[:kept] + bytes(PACKET_BYTES - kept)
            self.segments[-1]["packets"].append((padded, True))
        self.restart(end)


def write_vectors(folder, seed, codewords_a=40, codewords_b=150):
    """Stimulus items and expected packets for the framer testbench."""
    import os
    rng = random.Random(seed)
    channels = {c: _AnnexAChannel(c, rng) for c in range(4)}
    channels.update({c: _AnnexBChannel(c, rng) for c in range(4, 8)})
    channels[1].corrupt_from = 16
    budget = {c: codewords_a if c < 4 else codewords_b for c in channels}
    flush_at = {5: codewords_b // 2, 6: codewords_b // 2 + 7}
    # Annex A/C drops end on every group position, with counts up to 16, and
    # Annex B drops pad like a restart.
    drop_a = {0: {6: (0, 0), 14: (3, 8), 25: (6, 0), 34: (1, 0)},
              2: {4: (1, 0), 12: (4, 0), 21: (7, 0), 33: (2, 8)},
              3: {9: (5, 0), 18: (0, 8), 30: (6, 0)}}
    drop_b = {4: {codewords_b // 3: 2}, 7: {codewords_b // 4: 1}}
    reset_after = sum(budget.values()) * 2 // 3
    reset_offset = {True: 40, False: 100}
    garbage = {7: range(codewords_b - 45, codewords_b - 25)}
    items = []
    sent = {c: 0 for c in channels}
    total = 0
    while any(sent[c] < budget[c] for c in channels):
        c = rng.choice([c for c in channels if sent[c] < budget[c]])
        state = channels[c]
        annex_b = c >= 4
        marker_at = -1
        if total == reset_after:
            marker_at = reset_offset[annex_b]
            for other in channels.values():
                other.cut(other is state, marker_at)
        if annex_b and flush_at.get(c) == sent[c]:
            state.flush()
            items.append(1 << 18 | 1 << 16 | 1 << 15 | 1 << 14 | c << 8)
        if sent[c] in drop_a.get(c, {}):
            count = state.drop_to(*drop_a[c][sent[c]])
            items.append(1 << 18 | 1 << 15 | 1 << 14 | c << 8 | count)
        if sent[c] in drop_b.get(c, {}):
            state.flush()
            items.append(1 << 18 | 1 << 16 | 1 << 15 | 1 << 14 | c << 8 | drop_b[c][sent[c]])
        failed = rng.random() < 0.1
        if sent[c] in garbage.get(c, ()):
            symbols, failed = state.codeword(False, garbage=True)
        else:
            symbols, failed = state.codeword(failed)
        last = len(symbols) - 1
        for k, symbol in enumerate(symbols):
            items.append((k == marker_at) << 19 | failed << 17 | annex_b << 16 | (k == 0) << 15
                         | (k == last) << 14 | c << 8 | symbol)
        sent[c] += 1
        total += 1

    expected = []
    for c, state in channels.items():
        for segment in state.segments:
            for n, (packet, user) in enumerate(segment["packets"]):
                header = c << 24 | segment["limit"] << 16 | int(user) << 8 | (n == 0)
                expected.append(header)
                expected.extend(_beats(packet))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "items.hex"), "w") as handle:
        handle.write("".join(f"{value:05x}\n" for value in items))
    with open(os.path.join(folder, "packets.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in expected))
    with open(os.path.join(folder, "sizes.hex"), "w") as handle:
        handle.write(f"{len(items):08x}\n{len(expected) // 48:08x}\n")
    return len(items), len(expected) // 48


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="framer testbench vectors")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    print("%d items, %d packets" % write_vectors(arguments.vectors, arguments.seed))
