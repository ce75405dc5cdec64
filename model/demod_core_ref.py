#!/usr/bin/env python3
import argparse
import os

import numpy as np

OUT_DIR = "tests/cases/unit_qfe_demod_core"

FRONT_RMS = 1300.0
ROLL_OFF = 0.15
PULSE_SPAN = 12          # symbols each side

# core constants, as in the RTL
GAIN_256 = 59492         # 16 sqrt(85) / 1300 with 19 fraction bits
GAIN_64 = 29570          # 16 sqrt(21) / 1300
LOCK_POWER = 120
AVERAGE_SHIFT = 6         # error power smoothed by 1/64
WARM = 255               # symbols of fast AGC and held taps after a restart
HOLD = 1023              # symbols after which the taps run even before acquisition
ACQUIRE_POWER = 150      # an average below this ends acquisition
RANDOM_POWER = 180       # an unlocked average up at this starts acquisition again
ACQUIRE_STEP = 4096      # proportional step of the quadrant detector, 2^-20 rad
MIDWAY = 3072            # unacquired symbols after which the loops start again, frequency kept
RETRY = 8192             # unlocked symbols after which a channel restarts itself
CORNER_256 = 305 ** 2    # |y|^2 of the 15,15 and 15,13 corners
CORNER_64 = 148 ** 2     # |y|^2 of the 7,7 corners
TURN_256 = 2320          # 2^-20 rad a unit of |Q| - |I| at a corner, 2^20 / (sqrt(2) 320)
TURN_64 = 4692           # the same at 158
EDGE_256 = 339           # |Q| - |I| of a corner turned onto an axis
EDGE_64 = 158
TRACK = 3                # tracker phase shift
PULL_HELD = 11           # tracker frequency shift while the taps are held
PULL_FREE = 13           # the same once they run
NUDGE_STEP = 24576       # largest tracker phase step a symbol, 2^-20 rad
TRACK_LIMIT = 6144       # frequency register bound at a tracker write
CENTRE = 4               # tap 8 is tap 4 of the even word


def raised_cosine(t, beta):
    """Raised-cosine pulse, t in symbols."""
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denom = 1.0 - (2.0 * beta * t) ** 2
    edge = np.abs(denom) < 1e-9
    taper = np.where(edge, np.pi / 4.0, np.cos(np.pi * beta * t) / np.where(edge, 1.0, denom))
    return out * taper


def qam_levels(order):
    side = 16 if order == 256 else 8
    return np.arange(-(side - 1), side, 2)


def make_channel(rng, order, symbols, timing, echo, rotation, phase_error, noise_db, rms=FRONT_RMS, spin=0.0):
    """One channel's front samples (complex) and its transmitted levels."""
    levels = qam_levels(order)
    tx = rng.choice(levels, symbols) + 1j * rng.choice(levels, symbols)

    # RRC at both ends gives a raised cosine, plus one weak echo
    taps_t = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    samples = np.zeros(2 * symbols, dtype=complex)
    for half in (0, 1):
        offset = 0.5 * half + timing
        pulse = raised_cosine(taps_t + offset, ROLL_OFF)
        pulse = pulse + echo[0] * raised_cosine(taps_t + offset - echo[1], ROLL_OFF)
        full = np.convolve(tx, pulse[::-1])[PULSE_SPAN:PULSE_SPAN + symbols]
        samples[half::2] = full

    angle = np.deg2rad(90.0 * rotation + phase_error) + 0.5 * spin * np.arange(samples.size)
    samples *= np.exp(1j * angle)
    level = np.sqrt(np.mean(np.abs(tx) ** 2) / 2.0)
    samples *= rms / level
    noise = rms * 10.0 ** (-noise_db / 20.0) / np.sqrt(2.0)
    samples += noise * (rng.standard_normal(samples.size) + 1j * rng.standard_normal(samples.size))
    front = np.round(samples.real) + 1j * np.round(samples.imag)
    return front, tx


