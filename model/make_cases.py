import argparse
import math
import sys
from pathlib import Path

import numpy as np

import framer
import j83
import segment
from j83_symbols import data_symbols_per_frame, encode_annex_b, frame_bits, group_bits, map_annex_ac

ROOT = Path(__file__).resolve().parent.parent
CHANNELS = 8
CYCLES_PER_SAMPLE = 2125 / 512
CYCLE_NS = {0: 0.9412, 1: 1.2549}
PID_BASE = 0x100

# receiver assumptions, in symbols of the channel
ACQUISITION = 2000          # timing, carrier and equalizer lock
ACQUISITION_64 = 1600       # the same for Annex A/C at 64-QAM, seen within about 1,100
TRELLIS_SETTLE = 200        # Annex B: Viterbi settling before the first trailer counts
TAIL = 64                   # pipeline behind a packet's last symbol
SYNC_LOCK = 2               # Annex A/C sync bytes needed after the first one seen
MARK_DELAY = 35             # Annex B: seven trellis groups from the trailer to the frame mark
HUNTERS = 2                 # Annex B checksum hunters, shared by the channels
HUNTER_ENTRIES = 16         # single checksum matches a hunter holds
CROWD = 12                  # single matches open when a waiting channel's true alignment first matches
FRAMER_CYCLES_B = 9         # framer cycles an Annex B message symbol
DL_SYMBOLS = 2048           # Annex B: deinterleaver input listed from the frame mark on
CHANNELIZER_DELAY = 128     # input samples from the pins to a bin's output, half the prototype

ANNEX_A, ANNEX_B, ANNEX_C = 0, 1, 2

# REGISTERS

CTRL = 0x004
LOOP = 0x008
CH_CFG = 0x040
CH_RATE = 0x044
CH_STRIDE = 8
END_OF_LIST = 0xFFFFFFFF


def symbol_rate(annex, qam256):
    if annex == ANNEX_A:
        return 6.952e6
    if annex == ANNEX_C:
        return 5.274e6
    return 5.360537e6 if qam256 else 5.056941e6


def roll_off(annex, qam256):
    # Annex B uses 0.18 at 64-QAM and 0.12 at 256-QAM, so both fit the 6 MHz raster
    if annex == ANNEX_A:
        return 0.15
    if annex == ANNEX_C:
        return 0.13
    return 0.12 if qam256 else 0.18


def rate_word(rate, sample_rate):
    return round((1 << 24) * 2 * rate * 16 / sample_rate)


def config_words(case):
    sample_rate = segment.SAMPLE_RATE[case["plan"]]
    words = [(CTRL, case["plan"])]
    if "loop" in case:
        words.append((LOOP, case["loop"]))
    for channel in case["channels"]:
        base = CH_STRIDE * channel["channel"]
        rate = symbol_rate(channel["annex"], channel["qam256"])
        value = channel["bin"] | 1 << 8 | channel["annex"] << 9 | int(channel["qam256"]) << 12
        words.append((CH_RATE + base, rate_word(rate, sample_rate)))
        words.append((CH_CFG + base, value))
    return words


# CASES

def channel(number, bin_index, annex, qam256, rotation=0, offset=None, lead=0, ppm=0.0, carrier_hz=0.0,
            carrier_from=0, level_db=0.0, acquisition=None, packets=None, damage=()):
    return {"channel": number, "bin": bin_index, "annex": annex, "qam256": qam256,
            "rotation": rotation, "offset": offset, "lead": lead, "ppm": ppm, "carrier_hz": carrier_hz,
            "carrier_from": carrier_from, "level_db": level_db, "acquisition": acquisition, "packets": packets,
            "damage": list(damage)}


# The workload sets the carrier integral shift to 6 and, from symbol 3,200 on, well after lock, turns
# every carrier by 1.5 to 2 kHz, up on some channels and down on others. The proportional path alone
# does not hold such a step, so each channel's integral path must take it up within a few dozen
# symbols. At the reset shift of 10 the channels lose lock and their later packets fail, while a
# shift of 6 still held a 2.5 kHz step.
WORKLOAD_LOOP = 0x8BD664
CARRIER_STEPS = [1800.0, 1500.0, -2000.0, -1600.0, 1700.0, -1900.0, 2000.0, -1500.0]
CARRIER_FROM = 3200

