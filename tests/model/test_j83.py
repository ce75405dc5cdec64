import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import framer
import j83
import j83_symbols
import make_cases
import segment


# HELPERS

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def receive_annex_ac(i, q, waveform, sample_rate, symbols, step=(0.0, 0)):
    """Received codewords of one Annex A/C channel. The matched filter runs on the
    unrotated carrier, which leaves the rotation to the differential decoding. A carrier
    step of the case (cycles a symbol, from a symbol on) is taken back after the filter."""
    plain = dict(waveform, rotation=0)
    values = np.asarray(segment.matched_symbols(i, q, plain, sample_rate, range(symbols)))
    cycles, first = step
    if cycles:
        values = values * np.exp(-2j * np.pi * cycles * np.maximum(np.arange(len(values)) - first, 0))
    points = segment.slice_levels(values, waveform["qam256"])
    data = np.array(j83_symbols.demap_annex_ac(points, waveform["qam256"]))
    data = j83.deinterleave(data, j83.A_BRANCHES, j83.A_UNIT)[j83.A_DELAY:]
    return [data[k:k + 204].tolist() for k in range(0, len(data) - 203, 204)]


def restore_packets(codewords):
    """Decode, then derandomize from the first inverted sync byte on."""
    first = next(k for k, word in enumerate(codewords) if word[0] == j83.SYNC_BYTE_INVERTED)
    packets = {}
    for k in range(first, len(codewords)):
        decoded = j83.rs_decode_a(codewords[k])
        if decoded is None:
            packets[k] = None
            continue
        packets[k] = j83.derandomize_a([decoded[:188]], (k - first) % 8)[0]
    return packets


# REED-SOLOMON

def test_rs_a_codewords_have_zero_syndromes():
    rng = np.random.default_rng(1)
    for _ in range(20):
        word = j83.rs_encode_a(rng.integers(0, 256, 188).tolist())
        assert len(word) == 204
        assert not any(j83.rs_syndromes_a(word))
        word[int(rng.integers(0, 204))] ^= 1
        assert any(j83.rs_syndromes_a(word))


def test_rs_b_generator_and_syndromes():
    # coefficients of g(x) as listed in ANSI/SCTE 07, Digital Transmission Standard for Cable Television
    powers = [52, 116, 119, 61, 15]
    assert j83.RS_B_GENERATOR == [1] + [j83.GF128.power(p) for p in powers]
    rng = np.random.default_rng(2)
    for _ in range(20):
        word = j83.rs_encode_b(rng.integers(0, 128, 122).tolist())
        assert len(word) == 128 and max(word) < 128
        assert not any(j83.rs_syndromes_b(word))
        word[127] ^= 5
        assert j83.rs_syndromes_b(word) == [0] * 5 + [5]


def test_rs_a_decoder_limits():
    rng = np.random.default_rng(3)
    word = j83.rs_encode_a(rng.integers(0, 256, 188).tolist())
    for count in (1, 4, 8):
        for _ in range(5):
            damaged, _ = j83.inject_errors(word, count, rng)
            assert j83.rs_decode_a(damaged) == word
            assert damaged[0] == word[0]
    for count in (9, 12):
        for _ in range(5):
            damaged, _ = j83.inject_errors(word, count, rng)
            assert j83.rs_decode_a(damaged) != word


def test_rs_matches_decoder_model():
    import rs_decoder
    rng = np.random.default_rng(10)
    for _ in range(5):
        message = rng.integers(0, 256, 188).tolist()
        assert rs_decoder.ANNEX_A.encode(message) == j83.rs_encode_a(message)
        message = rng.integers(0, 128, 122).tolist()
        assert rs_decoder.ANNEX_B.encode(message) == j83.rs_encode_b(message)


# ENERGY DISPERSAL AND INTERLEAVER

