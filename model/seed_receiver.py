import argparse
import heapq
import json
import math
from pathlib import Path

import numpy as np

import channelizer_coefficients
import channelizer_ref
import demod_core_ref
import demod_front_ref
import framer
import j83
import j83_symbols
import make_cases
import make_seed_cases
import rs_decoder
import segment
from make_cases import ANNEX_B

LOOP_RESET = 0x8BD6A4
CHANNELIZER_DELAY = 128     # input samples, half the prototype
WINDOW = 256                # symbols a window of the ideal matched filter
CODEWORDS_A = 48            # Annex A/C codewords decoded after frame sync
DL_SETTLE = 120             # Annex B symbols after the frame mark left out of the count
DL_BLOCK = 128


# SENT STREAM
# The Annex B channel builds its interleaved RS stream and keeps only a piece of it, so the
# stream is caught on its way out of the interleaver.
class KeptStreamAnnexB(make_cases.AnnexB):
    def build(self, symbols):
        plain = j83.annex_b_stream

        def keep(codewords, rng):
            self.stream = plain(codewords, rng)
            return self.stream

        j83.annex_b_stream = keep
        try:
            super().build(symbols)
        finally:
            j83.annex_b_stream = plain


make_cases.AnnexB = KeptStreamAnnexB


# CHANNELIZER
# The reference model's hop, taken over all hops at once. The FFT runs on arrays, so its word
# width check, written for single values, is replaced by a check over the whole array.
def checked_array(value, bits=channelizer_ref.DATA_BITS):
    assert np.all((value >= -(1 << (bits - 1))) & (value < (1 << (bits - 1))))
    return value


def channelizer_bins(sample_i, sample_q):
    taps = channelizer_coefficients.quantized()
    count = len(sample_i) // channelizer_ref.HOP
    zeros = np.zeros(channelizer_ref.HISTORY, np.int64)
    history_i = np.concatenate([zeros, np.asarray(sample_i, np.int64)])
    history_q = np.concatenate([zeros, np.asarray(sample_q, np.int64)])
    newest = channelizer_ref.HISTORY + channelizer_ref.HOP * np.arange(count) + channelizer_ref.HOP - 1
    real = []
    imag = []
    for word in range(channelizer_ref.BRANCHES):
        branch = (15 - word) % channelizer_ref.BRANCHES
        index = newest[:, None] - branch - channelizer_ref.BRANCHES * np.arange(8)[None, :]
        branch_taps = taps[branch::channelizer_ref.BRANCHES]
        real.append(channelizer_ref.round_shift(history_i[index] @ branch_taps, channelizer_ref.MAC_SHIFT))
        imag.append(channelizer_ref.round_shift(history_q[index] @ branch_taps, channelizer_ref.MAC_SHIFT))
    plain = channelizer_ref.check_width
    channelizer_ref.check_width = checked_array
    try:
        real, imag = channelizer_ref.fft32(real, imag)
    finally:
        channelizer_ref.check_width = plain
    out = np.zeros((count, channelizer_ref.BRANCHES), complex)
    odd_hops = np.arange(count) % 2 == 1
    for position in range(channelizer_ref.BRANCHES):
        k = channelizer_ref.bit_reverse(position)
        value_re = np.clip(channelizer_ref.round_shift(real[position], 1), -32768, 32767)
        value_im = np.clip(channelizer_ref.round_shift(imag[position], 1), -32768, 32767)
        if k & 1:
            value_re = np.where(odd_hops, np.clip(-value_re, -32768, 32767), value_re)
            value_im = np.where(odd_hops, np.clip(-value_im, -32768, 32767), value_im)
        out[:, k] = value_re + 1j * value_im
    return out