# Neighbouring channels 2k and 2k + 1 of plan_b differ in annex or QAM order, so that a setting sent
# to the wrong channel of a pair shows. The workload's symbol clocks are a few hundred ppm off the
# programmed rates, which only the timing loop's integral path follows. The rs_errors channels start
# at staggered symbols, so that their sync bytes never share a position in the sync unit. Their sync
# bytes are blanked up to two packets ahead of the first one sent, so frame sync shows at a known
# byte (see AnnexAC.quiet_hunt).
#
# The packet form of plan_b plays the same case until the channels of first_due have form_packets
# packets each, and bounds when each first packet leaves. The first packets of the 256-QAM Annex B
# channels need about 3.4 ms of plan B time:
#
#   acquisition and trellis settling         2,200 symbols, the first trailer ends there (0.41 ms)
#   frame mark after the trailer             35 symbols
#   deinterleaver, 127 codewords             16,256 RS symbols, about 14,970 symbols (2.79 ms)
#   first packet that starts in frame 1      up to one packet
#   checksum hunter, 3 matches               3 packets of about 207 symbols each
#   RS decoder and TS port                   64 symbols
#
# Channels 2 and 3 wait two packets more for a free hunter, and each in-phase channel ahead of a
# channel adds about 7 symbols of framer time to its tail. The 64-QAM Annex B channels need about
# 4.8 ms, so only their frame sync and deinterleaver banks are checked. Faster loop settings (LMS
# shift 9 or 10, timing shifts 4 and 11) did not bring the 256-QAM channels to the first trailer
# reliably with it moved earlier, so the case keeps the reset loops and its 2,200 symbols.
PLAN_B_MATCHES = 3

# The sync_faults case damages codewords counted from a channel's first packet. On channel 0 the
# codeword at group place 3 has 12 byte errors, one of which turns its sync byte into 0xB8. On
# channel 1 nine codewords in a row carry a wrong sync byte and nothing else, so frame sync drops
# after the eighth and returns with the deinterleaver refilled about 30 packets later. The list runs
# on until the groups after that are whole.
FALSE_INVERTED_AT = 3
SYNC_GAP_FROM = 14
SYNC_GAP_LENGTH = 9
SYNC_GAP_PACKETS = 46

# The acquisition and carrier_offset cases give each channel the plan's 8,192 symbols to lock, so its
# first packet and the one after it are due as if the channel had locked at the retry. In
# acquisition channels 1 and 2 sit 6 dB below the nominal level with their symbol clocks 450 ppm off.
# Channel 4 at the nominal level has a channel 6 dB above it on each adjacent bin, and those two
# stand for the top of the level range. Two more channels at +6 dB would clip the sample word on
# 0.4% of the samples, which corrupts symbols on every channel.
RETRY_SYMBOLS = 8192
ACQUISITION_PACKETS = 2

# The carrier_offset cases hold eight channels each, on bins four apart, so that each is a trial of
# its own beside neighbours that the channelizer rejects by more than 57 dB. Every channel must show
# LOCK before its retry would come, and lock.hex gives that sample. On plan A the 256-QAM channels
# run 1 to 2 kHz off and the two 64-QAM channels 2 kHz. On plan B an Annex B channel locked at the
# retry would send its first packet only after the deinterleaver's 2.79 ms, so the Annex B channels
# list no packets and are judged by LOCK alone.
OFFSETS_A = [-2000.0, 2000.0, -1750.0, 1500.0, -1250.0, 1000.0, -2000.0, 2000.0]
OFFSETS_B = [(ANNEX_C, True, 2000.0), (ANNEX_B, True, -2000.0), (ANNEX_C, True, -1500.0),
             (ANNEX_B, True, 1750.0), (ANNEX_C, True, 1000.0), (ANNEX_B, True, -1250.0),
             (ANNEX_B, False, 1500.0), (ANNEX_C, False, -2000.0)]
ROTATIONS = [30, 110, 200, 285, 60, 165, 250, 335]