def with_slips(front, skips, repeats):
    """The channel as the front sends it: (sample, on-time, symbol, glued) entries.

    A skip drops the off-time sample after symbol s, a repeat sends it twice,
    as a timing loop does when it slips by half a symbol. The sample after a
    slip is glued to the one before, so the two take adjacent slots.
    """
    stream = []
    for index, sample in enumerate(front):
        symbol = index // 2
        on_time = index % 2 == 0
        if not on_time and symbol in skips:
            continue
        glued = on_time and symbol - 1 in skips
        stream.append((sample, on_time, symbol, glued))
        if not on_time and symbol in repeats:
            stream.append((sample, False, symbol, True))
    return stream


def interleave(rng, streams, idle_rate, restarts):
    """Feed order over channels, random but fair, as the front would send.

    Entries are (kind, value): ("sample", channel), ("idle", cycles),
    ("restart", channel) or ("take_restart", channel). restarts lists
    (feed position, channel, mode) with these modes:
      cut   right behind an on-time sample of the channel, which it cuts short
      late  two samples after an on-time sample, when its symbol waits to leave
      take  in the very cycle that the channel's next sample is taken
    """
    remaining = np.array([len(stream) for stream in streams])
    sent = [0] * len(streams)
    pending = sorted(restarts)
    countdown = None
    order = []
    while remaining.sum() > 0:
        if pending and len(order) >= pending[0][0]:
            _, target, mode = pending[0]
            last = order[-1] if order else None
            on_time_last = last == ("sample", target) and streams[target][sent[target] - 1][1]
            if mode == "cut" and on_time_last:
                order.append(("restart", target))
                pending.pop(0)
            elif mode == "late" and countdown is None and on_time_last:
                countdown = 2
            elif mode == "late" and countdown == 0:
                order.append(("restart", target))
                pending.pop(0)
                countdown = None
        if rng.random() < idle_rate:
            order.append(("idle", int(rng.integers(1, 24))))
            continue
        weights = remaining / remaining.sum()
        channel = int(rng.choice(len(streams), p=weights))
        if pending and len(order) >= pending[0][0] and pending[0][1:] == (channel, "take"):
            order.append(("take_restart", channel))
            pending.pop(0)
        while True:
            order.append(("sample", channel))
            sent[channel] += 1
            remaining[channel] -= 1
            if countdown:
                countdown -= 1
            if remaining[channel] == 0 or not streams[channel][sent[channel]][3]:
                break
    return order