def test_dispersal_sequence():
    assert j83.DISPERSAL[:3] == [0x03, 0xF6, 0x08]
    assert len(j83.DISPERSAL) == 1503
    rng = np.random.default_rng(4)
    packets = j83.transport_packets(16, 0x123, rng)
    randomized = j83.randomize_a(packets, 5)
    assert [p[0] for p in randomized] == [0x47, 0x47, 0x47, 0xB8] + [0x47] * 7 + [0xB8] + [0x47] * 4
    assert j83.derandomize_a(randomized, 5) == packets
    assert randomized[3][1] == packets[3][1] ^ 0x03
    assert randomized[4][1] == packets[4][1] ^ j83.DISPERSAL[188]


def test_interleaver_round_trip():
    rng = np.random.default_rng(5)
    for branches, unit in ((12, 17), (128, 1)):
        delay = branches * (branches - 1) * unit
        data = rng.integers(0, 256, 3 * delay)
        fill = rng.integers(0, 256, len(data))
        sent = j83.interleave(data, branches, unit, fill)
        assert (sent[::branches] == data[::branches]).all()
        back = j83.deinterleave(sent, branches, unit)
        assert (back[delay:] == data[:len(data) - delay]).all()


def test_interleaver_matches_deinterleaver_model():
    import deinterleaver
    rng = np.random.default_rng(11)
    for annex, branches, unit in (("A", 12, 17), ("B", 128, 1)):
        data = rng.integers(0, 128, 2 * branches * branches * unit)
        ours = j83.interleave(data, branches, unit, np.zeros(len(data), dtype=int))
        assert ours.tolist() == deinterleaver.interleave(data.tolist(), annex)


# ANNEX A CHAIN