CASES = [
    {
        "name": "workload", "plan": 0, "seed": 11, "packets": 4, "loop": WORKLOAD_LOOP,
        "channels": [channel(c, b, ANNEX_A, True, rotation=90 * (c % 4), ppm=p,
                             carrier_hz=CARRIER_STEPS[c], carrier_from=CARRIER_FROM)
                     for c, (b, p) in enumerate(zip([2, 4, 6, 8, 24, 26, 28, 30],
                                                     [350, -300, 400, -350, 300, -400, 450, -450]))],
    },
    {
        "name": "plan_b", "plan": 1, "seed": 12, "packets": 6,
        "first_due": [0, 1, 2, 3, 5, 7], "form_packets": PLAN_B_MATCHES,
        "channels": [channel(0, 1, ANNEX_B, True, 0, 0.3),
                     channel(1, 3, ANNEX_B, True, 90, 0.3),
                     channel(2, 5, ANNEX_B, True, 180, 0.3),
                     channel(3, 7, ANNEX_B, True, 270, 0.3),
                     channel(4, 25, ANNEX_B, False),
                     channel(5, 29, ANNEX_C, True),
                     channel(6, 27, ANNEX_B, False),
                     channel(7, 31, ANNEX_C, False)],
    },
    {
        "name": "rs_errors", "plan": 0, "seed": 13, "packets": 12, "known_sync": True,
        "errors": [0, 1, 4, 8, 9, 12],
        "channels": [channel(c, b, ANNEX_A, False, lead=9 * c) for c, b in enumerate([4, 8, 24, 28])],
    },
    {
        "name": "sync_faults", "plan": 0, "seed": 14, "packets": 12,
        "channels": [channel(0, 4, ANNEX_A, True, damage=[("false_inverted", FALSE_INVERTED_AT)]),
                     channel(1, 26, ANNEX_A, True, rotation=90, packets=SYNC_GAP_PACKETS,
                             damage=[("wrong_sync", SYNC_GAP_FROM + k) for k in range(SYNC_GAP_LENGTH)])],
    },
    {
        "name": "acquisition", "plan": 0, "seed": 15, "packets": ACQUISITION_PACKETS,
        "channels": [channel(1, 2, ANNEX_A, True, rotation=90, ppm=450, level_db=-6.0, acquisition=RETRY_SYMBOLS),
                     channel(2, 8, ANNEX_A, True, rotation=270, ppm=-450, level_db=-6.0, acquisition=RETRY_SYMBOLS),
                     channel(3, 26, ANNEX_A, True, rotation=90, level_db=6.0, acquisition=RETRY_SYMBOLS),
                     channel(4, 27, ANNEX_A, True, rotation=180, acquisition=RETRY_SYMBOLS),
                     channel(5, 28, ANNEX_A, True, rotation=270, level_db=6.0, acquisition=RETRY_SYMBOLS)],
    },
    {
        "name": "carrier_offset", "plan": 0, "seed": 16, "packets": ACQUISITION_PACKETS, "lock_due": True,
        "channels": [channel(c, 2 + 4 * c, ANNEX_A, c < 6, rotation=r, carrier_hz=f, acquisition=RETRY_SYMBOLS)
                     for c, (f, r) in enumerate(zip(OFFSETS_A, ROTATIONS))],
    },
    {
        "name": "carrier_offset_b", "plan": 1, "seed": 17, "packets": ACQUISITION_PACKETS, "lock_due": True,
        "channels": [channel(c, 1 + 4 * c, annex, qam256, rotation=r, carrier_hz=f, acquisition=RETRY_SYMBOLS)
                     for c, ((annex, qam256, f), r) in enumerate(zip(OFFSETS_B, ROTATIONS))],
    },
]

# The plan_b_noise case is plan_b with white noise of 5 LSB RMS a dimension, about 33 dB in a
# channel's band, where the Annex B trellis must leave no wrong symbol in the banks.
PLAN_B_NOISE = 5.0
CASES.append(dict(next(case for case in CASES if case["name"] == "plan_b"), name="plan_b_noise", noise=PLAN_B_NOISE))


# ANNEX A AND C CHANNELS

def stream_rng(seed, purpose):
    # one generator a purpose, so that a longer build starts with the same values
    return np.random.default_rng([*seed, ["packets", "fill", "errors"].index(purpose)])