def wrap(value, bits):
    """Two's complement wrap to a signed width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_to_10(value, shift):
    return clamp((value + (1 << (shift - 1))) >> shift, 10)


def slot_of(channels):
    if channels <= 8:
        return 9
    return 8 if channels == 9 else 7




class ChannelState:
    """What the core keeps for one channel, in flops and in the context RAM."""

    def __init__(self, qam256):
        self.gain_i = GAIN_256 if qam256 else GAIN_64
        self.gain_q = 0
        self.frequency = 0
        self.average = 0x1FFFF
        self.quiet = 0
        self.lock = 0
        self.symbol = 0
        self.record = (0, 0, 0)      # negative I, negative Q, tag
        self.pending = {True: 0, False: 0}
        self.lines = {True: [(0, 0)] * 9, False: [(0, 0)] * 9}
        self.taps = {True: [(16384 if k == CENTRE else 0, 0) for k in range(8)],
                     False: [(0, 0)] * 8}
        self.odd_part = (0, 0)
        self.warm = 0                # on-time symbols since restart, up to HOLD
        self.acquired = 0
        self.retry = 0               # symbols without lock
        self.nudge = 0               # tracker phase step still to take


class CoreExact:
    """Bit-exact model of qfe_demod_core, event by event in clock cycles.

    Reads of a cycle see the state left by the writes of earlier cycles; writes
    of a cycle land in the order clear, set, restart, as in the RTL.
    """

    def __init__(self, channels, qam256, shifts):
        self.channels = channels
        self.slot = slot_of(channels)
        self.qam256 = qam256
        self.kp, self.ki, self.lms, self.agc = shifts
        self.state = [ChannelState(qam256[c]) for c in range(channels)]
        self.restarts = {}           # channel -> list of restart cycles
        self.midway = {}             # channel -> restarts that kept the frequency
        self.events = {}
        self.pushed = []             # (cycle, channel, soft i, soft q, index)
        self.lock_events = []        # (cycle seen, channel, lock)

    def restarted(self, channel, first, last):
        return any(first <= r <= last for r in self.restarts.get(channel, []))

    def at(self, cycle, order, action):
        self.events.setdefault(cycle, []).append((order, action))

    def restart(self, cycle, channel, midway=False):
        self.restarts.setdefault(channel, []).append(cycle)
        if midway:
            self.midway.setdefault(channel, []).append(cycle)

        def reset():
            old = self.state[channel]
            if old.lock:
                self.lock_events.append((cycle + 1, channel, 0))
            self.state[channel] = ChannelState(self.qam256[channel])
            if midway:
                self.state[channel].frequency = old.frequency
                self.state[channel].retry = old.retry
        self.at(cycle, 3, reset)

    def take(self, cycle, channel, on_time, sample_i, sample_q, index):
        state = self.state[channel]
        slot = self.slot
        kill = lambda stage: self.restarted(channel, cycle, cycle + stage)
        work = {}

        # take: scale by the gain, count the symbol
        factor_i = state.gain_i >> 4
        factor_q = state.gain_q >> 4
        new_i = round_to_10(sample_i * factor_i - sample_q * factor_q, 15)
        new_q = round_to_10(sample_i * factor_q + sample_q * factor_i, 15)
        symbol = state.symbol

        def count():
            if on_time:
                state_now = self.state[channel]
                state_now.symbol = (state_now.symbol + 1) & 3
        self.at(cycle, 0, count)

        def magnitude(value):
            size = -value if value < 0 else value
            return wrap(size, 10) & 0x7FF
        target = 256 if self.qam256[channel] else 128
        agc_up = ((magnitude(new_i) + magnitude(new_q)) & 0x7FF) < target

        # stage 4: words, stored error, lanes, write-back
        def lanes():
            st = self.state[channel]
            line = [(new_i, new_q)] + st.lines[on_time]
            taps = st.taps[on_time]
            neg_i, neg_q, tag = st.record
            age = (symbol - tag) & 3
            update = (st.pending[on_time] and not kill(4) and age in (1, 2) and st.warm >= WARM
                      and (st.acquired or st.warm == HOLD))
            late = 1 if age == 2 else 0
            sum_i = sum_q = 0
            fresh_taps = []
            for k in range(8):
                tap_i, tap_q = taps[k]
                x_i, x_q = line[k]
                sum_i += tap_i * x_i - tap_q * x_q
                sum_q += tap_i * x_q + tap_q * x_i
                if update:
                    d_i, d_q = line[k + 1 + late]
                    gradient_i = (-d_i if neg_i else d_i) + (-d_q if neg_q else d_q)
                    gradient_q = (-d_i if neg_q else d_i) - (-d_q if neg_i else d_q)
                    tap_i = clamp((2 * tap_i + ((gradient_i * 64) >> self.lms) + 1) >> 1, 16)
                    tap_q = clamp((2 * tap_q + ((gradient_q * 64) >> self.lms) + 1) >> 1, 16)
                fresh_taps.append((tap_i, tap_q))
            work["total"] = (sum_i, sum_q)
            if on_time:
                work["total"] = (sum_i + st.odd_part[0], sum_q + st.odd_part[1])
            if not kill(4):
                st.lines[on_time] = line[:9]
                st.taps[on_time] = fresh_taps
                if not on_time:
                    st.odd_part = (sum_i, sum_q)
        self.at(cycle + 4, 0, lanes)

        def clear():
            if not kill(4):
                self.state[channel].pending[on_time] = 0
        self.at(cycle + 4, 1, clear)

        if not on_time:
            return

        # stage 12: result and slicer
        def result():
            if kill(12):
                return
            total_i, total_q = work["total"]
            soft_i = round_to_10(total_i, 14)
            soft_q = round_to_10(total_q, 14)
            self.pushed.append((cycle + 12, channel, soft_i, soft_q, index))
            top = 15 if self.qam256[channel] else 7
            levels = [max(-top, min(top, 2 * (v >> 5) + 1)) for v in (soft_i, soft_q)]
            decision_i, decision_q = (16 * v for v in levels)
            work["error"] = (decision_i - soft_i, decision_q - soft_q)
            work["decision"] = (decision_i, decision_q)
            work["steep"] = abs(soft_q) - abs(soft_i)

            # corner symbols for the frequency tracker; a turn past the axis counts as the axis
            edge = EDGE_256 if self.qam256[channel] else EDGE_64
            square = soft_i * soft_i + soft_q * soft_q
            work["corner"] = square >= (CORNER_256 if self.qam256[channel] else CORNER_64)
            turn = work["steep"] if (soft_i < 0) == (soft_q < 0) else -work["steep"]
            work["turn"] = max(-edge, min(edge, turn)) * (TURN_256 if self.qam256[channel] else TURN_64)
        self.at(cycle + 12, 0, result)

        # stage 13: carrier loop, stored error, gain terms
        def loop():
            if kill(13):
                return
            st = self.state[channel]
            error_i, error_q = work["error"]
            decision_i, decision_q = work["decision"]
            sign = lambda a, b: 1 if (a < 0) == (b < 0) else -1
            work["nudge"] = 0
            if st.acquired:
                phase_error = sign(error_i, decision_q) - sign(error_q, decision_i)
                proportional = (phase_error * 8192) >> self.kp
                integral = (phase_error * 1024) >> self.ki
            elif st.warm < WARM:
                # quadrant centre as the decision: Im(y conj(d)) has the sign of |Q| - |I|
                # in the first and third quadrants
                steep = work["steep"]
                phase_error = 0 if steep == 0 else 2 * sign(steep, sign(decision_i, decision_q))
                proportional = phase_error * ACQUIRE_STEP // 2
                integral = 0
            else:
                # corner tracker on phase and frequency. A corner's phase step waits for the
                # channel's next symbols and is taken at most NUDGE_STEP a symbol.
                proportional = max(-NUDGE_STEP, min(NUDGE_STEP, st.nudge))
                rest = st.nudge - proportional
                integral = 0
                if work["corner"]:
                    rest += work["turn"] >> TRACK
                    integral = work["turn"] >> (PULL_HELD if st.warm < HOLD else PULL_FREE)
                work["nudge"] = clamp(rest, 18)
            angle = clamp(st.frequency + proportional, 16)
            work["frequency"] = clamp(st.frequency + integral, 16)
            if not st.acquired and st.warm >= WARM and work["corner"]:
                work["frequency"] = max(-TRACK_LIMIT, min(TRACK_LIMIT, work["frequency"]))
            work["rotate"] = (angle * (st.gain_q >> 4), angle * (st.gain_i >> 4))
            settle = 2 if st.lock else (1 if st.warm >= WARM else 0)
            level_i = (st.gain_i >> self.agc) >> settle
            level_q = (st.gain_q >> self.agc) >> settle
            work["level"] = (level_i, level_q) if agc_up else (-level_i, -level_q)
        self.at(cycle + 13, 0, loop)

        def loop_write():
            if kill(13):
                return
            st = self.state[channel]
            error_i, error_q = work["error"]
            st.record = (int(error_i < 0), int(error_q < 0), symbol)
            st.pending = {True: 1, False: 1}
            st.frequency = work["frequency"]
            st.nudge = work["nudge"]
            st.warm = min(st.warm + 1, HOLD)
        self.at(cycle + 13, 2, loop_write)

        # stage 15: gain and lock
        def gain():
            if kill(15):
                return
            st = self.state[channel]
            rotate_i, rotate_q = work["rotate"]
            level_i, level_q = work["level"]
            st.gain_i = clamp(st.gain_i + level_i + (rotate_i >> 16), 20)
            st.gain_q = clamp(st.gain_q + level_q + ((-rotate_q) >> 16), 20)
            error_i, error_q = work["error"]
            limited = lambda e: min(abs(e), 31) ** 2
            average = (st.average - (st.average >> AVERAGE_SHIFT) + limited(error_i) + limited(error_q)) & 0x1FFFF
            count = st.quiet
            was_locked = st.lock
            was_acquired = st.acquired
            st.average = average
            if (average >> AVERAGE_SHIFT) < ACQUIRE_POWER and st.warm >= WARM:
                st.acquired = 1
            elif not was_locked and (average >> AVERAGE_SHIFT) >= RANDOM_POWER:
                st.acquired = 0
            if was_locked:
                st.retry = 0
            elif st.retry == RETRY - 1:
                self.restart(cycle + 16, channel)
            else:
                if st.retry == MIDWAY - 1 and not was_acquired:
                    self.restart(cycle + 16, channel, midway=True)
                st.retry += 1
            if (average >> AVERAGE_SHIFT) >= LOCK_POWER:
                st.quiet = 0
                st.lock = 0
            elif count == 1023:
                st.lock = 1
            else:
                st.quiet = count + 1
            if st.lock != was_locked:
                self.lock_events.append((cycle + 16, channel, st.lock))
        self.at(cycle + 15, 2, gain)

    def run_until(self, cycle):
        for when in sorted(c for c in self.events if c <= cycle):
            for _, action in sorted(self.events.pop(when), key=lambda item: item[0]):
                action()


def run_bench(feed, streams, channels, qam256, shifts):
    """Plays the unit bench's feeder against the slot scheduler and the model.

    Cycle 0 is the first cycle the feeder runs, which the bench starts one cycle
    after a slot start. Returns the symbols each channel sends, in order.
    """
    core = CoreExact(channels, qam256, shifts)
    slot = core.slot
    valid = False
    payload = None
    idle_left = 0
    position = 0
    next_sample = [0] * len(streams)
    armed = []
    cycle = 0
    while position < len(feed) or valid:
        ready = (cycle + 1) % slot == 0
        if valid and ready:
            for channel in armed:
                core.restart(cycle, channel)
            armed = []
            core.take(cycle, *payload)
        if idle_left > 0:
            idle_left -= 1
        elif not valid or ready:
            valid = False
            if position < len(feed):
                kind, value = feed[position]
                position += 1
                if kind == "idle":
                    idle_left = value - 1
                elif kind == "restart":
                    core.restart(cycle + 1, value)
                elif kind == "take_restart":
                    armed.append(value)
                else:
                    sample, on_time, symbol, _ = streams[value][next_sample[value]]
                    next_sample[value] += 1
                    payload = (value, on_time, int(sample.real), int(sample.imag), symbol)
                    valid = True
        core.run_until(cycle)
        cycle += 1
    core.run_until(cycle + 40)

    # spacer: one symbol every two slots, dropped if its channel restarts meanwhile
    sent = {c: [] for c in range(channels)}
    dropped = 0
    queue = sorted(core.pushed)
    gap = 0
    clock = 0
    head = 0
    waiting = []
    while head < len(queue) or waiting:
        while head < len(queue) and queue[head][0] < clock:
            waiting.append(queue[head])
            head += 1
        assert len(waiting) <= 8, "symbol spacer overflow"
        if waiting and gap == 0:
            pushed_at, channel, soft_i, soft_q, index = waiting.pop(0)
            if not core.restarted(channel, pushed_at + 1, clock):
                sent[channel].append((clock + 1, index, soft_i, soft_q))
            else:
                dropped += 1
            gap = 2 * slot - 1
        elif gap > 0:
            gap -= 1
        clock += 1
    locks = [core.state[c].lock for c in range(channels)]
    return sent, locks, sorted(core.lock_events), cycle, dropped


def write_case(out, name, case):
    """Stimulus and expected results of one bench case, as $readmemh files."""
    feed, streams, sent = case["feed"], case["streams"], case["sent"]
    active = len(streams)
    symbols_out, locks, lock_events, cycles, dropped = run_bench(
        feed, streams, case["channels"], case["qam256"], case["shifts"])
    path = lambda kind: os.path.join(out, f"{name}_{kind}.hex")

    next_sample = [0] * active
    with open(path("front"), "w") as handle:
        for kind, value in feed:
            if kind == "idle":
                handle.write(f"f{value:09x}\n")
            elif kind == "restart":
                handle.write(f"e{value:09x}\n")
            elif kind == "take_restart":
                handle.write(f"d{value:09x}\n")
            else:
                sample, on_time, _, _ = streams[value][next_sample[value]]
                next_sample[value] += 1
                handle.write(f"{value:01x}{int(on_time):01x}{int(sample.real) & 0xffff:04x}"
                             f"{int(sample.imag) & 0xffff:04x}\n")
    with open(path("sent"), "w") as handle:
        for channel in range(active):
            for value in sent[channel]:
                handle.write(f"{int(value.real) & 0xff:02x}{int(value.imag) & 0xff:02x}\n")
    with open(path("expected"), "w") as handle:
        for channel in range(active):
            for cycle, index, soft_i, soft_q in symbols_out[channel]:
                word = cycle << 36 | (index & 0xffff) << 20 | (soft_i & 0x3ff) << 10 | (soft_q & 0x3ff)
                handle.write(f"{word:015x}\n")
    with open(path("lock"), "w") as handle:
        for cycle, channel, value in lock_events:
            handle.write(f"{cycle:06x}{channel:01x}{value:01x}\n")
        handle.write("00000000\n")
    kp, ki, lms, agc = case["shifts"]
    words = [len(feed), case["symbols"], active, case["channels"], len(lock_events),
             int(case["converge"]), kp << 12 | ki << 8 | lms << 4 | agc]
    start = 0
    for channel in range(active):
        words += [start, len(symbols_out[channel]), case["qam256"][channel], locks[channel]]
        start += len(symbols_out[channel])
    with open(path("setup"), "w") as handle:
        handle.write("".join(f"{w:08x}\n" for w in words))
    print(f"{name}: {len(feed)} feed entries, {active} of {case['channels']} channels, "
          f"{cycles} cycles, symbols {[len(symbols_out[c]) for c in range(active)]}, "
          f"lock {locks[:active]}, {len(lock_events)} lock changes, {dropped} dropped in the spacer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=8, help="CHANNELS of the core")
    parser.add_argument("--active", type=int, default=5)
    parser.add_argument("--symbols", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--out", default=OUT_DIR)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    orders = [256 if c % 2 == 0 else 64 for c in range(args.active)]
    fronts, sent = [], []
    for channel, order in enumerate(orders):
        front, tx = make_channel(
            rng, order, args.symbols,
            timing=0.02 + 0.01 * (channel % 3),
            echo=(0.02 * np.exp(1j * (0.7 + channel)), 1.5),
            rotation=channel % 4,
            phase_error=44.0 if channel == 2 else 1.5 - 1.0 * (channel % 4),
            noise_db=42.0,
            rms=FRONT_RMS * (1.8 if channel == 4 else 1.0),
            spin=0.0018 if channel == 4 else 0.0)
        fronts.append(front)
        sent.append(tx)

    # channel 4 turns 1.8 mrad a symbol (2 kHz at 6.952 MBd) for the corner tracker to pull in.
    # Channel 0 loses its signal for a while between acquisition and lock.
    fronts[0][800:1100] = 0

    os.makedirs(args.out, exist_ok=True)
    qam256 = [1 if c < args.active and orders[c] == 256 else 0 for c in range(args.channels)]

    # slips on channels 0 and 2; channel 1 restarts while converging, channel 3 once locked.
    # Channel 2 starts close to 45 degrees and acquires only after its taps have started.
    slips = {0: ({1200, 1900}, {1500}), 2: ({1700}, {1300, 2100})}
    streams = [with_slips(fronts[c], *slips.get(c, (set(), set()))) for c in range(args.active)]
    total = sum(len(stream) for stream in streams)
    feed = interleave(rng, streams, 0.03, [(total // 20, 1, "cut"), (2 * total // 5, 3, "cut")])
    write_case(args.out, "converge", dict(
        feed=feed, streams=streams, sent=sent, channels=args.channels, qam256=qam256,
        shifts=(4, 10, 11, 8), symbols=args.symbols, converge=True))

    # large steps drive every loop into its limits; channel 1 gets no signal at all and
    # runs long enough to restart itself once
    short = 900
    silent = RETRY + 2400
    stress_fronts = [fronts[0][:2 * short], np.zeros(2 * silent, dtype=complex)]
    streams = [with_slips(front, set(), set()) for front in stress_fronts]
    total = sum(len(stream) for stream in streams)
    for name, shifts in (("stress", (0, 0, 0, 2)), ("stress_turn", (2, 0, 0, 3))):
        feed = interleave(rng, streams, 0.03, [(total // 10, 0, "late"), (total // 7, 1, "take")])
        write_case(args.out, name, dict(
            feed=feed, streams=streams, sent=[sent[0][:short], np.ones(silent) * (1 + 1j)],
            channels=args.channels, qam256=qam256, shifts=shifts, symbols=short,
            converge=False))


if __name__ == "__main__":
    main()