# DEMODULATOR
# The fronts run sample by sample beside the core, because each timing update takes the core's
# gain of its channel at that moment.
def demodulate(bins, units, case, sample_rate):
    loop = case.get("loop", LOOP_RESET)
    qam256 = [unit.spec["qam256"] for unit in units]
    shifts = (loop & 15, (loop >> 4) & 15, (loop >> 16) & 15, (loop >> 20) & 15)
    core = demod_core_ref.CoreExact(make_cases.CHANNELS, qam256, shifts)
    slot = core.slot
    fronts = []
    spacings = []
    for unit in units:
        spec = unit.spec
        word = make_cases.rate_word(make_cases.symbol_rate(spec["annex"], spec["qam256"]), sample_rate)
        column = bins[:, spec["bin"]]
        fronts.append(demod_front_ref.FrontChannel(column.real.astype(int).tolist(),
                                                   column.imag.astype(int).tolist(),
                                                   word, (loop >> 8) & 15, (loop >> 12) & 15))
        spacings.append(channelizer_ref.HOP * (1 << 24) / word)

    order = []
    queue = [(0.0, number, 0) for number in range(len(units))]
    heapq.heapify(queue)
    while queue:
        time, number, k = heapq.heappop(queue)
        cycle = slot * len(order) + slot - 1
        core.run_until(cycle - 1)
        state = core.state[number]
        sample = fronts[number].next(demod_front_ref.level_scale(state.gain_i, state.gain_q, qam256[number]))
        if sample is None:
            continue
        sample_i, sample_q, on_time = sample
        core.take(cycle, number, bool(on_time), sample_i, sample_q, k // 2)
        order.append((time, number, k))
        heapq.heappush(queue, ((k + 1) * spacings[number], number, k + 1))
    core.run_until(slot * len(order) + 40)

    def sample_at(cycle):
        n = min(cycle // slot, len(order) - 1)
        return int(order[n][0]) + CHANNELIZER_DELAY

    symbols = {number: [] for number in range(len(units))}
    for _, number, soft_i, soft_q, index in sorted(core.pushed):
        symbols[number].append((soft_i, soft_q))
    locks = {number: [] for number in range(len(units))}
    for cycle, number, value in core.lock_events:
        locks[number].append((sample_at(cycle), value))
    restarts = {number: len(core.restarts.get(number, [])) - len(core.midway.get(number, []))
                for number in range(len(units))}
    return symbols, locks, restarts


def decisions(soft, qam256):
    top = 15 if qam256 else 7
    values = np.asarray(soft, dtype=np.int64)
    levels = np.clip(2 * (values >> 5) + 1, -top, top)
    return levels


def mer_db(soft, levels, qam256):
    error = 16 * levels - np.asarray(soft, dtype=np.int64)
    energy = 2 * 256 * ((256 if qam256 else 64) - 1) / 3
    power = np.mean(np.sum(error.astype(float) ** 2, axis=1))
    return 10 * math.log10(energy / power) if power > 0 else 99.0


# IDEAL MATCHED FILTER
def ideal(i, q, waveform, unit, sample_rate, count):
    samples_per_symbol = sample_rate / waveform["rate"]
    last = min(len(waveform["levels"]), int(count / samples_per_symbol - waveform["offset"])) - segment.SPAN
    indices = range(segment.SPAN, last)
    gain = make_seed_cases.bin_gains.get(waveform["bin"], 1.0)
    values = segment.matched_symbols(i, q, waveform, sample_rate, indices) / gain
    sent = np.array([complex(a, b) for a, b in waveform["levels"][segment.SPAN:last]])
    error = values - sent
    if unit.spec["carrier_hz"]:
        cycles = unit.spec["carrier_hz"] / unit.rate
        steps = np.maximum(np.arange(segment.SPAN, last) - unit.spec["carrier_from"], 0)
        error = error * np.exp(-2j * np.pi * cycles * steps)
    energy = np.mean(np.abs(sent) ** 2)
    windows = [np.mean(np.abs(error[k:k + WINDOW]) ** 2) for k in range(0, len(error) - WINDOW + 1, WINDOW)]
    wrong = int(np.count_nonzero((np.abs(error.real) > 1) | (np.abs(error.imag) > 1)))
    return {"ideal_mer_db": round(10 * math.log10(energy / np.mean(np.abs(error) ** 2)), 2),
            "ideal_worst_window_db": round(10 * math.log10(energy / max(windows)), 2),
            "ideal_symbol_errors": wrong, "ideal_symbols": len(error)}


# ALIGNMENT
# Decisions are held against the sent symbols over a stretch after lock, at each small index shift
# and quarter turn, to find where the receiver's count stands and how many symbols it decides wrong.
ALIGN_SYMBOLS = 2000
ALIGN_SHIFTS = range(-12, 13)


def align(levels, unit, start):
    if start is None:
        return None, None, None
    sent = np.array([complex(a, b) for a, b in unit.levels])
    received = levels[:, 0] + 1j * levels[:, 1]
    last = start + ALIGN_SYMBOLS
    if unit.spec["carrier_hz"]:
        last = min(last, unit.spec["carrier_from"])
    best = None
    for shift in ALIGN_SHIFTS:
        low = max(start, -shift)
        high = min(last, len(received), len(sent) - shift)
        if high - low < 200:
            continue
        for turn in range(4):
            wrong = int(np.count_nonzero(received[low:high] * 1j ** turn != sent[low + shift:high + shift]))
            if best is None or wrong < best[1]:
                best = (shift, wrong, high - low)
    if best is None:
        return None, None, None
    return best[0], best[1], best[2]


# ANNEX A AND C
SYNC_BYTES = (j83.SYNC_BYTE, j83.SYNC_BYTE_INVERTED)
HUNT, VERIFY, LOCK = range(3)
SPAN_64 = 272               # 64-QAM symbols a packet
CANDIDATES = 3              # open single sync bytes an alignment


def value_of(bits, first, count):
    value = 0
    for bit in bits[first:first + count]:
        value = (value << 1) | int(bit)
    return value


def sync_hunt(bits, qam256):
    """First bit and symbol of the sync byte at which the sync unit declares frame sync.

    The search is the sync unit's own. At 256-QAM one sync byte at a time is verified 204 bytes
    on, so a false one hides the true ones behind it. At 64-QAM each of the four byte
    alignments keeps three open sync bytes by symbol position, and a second one in place picks
    the alignment.
    """
    width = 8 if qam256 else 6
    state = HUNT
    place = hits = 0
    residue = residue_count = position = 0
    candidates = [[None] * CANDIDATES for _ in range(4)]
    for symbol in range(len(bits) // width):
        value = value_of(bits, width * symbol, width)
        if qam256:
            ready, assembled, first_bit = True, value, width * symbol
        else:
            joined = (residue << 6) | value
            count = residue_count + 6
            ready = count >= 8
            assembled = (joined >> (count - 8)) & 0xFF if ready else None
            first_bit = 6 * symbol + 5 - (count - 8) - 7
            residue, residue_count = joined & 0xFF, count - 8 if ready else count
            now = position
            position = 0 if now == SPAN_64 - 1 else now + 1
        if not qam256 and state == HUNT:
            sync_at = {j: ((joined >> (6 - 2 * j)) & 0xFF) in SYNC_BYTES for j in (1, 2, 3)}
            windows = [(a + now) & 3 for a in range(4)]
            window_sync = [w != 0 and sync_at[w] for w in windows]
            due = [[slot == now for slot in candidates[a]] for a in range(4)]
            repeated = [window_sync[a] and any(due[a]) for a in range(4)]
            free = [next((k for k in range(CANDIDATES) if candidates[a][k] is None), 0) for a in range(4)]
            opening = [window_sync[a] and not repeated[a] and candidates[a][free[a]] is None for a in range(4)]
            found = any(repeated)
            for a in range(4):
                for k in range(CANDIDATES):
                    if found or due[a][k]:
                        candidates[a][k] = None
                if opening[a] and not found:
                    candidates[a][free[a]] = now
            if found:
                window = windows[repeated.index(True)]
                state, hits, place = VERIFY, 2, 1
                residue_count = 2 * (3 - window)
            continue
        if not ready:
            continue
        mark = place == 0
        place = 0 if place == 203 else place + 1
        is_sync = assembled in SYNC_BYTES
        if state == HUNT:
            if is_sync:
                state, hits, place = VERIFY, 1, 1
        elif mark and not is_sync:
            state = HUNT
        elif mark and hits == 2:
            return first_bit, symbol
        elif mark:
            hits += 1
    return None


def annex_ac(levels, unit, needed):
    qam256 = unit.qam256
    width = 8 if qam256 else 6
    points = [tuple(point) for point in levels.tolist()]
    result = {"sync_symbol": None, "packets_good": 0, "first_packet_symbol": None}
    data = j83_symbols.demap_annex_ac(points, qam256)
    declared = sync_hunt(np.unpackbits(np.asarray(data, dtype=np.uint8)), qam256)
    if declared is None:
        return result
    first_bit, result["sync_symbol"] = declared

    # the byte stream that starts with the declared sync byte
    skip = next(k for k in range(4) if (first_bit - 6 * k) % 8 == 0) if not qam256 else 0
    data = np.array(j83_symbols.demap_annex_ac(points[skip:], qam256) if skip else data)
    start = (first_bit - width * skip) // 8
    words = j83.deinterleave(data[start:], j83.A_BRANCHES, j83.A_UNIT)[j83.A_DELAY:]
    decoded = {}
    first_inverted = None
    for k in range(min(CODEWORDS_A, len(words) // 204)):
        received = words[204 * k:204 * k + 204].tolist()
        word = j83.rs_decode_a(received)
        decoded[k] = word

        # the framer takes a group start only from the sync byte of a correctable codeword
        if first_inverted is None and word is not None and word[0] == j83.SYNC_BYTE_INVERTED:
            first_inverted = k
    if first_inverted is None:
        return result
    listed = {tuple(unit.packets[index]): index for index in unit.listed}
    # as the bench does, every packet after the first one in the list must follow it intact
    run = []
    for k in range(first_inverted, len(decoded)):
        index = None
        if decoded[k] is not None:
            packet = j83.derandomize_a([decoded[k][:188]], (k - first_inverted) % 8)[0]
            index = listed.get(tuple(packet))
        if index is None or (run and index != run[-1][0] + 1):
            if run:
                break
            continue
        run.append((index, skip + (8 * (start + 204 * k + 203 + j83.A_DELAY) + 7) // width))
    result["packets_good"] = len(run)
    if run:
        result["first_packet_symbol"] = run[0][1]
        result["needed_symbol"] = run[min(needed, len(run)) - 1][1]
    return result


# ANNEX B
# The sync unit looks for the trailer on hard decisions ahead of the trellis: the uncoded bits of
# each symbol's nearest point are held against the trailer's sync bits that fall on uncoded places
# (26 at 256-QAM with two wrong accepted, 20 at 64-QAM, exact). The hard bits are laid out as the
# decoded stream is, so a trailer found here is read from the decoded stream at the same place.
TRAILER_ERRORS = {False: 0, True: 2}


def hard_stream(points, qam256):
    to_label = j83_symbols.B_TABLES[qam256][1]
    ku = j83_symbols.uncoded_bits(qam256)
    stream = []
    for group in range(len(points) // 5):
        halves = ([], [])
        for point in points[5 * group:5 * group + 5]:
            uncoded_i, _, uncoded_q, _ = to_label[point]
            halves[0].extend((uncoded_i >> j) & 1 for j in range(ku))
            halves[1].extend((uncoded_q >> j) & 1 for j in range(ku))
        stream += halves[0] + [0] * 4 + halves[1] + [0] * 4
    return np.asarray(stream, dtype=np.int64)


def find_trailers(points, qam256):
    group = j83_symbols.group_bits(qam256)
    half = group // 2
    uncoded = 5 * j83_symbols.uncoded_bits(qam256)
    place_uncoded = np.array([(k % half) < uncoded for k in range(group)], dtype=np.int64)
    pattern = np.asarray(j83_symbols.sync_bits(qam256), dtype=np.int64)
    stream = hard_stream(points, qam256)
    if len(stream) < len(pattern) + group:
        return []
    found = []
    for residue in range(group):
        mask = place_uncoded[(residue + np.arange(len(pattern))) % group]
        ones = np.correlate(stream, mask, mode="valid")
        both = np.correlate(stream, mask * pattern, mode="valid")
        wrong = ones + int((mask * pattern).sum()) - 2 * both
        starts = np.arange(residue, len(wrong), group)
        found += starts[wrong[starts] <= TRAILER_ERRORS[qam256]].tolist()
    return sorted(found)


def annex_b(levels, unit, needed, shift):
    qam256 = unit.qam256
    points = [tuple(point) for point in levels.tolist()]
    frame_length = j83_symbols.frame_bits(qam256)
    per_frame = j83_symbols.data_symbols_per_frame(qam256)
    group = j83_symbols.group_bits(qam256)
    # the trellis groups start where the sent stream's do, so the phase tried first is the aligned one
    first_phase = (-(unit.cut + shift)) % 5 if shift is not None else 0
    for phase in [first_phase] + [p for p in range(5) if p != first_phase]:
        usable = points[phase:]
        usable = usable[:len(usable) // 5 * 5]
        # a random hit is taken only where the next frame's trailer follows it or the case has ended
        found = set(find_trailers(usable, qam256))
        last = len(usable) // 5 * group
        trailers = [t for t in sorted(found) if t + frame_length in found or t + frame_length + group > last]
        if trailers:
            stream = j83_symbols._decode_bits(usable, qam256)
            break
    result = {"sync_symbol": None, "packets_good": 0, "first_packet_symbol": None}
    if not trailers:
        return result
    end = trailers[0] + len(j83_symbols.sync_bits(qam256)) - 1
    result["sync_symbol"] = phase + 5 * (end // group) + 4 + make_cases.MARK_DELAY

    # frames from the one after the first trailer on, each to the next trailer place or the end
    sequence = j83_symbols.randomizer_sequence(per_frame)
    trailer_bits = frame_length - 7 * per_frame
    frames = []
    first = trailers[0] + trailer_bits
    while first + 7 <= len(stream):
        count = min(per_frame, (len(stream) - first) // 7)
        frames.append([j83_symbols._bits_to_int(stream[first + 7 * k:first + 7 * k + 7]) ^ sequence[k]
                       for k in range(count)])
        first += frame_length
    if not frames:
        return result
    sent_frames = len(unit.stream) // per_frame
    compared = min(512, len(frames[0]))
    distances = [sum(a != b for a, b in zip(frames[0][:compared], unit.stream[f * per_frame:f * per_frame + compared]))
                 for f in range(sent_frames)]
    first_frame = int(np.argmin(distances))
    received = np.array([value for values in frames for value in values])
    sent = np.asarray(unit.stream[first_frame * per_frame:first_frame * per_frame + len(received)])
    received = received[:len(sent)]

    # the deinterleaver input from the frame mark on, as the probe counts it in the RTL
    compared = min(make_cases.DL_SYMBOLS, len(received))
    wrong = received[:compared] != sent[:compared]
    blocks = [int(wrong[k:k + DL_BLOCK].sum()) for k in range(0, compared - DL_BLOCK + 1, DL_BLOCK)]
    result["dl_wrong"] = int(wrong[DL_SETTLE:].sum())
    result["dl_worst_block"] = max(blocks) if blocks else None
    words = j83.deinterleave(received, j83.B_BRANCHES, j83.B_UNIT)[j83.B_DELAY:]
    truth = j83.deinterleave(sent, j83.B_BRANCHES, j83.B_UNIT)[j83.B_DELAY:]
    good = set()
    base = first_frame * unit.blocks
    for k in range(len(words) // j83.B_CODEWORD):
        word, failed, _ = rs_decoder.ANNEX_B.decode(words[128 * k:128 * k + 128].tolist())
        if not failed and word == truth[128 * k:128 * k + 128].tolist():
            good.add(base + k)
    result["good"] = good
    result["first_frame"] = first_frame
    result["codewords_good"] = len(good)
    result["codewords_decoded"] = len(words) // j83.B_CODEWORD
    return result


# The framer's two checksum hunters serve the channels in the order their hunts start. A hunter is
# taken at a channel's first packet boundary and is free again at its second match. A channel that
# finds both taken waits for one, fills the hunter's history for a packet, and its first packet
# moves by as many packets. Only channels whose frame sync came at the case's first trailer take part.
def hunter_waits(units, fecs, sample_of):
    starts = []
    for number, (unit, fec) in enumerate(zip(units, fecs)):
        if unit.spec["annex"] != ANNEX_B or fec.get("first_frame") != 1:
            continue
        boundary = lambda packet, unit=unit, number=number: sample_of(number, unit.done_symbol(packet))
        first = unit.first_packet - framer.LOCK_MATCHES
        starts.append((boundary(first), number, first, boundary))
    free = [0] * make_cases.HUNTERS
    waits = {}
    for _, number, first, boundary in sorted(starts):
        hunter = min(range(len(free)), key=free.__getitem__)
        packet = first
        if boundary(packet) < free[hunter]:
            while boundary(packet) < free[hunter]:
                packet += 1

            # the hunter starts from rest, so its history fills for one packet before a match
            packet += 1
        waits[number] = packet - first
        free[hunter] = boundary(packet + 1)
    return waits


# Packets ahead of the first intact one are left out, as the bench leaves them, and every one after
# it must be intact.
def annex_b_packets(unit, fec, wait, needed):
    run = []
    for packet in unit.listed:
        if packet < unit.first_packet + wait:
            continue
        first, last = unit.codewords_of(packet)
        if not all(c in fec.get("good", ()) for c in range(first, last + 1)):
            if run:
                break
            continue
        run.append((packet, unit.done_symbol(packet)))
    fec["packets_good"] = len(run)
    fec["hunter_wait"] = wait
    if run:
        fec["first_packet_symbol"] = run[0][1]
        fec["needed_symbol"] = run[min(needed, len(run)) - 1][1]


# RUN
# Times are input samples at which the receiver holds the symbols that show the event, without the
# pipeline allowance that the case adds for the RTL. The receiver's own symbol count converts with
# the channelizer's delay, the sent count (Annex B packets) with the channel's timing phase.
def receive(seed, form, changes=None):
    case, draw = make_seed_cases.draw_case(seed, form, changes)
    plan = case["plan"]
    units, waveforms, i, q, _ = make_seed_cases.build(case, draw)
    needed = draw["needed"]
    sample_rate = segment.SAMPLE_RATE[plan]
    count = len(i)
    bins = channelizer_bins(i, q)
    symbols, locks, restarts = demodulate(bins, units, case, sample_rate)
    def own(number, symbol):
        return int(symbol * sample_rate / units[number].rate) + CHANNELIZER_DELAY

    def sent(number, symbol):
        return math.ceil((symbol + units[number].spec["offset"]) * sample_rate / units[number].rate)

    entries = []
    fecs = []
    for number, (unit, waveform) in enumerate(zip(units, waveforms)):
        entry = {"channel": number}
        entry.update(ideal(i, q, waveform, unit, sample_rate, count))
        soft = symbols[number]
        levels = decisions(soft, unit.qam256)
        first_lock = next((sample for sample, value in locks[number] if value), None)
        entry["lock_sample"] = first_lock
        entry["lock_drops"] = sum(1 for _, value in locks[number] if not value)
        entry["retries"] = restarts[number]
        locked_from = next((k for k in range(len(soft)) if own(number, k) >= first_lock), len(soft)) \
            if first_lock else None
        entry["mer_db"] = round(mer_db(soft[locked_from:], levels[locked_from:], unit.qam256), 2) \
            if locked_from is not None and locked_from < len(soft) else None
        alignment = align(levels, unit, locked_from)
        entry["symbol_shift"] = alignment[0]
        entry["symbol_errors"] = alignment[1]
        entry["symbols_compared"] = alignment[2]
        if unit.spec["annex"] == ANNEX_B:
            fecs.append(annex_b(levels, unit, needed, alignment[0]))
        else:
            fecs.append(annex_ac(levels, unit, needed))
        entries.append(entry)

    waits = hunter_waits(units, fecs, sent)
    channels = []
    for number, (unit, entry, fec) in enumerate(zip(units, entries, fecs)):
        convert = own
        if unit.spec["annex"] == ANNEX_B:
            annex_b_packets(unit, fec, waits.get(number, 0), needed)
            convert = sent
        sync = fec["sync_symbol"]
        entry["sync_sample"] = own(number, sync) if sync is not None else None
        entry["first_packet_sample"] = convert(number, fec["first_packet_symbol"]) if fec["first_packet_symbol"] else None
        entry["needed_sample"] = convert(number, fec["needed_symbol"]) if fec.get("needed_symbol") else None
        entry["packets_good"] = fec["packets_good"]
        entry["packets_needed"] = needed
        first_lock = entry["lock_sample"]
        for key in ("codewords_good", "codewords_decoded", "dl_wrong", "dl_worst_block", "hunter_wait"):
            if key in fec:
                entry[key] = fec[key]
        faults = []
        if first_lock is None:
            faults.append("no lock")
        if entry["sync_sample"] is None or entry["sync_sample"] > unit.sync_sample:
            faults.append("no frame sync by the case's time")
        if fec["packets_good"] < needed:
            faults.append(f"{fec['packets_good']} good packets in a row, {needed} needed")
        entry["faults"] = faults
        entry["pass"] = not faults
        channels.append(entry)
        print(f"c{number}: ideal {entry['ideal_mer_db']:.1f} dB (worst window {entry['ideal_worst_window_db']:.1f}), "
              f"lock {first_lock}, sync {entry['sync_sample']} due {unit.sync_sample}, "
              f"first packet {entry['first_packet_sample']}, {fec['packets_good']} good of {needed}, "
              f"MER {entry['mer_db']} dB: {'pass' if entry['pass'] else 'FAIL ' + '; '.join(faults)}")
    return {"seed": seed, "plan": form, "samples": count, "channels": channels}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--plan", choices=sorted(make_seed_cases.FORMS), required=True)
    parser.add_argument("--out", type=Path, required=True, help="reference result, JSON")
    parser.add_argument("--set", action="append", default=[], metavar="CHANNEL:KEY=VALUE",
                        help="replace one drawn value, such as 3:level_db=0")
    arguments = parser.parse_args()
    result = receive(arguments.seed, arguments.plan, make_seed_cases.parse_changes(arguments.set))
    arguments.out.write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