class AnnexAC:
    """Packet k is codeword k. Its last byte arrives at byte 204 k + 203 + 2244 of the
    interleaved stream, and byte b ends in symbol (8 b + 7) // m - lead, where the
    channel's first lead symbols are not sent."""

    def __init__(self, spec, case, seed):
        self.spec = spec
        self.qam256 = spec["qam256"]
        self.bits = 8 if self.qam256 else 6
        self.seed = seed
        self.errors = case.get("errors")
        self.known_sync = case.get("known_sync", False) and not self.qam256
        self.lead = spec["lead"]
        acquisition = spec.get("acquisition") or (ACQUISITION if self.qam256 else ACQUISITION_64)
        acquired_byte = math.ceil((acquisition + self.lead) * self.bits / 8)
        self.first_packet = math.ceil(acquired_byte / 204) + SYNC_LOCK
        self.needed = spec.get("packets") or case["packets"]
        self.damage = spec.get("damage", [])

        # the first packet after sync lock carries the inverted sync byte
        self.group_start = -self.first_packet % 8

    def symbol_of_byte(self, byte):
        return (8 * byte + 7) // self.bits - self.lead

    def done_symbol(self, packet):
        return self.symbol_of_byte(204 * packet + 203 + j83.A_DELAY)

    def first_symbol(self):
        return self.done_symbol(self.first_packet)

    def required_symbol(self):
        return self.done_symbol(self.first_packet + self.needed - 1) + TAIL

    # sync is declared at the sync byte of the first packet sent
    def sync_symbol(self):
        return self.symbol_of_byte(204 * self.first_packet) + TAIL

    # with the earlier sync bytes blanked, that byte is the third one received
    def sync_from_symbol(self):
        return self.symbol_of_byte(204 * self.first_packet) if self.known_sync else None

    def build(self, symbols):
        count = math.ceil(math.ceil((symbols + self.lead) * self.bits / 8) / 204) + 1
        pid = PID_BASE + self.spec["channel"]
        self.packets = j83.transport_packets(count, pid, stream_rng(self.seed, "packets"))
        codewords = j83.annex_ac_codewords(self.packets, self.group_start)
        self.flags = [0] * count
        self.corrections = [0] * count
        if self.errors:
            errors = stream_rng(self.seed, "errors")
            codewords = [self.corrupt(k, word, errors) for k, word in enumerate(codewords)]
        if self.damage:
            codewords = self.damaged(codewords, stream_rng(self.seed, "errors"))
        stream = j83.annex_ac_stream(codewords, stream_rng(self.seed, "fill"))
        if self.known_sync:
            stream = self.quiet_hunt(stream)
        self.levels = map_annex_ac(stream.tolist(), self.qam256)[self.lead:self.lead + symbols]

    def quiet_hunt(self, stream):
        """The 64-QAM search watches every eight-bit window that ends on an even bit. The sync bytes
        ahead of packet first - 2 are blanked, and from half a packet before the last blanked one to
        just past the second one kept, no window holds 0x47 or 0xB8 but the kept sync bytes and one
        0x47 planted 24 bytes ahead of them, which takes the first candidate slot of the true
        alignment. Every changed byte belongs to a codeword ahead of the first packet sent, because
        span k of the interleaved stream carries codeword k and those before it."""
        stream = stream.copy()
        visible = self.first_packet - SYNC_LOCK
        for k in range(visible):
            stream[204 * k] = 0
        planted = 204 * visible - 24
        stream[planted] = 0x47
        kept = {planted, 204 * visible, 204 * (visible + 1)}
        start = 204 * (visible - 2) + 150
        end = 204 * (visible + 1) + 2
        while True:
            bits = np.unpackbits(stream[start:end].astype(np.uint8))
            found = None
            for last in range(8, len(bits) + 1, 2):
                value = int(np.packbits(bits[last - 8:last])[0])
                first_byte = start + (last - 8) // 8
                if value not in (0x47, 0xB8) or (last % 8 == 0 and first_byte in kept):
                    continue
                found = last
                break
            if found is None:
                return stream
            # flip the window's last bit that lies in a byte free to change
            for bit in range(found - 1, found - 9, -1):
                byte = start + bit // 8
                if byte not in kept:
                    stream[byte] ^= 0x80 >> (bit % 8)
                    break

    def corrupt(self, index, word, rng):
        count = self.errors[(index - self.first_packet) % len(self.errors)]
        while True:
            damaged, _ = j83.inject_errors(word, count, rng)
            if count <= 8:
                assert j83.rs_decode_a(damaged) == word
                self.corrections[index] = count
                return damaged
            if j83.uncorrectable_a(damaged):
                self.flags[index] = 1
                return damaged

    def damaged(self, codewords, rng):
        codewords = list(codewords)
        for kind, place in self.damage:
            index = self.first_packet + place
            word = codewords[index]
            if kind == "false_inverted":
                assert (self.group_start + index) % 8 != 0
                while True:
                    damaged, _ = j83.inject_errors(word, 11, rng)
                    damaged[0] = j83.SYNC_BYTE_INVERTED
                    if j83.uncorrectable_a(damaged):
                        break
                self.flags[index] = 1
            else:
                damaged = list(word)
                damaged[0] = int(rng.choice([value for value in range(256)
                                             if value not in (j83.SYNC_BYTE, j83.SYNC_BYTE_INVERTED)]))
                assert j83.rs_decode_a(damaged) == word
                self.corrections[index] = 1
            codewords[index] = damaged
        return codewords

    def expected(self, window):
        last = max(k for k in range(len(self.packets)) if self.done_symbol(k) + TAIL <= window)
        return list(range(last + 1)), self.flags[:last + 1]


# ANNEX B CHANNELS