def test_annex_a_packets_recover():
    rng = np.random.default_rng(6)
    for qam256 in (True, False):
        packets = j83.transport_packets(24, 0x100, rng)
        codewords = j83.annex_ac_codewords(packets, 3)
        stream = j83.annex_ac_stream(codewords, rng)
        levels = j83_symbols.map_annex_ac(stream.tolist(), qam256)

        # a quarter turn of the whole constellation only costs the first symbol
        turned = [(-q, i) for i, q in levels]
        data = np.array(j83_symbols.demap_annex_ac(turned, qam256))
        assert (data[1:] == stream[1:len(data)]).all()
        words = j83.deinterleave(data, j83.A_BRANCHES, j83.A_UNIT)[j83.A_DELAY:]
        for k in range(len(words) // 204):
            word = words[204 * k:204 * k + 204].tolist()
            assert any(j83.rs_syndromes_a(word)) == (k == 0)
            word = j83.rs_decode_a(word)
            assert j83.derandomize_a([word[:188]], 3 + k)[0] == packets[k]


# ANNEX B CHAIN

def test_annex_b_round_trip():
    rng = np.random.default_rng(7)
    qam256 = True
    frame = j83_symbols.data_symbols_per_frame(qam256)
    packets = j83.transport_packets(110, 0x200, rng)
    data = j83.framed_bytes_b(packets[1:], packets[0])
    message = j83.bits_to_symbols7(data)[:2 * 88 * 122]
    codewords = j83.annex_b_codewords(message)
    stream = j83.annex_b_stream(codewords, rng)
    points = j83_symbols.encode_annex_b(stream.tolist(), qam256)
    symbols, starts = j83_symbols.decode_annex_b(points, qam256)
    assert starts == [0, frame]
    assert symbols == stream.tolist()

    words = j83.deinterleave(np.array(symbols), j83.B_BRANCHES, j83.B_UNIT)[j83.B_DELAY:]
    words = [words[k:k + 128].tolist() for k in range(0, len(words) - 127, 128)]
    for k, word in enumerate(words):
        assert not any(j83.rs_syndromes_b(word))
        assert word == codewords[k]

    # each sync position holds the checksum of the 187 bytes before it
    for index in range(1, 60):
        assert data[188 * index] == framer.annex_b_checksum(packets[index][1:])
        assert data[188 * index + 1:188 * index + 188] == packets[index + 1][1:]
        assert framer.window_syndrome(data[188 * index - 187:188 * index + 1]) == 0x47


def test_crowded_hunt():
    # the planted single matches fill the table ahead of the true one, which a full table still holds
    spec = make_cases.channel(2, 5, make_cases.ANNEX_B, True)
    unit = make_cases.AnnexB(spec, {"packets": 6}, (12, 2))
    unit.hunter_wait = 2
    packets = j83.transport_packets(60, 0x102, np.random.default_rng(5))
    unit.packets = packets[1:]
    unit.crowd_hunt(packets[0])
    assert make_cases.CROWD <= unit.crowd < make_cases.HUNTER_ENTRIES

    report = 1504 * (unit.first_packet - 1) + 7
    start = 7 * (report // (7 * j83.B_MESSAGE) * j83.B_MESSAGE + 1)
    true_match = 1504 * (unit.first_packet + unit.hunter_wait - 2) + 7
    data = j83.framed_bytes_b(unit.packets, packets[0])
    bits = np.unpackbits(np.asarray(data, dtype=np.uint8))[start:1504 * (true_match // 1504 + 3)].tolist()
    found, _ = make_cases.hunter_reports(bits, make_cases.HUNTER_ENTRIES, true_match - start)
    assert found[0] == true_match + 1504 - start
    found, _ = make_cases.hunter_reports(bits, make_cases.CROWD - 1, true_match - start)
    assert found[0] == true_match + 2 * 1504 - start


# SEGMENT

def test_segment_recovers_symbols():
    rng = np.random.default_rng(8)
    for plan, rate, bins in ((0, 6.952e6, [2, 4, 6, 8, 24, 26, 28, 30]), (1, 5.360537e6, [1, 3, 5, 7, 25, 27, 29, 31])):
        sample_rate = segment.SAMPLE_RATE[plan]
        channels = []
        for number, bin_index in enumerate(bins):
            qam256 = number % 2 == 0
            top = 16 if qam256 else 8
            levels = [(int(2 * rng.integers(0, top) - top + 1), int(2 * rng.integers(0, top) - top + 1))
                      for _ in range(400)]
            channels.append({"levels": levels, "rate": rate, "offset": float(rng.random()), "beta": 0.15,
                             "bin": bin_index, "rotation": 90 * (number % 4), "qam256": qam256})
        count = int(380 * sample_rate / rate)
        i, q, stats = segment.build_segment(channels, sample_rate, count)
        assert stats["clipped"] == 0
        assert 100 < stats["rms"] < 125
        for channel in channels:
            indices = range(12, 360)
            values = segment.matched_symbols(i, q, channel, sample_rate, indices)
            assert segment.slice_levels(values, channel["qam256"]) == [channel["levels"][k] for k in indices]


def test_channel_geometry():
    sample_rate = 256e6
    rng = np.random.default_rng(12)
    levels = [(int(2 * rng.integers(0, 8) - 7), int(2 * rng.integers(0, 8) - 7)) for _ in range(600)]
    base = {"levels": levels, "rate": 6.952e6, "offset": 0.0, "beta": 0.15, "rotation": 0, "qam256": False}

    # spectral centre of each bin, bins 16 to 31 below zero
    count = 16384
    frequencies = np.fft.fftfreq(count, 1 / sample_rate)
    for bin_index in (1, 2, 8, 15, 17, 24, 31):
        wave = segment.channel_waveform(dict(base, bin=bin_index), sample_rate, count)
        power = np.abs(np.fft.fft(wave)) ** 2
        centre = np.sum(frequencies * power) / np.sum(power)
        signed = bin_index - 32 if bin_index >= 16 else bin_index
        assert abs(centre - signed * sample_rate / 32) < 0.3e6, (bin_index, centre)

    # a quarter turn and a symbol placed at its offset
    plain = segment.channel_waveform(dict(base, bin=4), sample_rate, 4000)
    turned = segment.channel_waveform(dict(base, bin=4, rotation=90), sample_rate, 4000)
    assert np.allclose(turned, 1j * plain)
    single = dict(base, levels=[(0, 0)] * 5 + [(7, 0)], offset=0.4, bin=0)
    wave = segment.channel_waveform(single, sample_rate, 2000)
    assert int(np.argmax(np.abs(wave))) == round(5.4 * sample_rate / 6.952e6)


def test_channel_rms():
    rng = np.random.default_rng(9)
    levels = [(int(2 * rng.integers(0, 16) - 15), int(2 * rng.integers(0, 16) - 15)) for _ in range(3000)]
    channel = {"levels": levels, "rate": 6.952e6, "offset": 0.5, "beta": 0.15, "bin": 4,
               "rotation": 0, "qam256": True}
    wave = segment.channel_waveform(channel, 256e6, 100000)[5000:95000]
    rms = np.sqrt(np.mean(wave.real ** 2 + wave.imag ** 2) / 2)
    assert abs(rms - segment.CHANNEL_RMS) < 2


# CASE FILES

def test_config_words():
    case = make_cases.CASES[0]
    words = dict(make_cases.config_words(case))
    assert words[0x004] == 0
    assert words[0x044] == round(2 ** 24 * 2 * 6.952e6 * 16 / 256e6)
    assert words[0x040] == 2 | 1 << 8 | 1 << 12
    assert words[0x040 + 8 * 7] == 30 | 1 << 8 | 1 << 12


def check_case(case, folder):
    case_units, waveforms, i, q, _ = make_cases.build_case(case)
    make_cases.write_case(case, case_units, i, q, folder)

    counts = read_hex(folder / "counts.hex")
    words = read_hex(folder / "samples.hex")
    assert counts[0] == len(words) and counts[1] == case["plan"]
    config = read_hex(folder / "config.hex")
    assert config[-2:] == [0xFFFFFFFF, 0xFFFFFFFF] and len(config) % 2 == 0
    assert all(len(line) == 5 for line in (folder / "samples.hex").read_text().split()[:100])

    raw = np.array(words)
    i = (raw >> 10) & 0x3FF
    q = raw & 0x3FF
    i = np.where(i >= 512, i - 1024, i)
    q = np.where(q >= 512, q - 1024, q)
    sample_rate = segment.SAMPLE_RATE[case["plan"]]
    for unit, waveform in zip(case_units, waveforms):
        number = unit.spec["channel"]
        listed = read_hex(folder / f"packets_c{number}.hex")
        flags = read_hex(folder / f"flags_c{number}.hex")
        assert counts[2 + number] == len(flags) == len(listed) // 188
        symbols = int(len(words) / unit.samples_per_symbol - unit.spec["offset"]) - 12
        step = (unit.spec["carrier_hz"] / unit.rate, unit.spec["carrier_from"])
        received = restore_packets(receive_annex_ac(i, q, waveform, sample_rate, symbols, step))
        compared = 0
        for k, flag in enumerate(flags):
            if k not in received:
                continue
            expected = listed[188 * k:188 * k + 188]
            if flag == 0:
                assert received[k] == expected, (number, k)
            else:
                assert flag == 1 and received[k] is None, (number, k)
            compared += 1
        assert compared >= len(flags) - unit.first_packet


def test_case_files_recover():
    with tempfile.TemporaryDirectory() as scratch:
        small = dict(make_cases.CASES[0], name="small", packets=3)
        small["channels"] = small["channels"][:3]
        check_case(small, Path(scratch) / "small")
        errors = dict(make_cases.CASES[2], name="errors", packets=6)
        errors["channels"] = errors["channels"][:1]
        check_case(errors, Path(scratch) / "errors")


# RUNNER

if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"ok    {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