class AnnexB:
    """The window starts late in FEC frame 0, so that its trailer ends soon after
    acquisition and the deinterleaver starts on frame 1. RS symbol r of the
    interleaved stream ends in symbol 5 g + 4 of its trellis group g."""

    def __init__(self, spec, case, seed):
        self.spec = spec
        self.qam256 = spec["qam256"]
        self.seed = seed

        # a channel that may lock as late as its retry misses the first trailer, so no packets are listed
        self.needed = 0 if spec.get("acquisition") else case["packets"]
        self.frame_symbols = data_symbols_per_frame(self.qam256)
        self.blocks = self.frame_symbols // j83.B_CODEWORD
        self.frame_length = frame_bits(self.qam256)
        self.group = group_bits(self.qam256)
        self.cut = self.group_last(self.frame_length - 1) - (ACQUISITION + TRELLIS_SETTLE)

        # the first packet that starts in frame 1, then those that the checksum lock takes
        message_bits = 7 * j83.B_MESSAGE * self.blocks
        self.first_packet = math.ceil((message_bits - 8) / 1504) + framer.LOCK_MATCHES
        self.hunter_wait = 0
        self.queue = 0

    def group_last(self, bit):
        return 5 * (bit // self.group) + 4

    def rs_symbol_last(self, index):
        frame, place = divmod(index, self.frame_symbols)
        return self.group_last(frame * self.frame_length + 7 * place + 6) - self.cut

    def rs_symbol_first(self, index):
        frame, place = divmod(index, self.frame_symbols)
        return 5 * ((frame * self.frame_length + 7 * place) // self.group) - self.cut

    def codeword_done(self, codeword):
        return self.rs_symbol_last(j83.B_CODEWORD * (codeword + j83.B_BRANCHES - 1) + j83.B_CODEWORD - 1)

    def codewords_of(self, packet):
        first = (1504 * packet) // 7 // j83.B_MESSAGE
        last = (1504 * packet + 1503) // 7 // j83.B_MESSAGE
        return first, last

    def done_symbol(self, packet):
        return self.codeword_done(self.codewords_of(packet)[1])

    def first_symbol(self):
        return self.done_symbol(self.first_packet + self.hunter_wait)

    def required_symbol(self):
        return self.done_symbol(self.first_packet + self.hunter_wait + self.needed - 1) + TAIL

    # the frame mark follows the first trailer of the window
    def sync_symbol(self):
        return self.group_last(self.frame_length - 1) - self.cut + MARK_DELAY + TAIL

    def sync_from_symbol(self):
        return None

    def build(self, symbols):
        bits_needed = (symbols + self.cut + 5) * self.group / 5
        frames = math.ceil(bits_needed / self.frame_length)

        # two 64-QAM frames make a whole number of trellis groups
        frames += frames % 2
        message_symbols = frames * self.blocks * j83.B_MESSAGE
        count = math.ceil(7 * message_symbols / 1504) + 1
        pid = PID_BASE + self.spec["channel"]
        packets = j83.transport_packets(count + 1, pid, stream_rng(self.seed, "packets"), first_counter=15)
        self.packets = packets[1:]
        if self.hunter_wait:
            self.crowd_hunt(packets[0])
        self.corrections = [0] * len(self.packets)
        data = j83.framed_bytes_b(self.packets, packets[0])
        message = j83.bits_to_symbols7(data)[:message_symbols]
        codewords = j83.annex_b_codewords(message)
        stream = j83.annex_b_stream(codewords, stream_rng(self.seed, "fill"))
        self.levels = encode_annex_b(stream.tolist(), self.qam256)[self.cut:self.cut + symbols]

        # the deinterleaver aligns on the first symbol of frame 1
        self.dl = stream[self.frame_symbols:self.frame_symbols + DL_SYMBOLS].tolist()

    # A channel that waits gets its hunter at the first symbol of the codeword in which the pair ahead
    # reports, and the hunter starts from rest with the symbol after it. Single matches are planted in
    # the payload of the packet ahead of the channel's first true match, after the history has filled,
    # so that CROWD of them are open in the table when the true one comes. One payload byte in four is
    # chosen so that the syndrome reads 0x47 at its last bit.
    def crowd_hunt(self, previous):
        report = 1504 * (self.first_packet - 1) + 7
        start = 7 * (report // (7 * j83.B_MESSAGE) * j83.B_MESSAGE + 1)
        true_match = 1504 * (self.first_packet + self.hunter_wait - 2) + 7
        target = true_match // 1504 - 1
        first = start // 1504
        places = [185 - 4 * k for k in range(CROWD)][::-1]

        def stream():
            before = self.packets[first - 1] if first else previous
            data = j83.framed_bytes_b(self.packets[first:target + 1], before)
            return np.unpackbits(np.asarray(data, dtype=np.uint8))[start - 1504 * first:].tolist()

        for place in places:
            prefix = stream()[:1504 * target + 8 * place - start]
            past = framer.checksum_filter(prefix)
            for value in range(256):
                bits = prefix + [(value >> (7 - k)) & 1 for k in range(8)]
                out = list(past)
                for n in range(len(prefix), len(bits)):
                    bit = bits[n]
                    for tap in framer.CHECKSUM_B_TAPS:
                        bit ^= bits[n - tap]
                    for tap in framer.CHECKSUM_G_TAPS:
                        bit ^= out[n - tap]
                    out.append(bit)
                if framer._byte_of(out[-8:]) == framer.SYNC_BYTE:
                    self.packets[target][place] = value
                    break
            else:
                raise RuntimeError(f"channel {self.spec['channel']}: no byte gives a match at {place}")

        bits = stream() + self.bits_after(target)
        reports, crowd = hunter_reports(bits, HUNTER_ENTRIES, true_match - start)
        assert reports and reports[0] == true_match + 1504 - start, (self.spec["channel"], reports[:3])
        assert CROWD <= crowd < HUNTER_ENTRIES, (self.spec["channel"], crowd)
        self.crowd = crowd

    def bits_after(self, target):
        data = j83.framed_bytes_b(self.packets[target + 1:target + 3], self.packets[target])
        return np.unpackbits(np.asarray(data, dtype=np.uint8)).tolist()

    def expected(self, window):
        if not self.needed:
            return [], []
        listed = []
        for packet in range(len(self.packets)):
            first, last = self.codewords_of(packet)
            if self.rs_symbol_first(j83.B_CODEWORD * first) < 0:
                continue
            if self.codeword_done(last) + TAIL > window:
                break
            listed.append(packet)
        return listed, [0] * len(listed)


def hunter_reports(bits, entries, watch):
    """Bits at which a checksum hunter started from rest on bits reports a match, with a table of
    entries single matches, and how many are open when bit watch is reached."""
    out = framer.checksum_filter(bits)
    due = []
    reports = []
    crowd = None
    for symbol in range(len(bits) // 7):
        matches = [n for n in range(7 * symbol, 7 * symbol + 7)
                   if n + 1 >= framer.PACKET_BITS and framer._byte_of(out[n - 7:n + 1]) == framer.SYNC_BYTE]
        reports += [n for n in matches if n in due]
        due = [n for n in due if n // 7 != symbol]
        if crowd is None and 7 * symbol + 6 >= watch:
            crowd = len(due)
        if matches and len(due) < entries:
            due.append(matches[0] + framer.PACKET_BITS)
    return reports, crowd


# GENERATION

def turned(levels, cycles_per_symbol, first):
    # a carrier offset from symbol first on turns each later symbol by one more phase step; the
    # pulse spans too few symbols for the turn within one pulse to matter
    symbols = np.array([complex(i, q) for i, q in levels])
    steps = np.maximum(np.arange(len(symbols)) - first, 0)
    symbols *= np.exp(2j * np.pi * cycles_per_symbol * steps)
    return list(zip(symbols.real.tolist(), symbols.imag.tolist()))


def build_case(case, noise_rms=0.0):
    noise_rms = case.get("noise", noise_rms)
    sample_rate = segment.SAMPLE_RATE[case["plan"]]
    seed = case["seed"]
    timing = np.random.default_rng([seed, 99])
    units = []
    for spec in case["channels"]:
        spec = dict(spec)
        if spec["offset"] is None:
            spec["offset"] = round(float(timing.uniform(0.05, 0.95)), 3)
        kind = AnnexB if spec["annex"] == ANNEX_B else AnnexAC
        unit = kind(spec, case, (seed, spec["channel"]))
        unit.rate = symbol_rate(spec["annex"], spec["qam256"]) * (1 + 1e-6 * spec["ppm"])
        unit.samples_per_symbol = sample_rate / unit.rate
        units.append(unit)

    # Annex B channels in phase get the hunters in channel order, and each later pair waits for the two
    # matches that a hunter spends on the pair ahead of it. Their codewords also end together and pass
    # the framer one after the other, so each channel ahead adds one codeword of framer time to the
    # tail. Only cases that bound the first packet take this into account.
    if case.get("first_due"):
        in_phase = {}
        for unit in units:
            if isinstance(unit, AnnexB) and unit.spec["channel"] in case["first_due"]:
                ahead = in_phase.setdefault((unit.first_symbol(), unit.rate), [])
                unit.hunter_wait = len(ahead) // HUNTERS * (framer.LOCK_MATCHES - 1)
                cycles = len(ahead) * j83.B_MESSAGE * FRAMER_CYCLES_B
                unit.queue = math.ceil(cycles / (CYCLES_PER_SAMPLE * unit.samples_per_symbol))
                ahead.append(unit)

    def sample_of(unit, symbol):
        return math.ceil((symbol + unit.spec["offset"]) * unit.samples_per_symbol)

    # the CH_CFG write restarts a channel ahead of the first sample, and its retry comes 8,192 symbols on
    for unit in units:
        unit.lock_due = math.ceil(RETRY_SYMBOLS * unit.samples_per_symbol) + CHANNELIZER_DELAY

    count = max((sample_of(unit, unit.required_symbol() + 1) for unit in units if unit.needed), default=0)

    # play on past every deadline, so that a LOCK due at the last sample still shows
    if case.get("lock_due"):
        count = max(count, max(unit.lock_due for unit in units) + CHANNELIZER_DELAY)
    count = -(-count // 64) * 64

    waveforms = []
    for unit in units:
        window = math.floor(count / unit.samples_per_symbol - unit.spec["offset"])
        unit.build(window + segment.SPAN + 1)
        if unit.spec["carrier_hz"]:
            cycles = unit.spec["carrier_hz"] / unit.rate
            unit.levels = turned(unit.levels, cycles, unit.spec["carrier_from"])
        unit.listed, unit.flags_out = unit.expected(window)
        unit.packets_out = [unit.packets[k] for k in unit.listed]
        unit.corrections_out = [unit.corrections[k] for k in unit.listed]
        unit.first_sample = sample_of(unit, unit.first_symbol())
        unit.first_due = sample_of(unit, unit.first_symbol() + TAIL + getattr(unit, "queue", 0))
        if case.get("form_packets"):
            last_packet = unit.first_packet + getattr(unit, "hunter_wait", 0) + case["form_packets"] - 1
            unit.matches_due = sample_of(unit, unit.done_symbol(last_packet) + TAIL + getattr(unit, "queue", 0))
        unit.sync_sample = sample_of(unit, unit.sync_symbol()) if unit.needed else 0
        earliest = unit.sync_from_symbol()
        unit.sync_from = 0 if earliest is None else sample_of(unit, earliest)
        waveforms.append({
            "levels": unit.levels, "rate": unit.rate, "offset": unit.spec["offset"],
            "beta": roll_off(unit.spec["annex"], unit.qam256), "bin": unit.spec["bin"],
            "rotation": unit.spec["rotation"], "qam256": unit.qam256,
            "gain": 10 ** (unit.spec.get("level_db", 0.0) / 20),
        })
    noise = np.random.default_rng([seed, 98])
    i, q, stats = segment.build_segment(waveforms, sample_rate, count, noise_rms, noise)
    return units, waveforms, i, q, stats


LOCK_README = """
lock.hex holds one line for each of the eight channels, in channel order: the input sample, in hex,
by which the channel must first show LOCK, or 0 where the case sets no deadline. Samples count from
the first one played after the CH_CFG writes. The deadline is the sample at which the core's retry
would come, that is 8,192 symbols of the channel's own rate (its ppm included) converted at the
segment's sample rate and rounded up, plus the channelizer's delay of 128 samples.
"""


def write_case(case, units, i, q, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()
    readme = f"Generated by model/make_cases.py (case {case['name']}). Do not edit.\n"
    if case.get("lock_due"):
        readme += LOCK_README
    (folder / "README").write_text(readme)

    words = ((i & 0x3FF) << 10) | (q & 0x3FF)
    (folder / "samples.hex").write_text("".join(f"{w:05x}\n" for w in words.tolist()))

    lines = []
    for address, value in config_words(case):
        lines += [f"{address:08x}", f"{value:08x}"]
    lines += [f"{END_OF_LIST:08x}", f"{END_OF_LIST:08x}"]
    (folder / "config.hex").write_text("\n".join(lines) + "\n")

    packets = [0] * CHANNELS
    sync = [0] * (2 * CHANNELS)
    for unit in units:
        number = unit.spec["channel"]
        packets[number] = len(unit.packets_out)
        sync[number] = unit.sync_sample
        sync[CHANNELS + number] = unit.sync_from
        text = "".join(f"{byte:02x}\n" for packet in unit.packets_out for byte in packet)
        (folder / f"packets_c{number}.hex").write_text(text)
        (folder / f"flags_c{number}.hex").write_text("".join(f"{flag}\n" for flag in unit.flags_out))
        # symbols that the RS decoder corrects in each listed packet's codeword
        corrected = "".join(f"{count:02x}\n" for count in unit.corrections_out)
        (folder / f"corrected_c{number}.hex").write_text(corrected)
        if hasattr(unit, "dl"):
            (folder / f"dl_c{number}.hex").write_text("".join(f"{symbol:02x}\n" for symbol in unit.dl))
    counts = [len(i), case["plan"]] + packets
    (folder / "counts.hex").write_text("".join(f"{value:08x}\n" for value in counts))

    # input sample by which each channel shows frame sync, 0 where it carries nothing, then the sample
    # before which it cannot show it, 0 where the case does not fix that
    (folder / "sync.hex").write_text("".join(f"{value:08x}\n" for value in sync))

    # input sample by which each listed channel's first packet has left, 0 for the others, then for the
    # Annex B ones the place in its list of the packet that the third checksum match lets out first,
    # ffffffff where that is not fixed
    if case.get("first_due"):
        first = [0] * CHANNELS + [0xFFFFFFFF] * CHANNELS
        for unit in units:
            if unit.spec["channel"] in case["first_due"]:
                first[unit.spec["channel"]] = unit.first_due
                if isinstance(unit, AnnexB):
                    first[CHANNELS + unit.spec["channel"]] = unit.listed.index(unit.first_packet + unit.hunter_wait)
        (folder / "first.hex").write_text("".join(f"{value:08x}\n" for value in first))

    if case.get("lock_due"):
        lock = [0] * CHANNELS
        for unit in units:
            lock[unit.spec["channel"]] = unit.lock_due
        (folder / "lock.hex").write_text("".join(f"{value:08x}\n" for value in lock))


def report(case, units, stats, count):
    cycles = count * CYCLES_PER_SAMPLE
    print(f"{case['name']}: {count} samples, {cycles:,.0f} cycles, RMS {stats['rms']:.1f}, "
          f"peak {stats['peak']}, clipped {stats['clipped']} of {count} ({stats['clipped'] / count:.1e})")
    for unit in units:
        spec = unit.spec
        if not unit.listed:
            print(f"  c{spec['channel']} bin {spec['bin']:2d} annex {'ABC'[spec['annex']]} "
                  f"{256 if unit.qam256 else 64}-QAM offset {spec['offset']:.3f} rot {spec['rotation']:3d}: "
                  f"no packets listed, LOCK by sample {unit.lock_due}")
            continue
        flagged = sum(1 for flag in unit.flags_out if flag == 1)
        first_cycles = unit.first_sample * CYCLES_PER_SAMPLE
        leaving = unit.listed[-1] - unit.first_packet + 1
        print(f"  c{spec['channel']} bin {spec['bin']:2d} annex {'ABC'[spec['annex']]} "
              f"{256 if unit.qam256 else 64}-QAM offset {spec['offset']:.3f} rot {spec['rotation']:3d}: "
              f"packets {unit.listed[0]} to {unit.listed[-1]} listed, first possible {unit.first_packet} "
              f"{f'(after {unit.crowd} open single matches) ' if getattr(unit, 'crowd', None) else ''}"
              f"at {first_cycles:,.0f} cycles, {leaving} from it, {flagged} flagged, "
              f"sync by {unit.sync_sample * CYCLES_PER_SAMPLE:,.0f} cycles"
              f"{f', LOCK by sample {unit.lock_due}' if case.get('lock_due') else ''}")
    if case.get("first_due"):
        listed = [unit for unit in units if unit.spec["channel"] in case["first_due"]]
        first = max(unit.first_due for unit in listed)
        last = max(unit.matches_due for unit in listed)
        print(f"  packet form, channels {', '.join(str(unit.spec['channel']) for unit in listed)}: "
              f"first packets by {first * CYCLES_PER_SAMPLE:,.0f} cycles, {case['form_packets']} packets each by "
              f"{last * CYCLES_PER_SAMPLE:,.0f} cycles ({last * CYCLES_PER_SAMPLE * CYCLE_NS[case['plan']] / 1000:,.0f} us)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to build (all when empty)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--noise", type=float, default=0.0, help="white noise, LSB RMS per dimension")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - {case["name"] for case in CASES}
    if unknown:
        sys.exit(f"unknown case: {', '.join(sorted(unknown))}")
    for case in CASES:
        if arguments.names and case["name"] not in arguments.names:
            continue
        units, _, i, q, stats = build_case(case, arguments.noise)
        write_case(case, units, i, q, arguments.out / case["name"])
        report(case, units, stats, len(i))


if __name__ == "__main__":
    main()
