#!/usr/bin/env python3
# ==============================================================================
# test_model.py  Self tests of the model and the cases
# ==============================================================================

import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import wmp_model as wmp  # noqa: E402

CASES = gen_cases.CASES_DIR
CASE_FILES = ["settings.memh", "beats.memh", "records.memh", "records_lag2.memh", "info.txt", "README"]


def load_case(name):
    folder = CASES / name
    settings = wmp.read_settings(folder / "settings.memh")
    beats = wmp.read_stream(folder / "beats.memh")
    info = {}
    for line in (folder / "info.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        info[key] = value.strip()
    return settings, beats, info


def presaturation(window, settings):
    """Whitened values of one window before the clamp, with their clamped twins."""
    matrix = wmp.table_matrix(settings.tables[settings.active], gen_cases.bin_for(window, settings))
    pulses = wmp.window_pulses(window)
    raw = wmp.whiten(pulses, matrix, limit=1 << 40)
    clamped = wmp.whiten(pulses, matrix)
    return [(a, b) for pa, pb in zip(raw, clamped) for ra, rb in zip(pa, pb) for a, b in zip(ra, rb)]


# ------------------------------------------------------------------------------
# Arithmetic points
# ------------------------------------------------------------------------------

def test_rounding_is_half_up():
    one = [256, 0, 0, 0]
    cases = {128: 1, 127: 0, -128: 0, -129: -1, 383: 1, 384: 2, -384: -1, -385: -2}
    for total, expected in cases.items():
        assert wmp.whiten_one([1, 0, 0, 0], [total, 0, 0, 0]) == expected, total
    assert wmp.whiten_one(one, [-5, 0, 0, 0]) == -5


def test_saturation_is_symmetric():
    assert wmp.whiten_one([256, 0, 0, 0], [-32768, 0, 0, 0]) == -32767
    assert wmp.whiten_one([256, 0, 0, 0], [32767, 0, 0, 0]) == 32767
    assert wmp.whiten_one([2047] * 4, [32767] * 4) == 32767
    assert wmp.whiten_one([-2048] * 4, [-32768] * 4) == 32767
    assert wmp.whiten_one([2047] * 4, [-32768] * 4) == -32767
    assert wmp.whiten_one([128, 128, 1, 0], [32767, 32767, 128, 0]) == 32767


def test_bin_is_a_count_of_floored_thresholds():
    ratios = [256 * (k + 1) for k in range(15)]
    assert wmp.bin_of(0, 1000, ratios) == 0
    assert wmp.bin_of(999, 1000, ratios) == 0
    assert wmp.bin_of(1000, 1000, ratios) == 1
    assert wmp.bin_of(15000, 1000, ratios) == 15

    # N R / 256 = 3.5, floored to 3, so P = 3 reaches it
    assert wmp.thresholds(7, [128]) == [3]
    assert wmp.bin_of(3, 7, [128] + [0xFFFF] * 14) == 1

    shuffled = [256 * (k + 1) for k in (14, 0, 13, 1, 12, 2, 11, 3, 10, 4, 9, 5, 8, 6, 7)]
    assert wmp.bin_of(5500, 1000, shuffled) == 5


def test_power_needs_41_bits():
    window = [(0, 0, wmp.pack_sample(-32768, -32768, -32768, -32768))] * 256
    assert wmp.window_power(window) == 1 << 40
    assert wmp.bin_of(1 << 40, 0xFFFFFFFF, [0xFFFF] * 15) == 15


def test_lag_sums_match_complex_arithmetic():
    rng = random.Random(7)
    for m in (8, 13, 64):
        y = [[tuple(rng.randint(-32767, 32767) for _ in range(4)) for _ in range(4)] for _ in range(m)]
        h = [[complex(v[0], v[1]) for v in pulse] for pulse in y]
        v = [[complex(s[2], s[3]) for s in pulse] for pulse in y]

        def lag(x, k):
            return sum(x[p][r] * x[p - k][r].conjugate() for p in range(k, m) for r in range(4))

        r0_h = sum(abs(c) ** 2 for pulse in h for c in pulse)
        r0_v = sum(abs(c) ** 2 for pulse in v for c in pulse)
        c_hv = sum(h[p][r] * v[p][r].conjugate() for p in range(m) for r in range(4))
        r1_h, r1_v, r2_h = lag(h, 1), lag(v, 1), lag(h, 2)
        expected = [r0_h, r0_v, r1_h.real, r1_h.imag, r1_v.real, r1_v.imag, c_hv.real, c_hv.imag,
                    r2_h.real, r2_h.imag]
        assert wmp.lag_sums(y, lag2=True) == [int(round(e)) for e in expected]
        assert wmp.lag_sums(y) == [int(round(e)) for e in expected[:8]]


def test_sums_wrap_at_40_bits():
    assert wmp.wrap40((1 << 39) - 1) == (1 << 39) - 1
    assert wmp.wrap40(1 << 39) == -(1 << 39)
    assert wmp.wrap40(-1) == -1


# ------------------------------------------------------------------------------
# Bit layouts
# ------------------------------------------------------------------------------

def test_sample_and_tuser_fields():
    tdata = 0x8000_7FFF_FFFF_0001
    assert wmp.unpack_sample(tdata) == (1, -1, 32767, -32768)
    assert wmp.pack_sample(1, -1, 32767, -32768) == tdata
    assert wmp.beam_of(0xABC5) == 5 and wmp.gate_of(0xABC5) == 0xABC


def test_table_word_layout():
    assert wmp.coef_word([-1, 2047]) == 0x7FFFFF
    assert wmp.coef_word([-2048, 1]) == 0x001800
    matrices = [[[100 * b + 4 * r + j - 1000 for j in range(4)] for r in range(4)] for b in range(16)]
    words = wmp.table_words(matrices)
    assert len(words) == 128
    assert words[(9 << 3) | (2 << 1) | 1] == wmp.coef_word(matrices[9][2][2:4])
    for b in range(16):
        assert wmp.table_matrix(words, b) == matrices[b]


def test_record_layout():
    sums = [1, -1, 2, -2, 3, -3, (1 << 39) - 1, -(1 << 39)]
    beats = wmp.record_beats(sums, 0x1234)
    record = sum(tdata << (64 * k) for k, (_, _, tdata) in enumerate(beats))
    assert len(beats) == 5 and [b[0] for b in beats] == [0, 0, 0, 0, 1]
    assert all(b[1] == 0x1234 for b in beats)
    assert record & 0xFF_FFFF_FFFF == 1
    assert (record >> 40) & 0xFF_FFFF_FFFF == 0xFF_FFFF_FFFF
    assert record >> 280 == 1 << 39

    beats = wmp.record_beats(sums + [5, -5], 0x1234)
    record = sum(tdata << (64 * k) for k, (_, _, tdata) in enumerate(beats))
    assert len(beats) == 7 and beats[6][0] == 1 and beats[5][0] == 0
    assert (record >> 320) & 0xFF_FFFF_FFFF == 5
    assert (record >> 360) & 0xFF_FFFF_FFFF == 0xFF_FFFF_FFFB
    assert record >> 400 == 0


# ------------------------------------------------------------------------------
# Framer and registers
# ------------------------------------------------------------------------------

def beats_of(lasts, beam=0):
    return [(last, beam if i == 0 else 7, i) for i, last in enumerate(lasts)]


def test_framer_accepts_good_windows():
    good = [0] * 31 + [1]
    windows, errors = wmp.framer(beats_of(good) + beats_of(good, 5), 8)
    assert len(windows) == 2 and errors == 0


def test_framer_early_late_and_beam():
    good = [0] * 31 + [1]
    stream = (beats_of([0] * 5 + [1]) + beats_of(good)
              + beats_of([0] * 32 + [0, 0, 1]) + beats_of(good)
              + beats_of([0] * 32 + [1]) + beats_of(good)
              + beats_of([1]) + beats_of(good, 6) + beats_of(good, 7)
              + beats_of([0] * 4 + [1], 6) + beats_of(good)
              + beats_of([0] * 10))
    windows, errors = wmp.framer(stream, 8)
    assert errors == 7
    assert len(windows) == 4
    assert all(len(w) == 32 and w[0][2] == 0 and w[-1][0] == 1 for w in windows)


def test_ring_registers_load_standby_and_apply():
    ring = wmp.RingRegisters()
    assert ring.m == 64 and ring.applied.m == 64 and ring.applied.active == 0
    ring.write(wmp.REG_M, 65)
    ring.write(wmp.REG_M, 7)
    assert ring.m == 64
    ring.write(wmp.REG_M, 8)
    ring.write(wmp.REG_COEF_ADDR, 126)
    for word in (0x123456, 0x654321, 0x111111):
        ring.write(wmp.REG_COEF_DATA, word)
    assert ring.tables[1][126:] == [0x123456, 0x654321] and ring.tables[1][0] == 0x111111
    assert ring.tables[0] == [0] * 128
    assert ring.applied.m == 64
    ring.write(wmp.REG_TABLE_SELECT, 1)
    ring.write(wmp.REG_APPLY, 0)
    assert ring.applied.m == 8 and ring.applied.active == 1
    ring.write(wmp.REG_COEF_ADDR, 0)
    ring.write(wmp.REG_COEF_DATA, 0xABCDEF)
    assert ring.tables[0][0] == 0xABCDEF


def test_record_tuser_is_first_beat_with_bit3_low():
    settings = wmp.Settings(8, [0] * 6, [0] * 15)
    window = [(0, 0x5A_B8 if i == 0 else 0xFFFF, 0) for i in range(31)] + [(1, 0x1234, 0)]
    records, errors, _ = wmp.run(settings, window)
    assert errors == 0 and {beat[1] for beat in records} == {0x5AB0}

    _, beats, _ = load_case("dr13_framing")
    windows, _ = wmp.framer(beats, 8)
    assert any(w[0][1] & 0x8 for w in windows)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def test_cases_match_model():
    assert set(gen_cases.CASES) <= {p.name for p in CASES.iterdir() if p.is_dir()}
    for name in gen_cases.CASES:
        settings, beats, info = load_case(name)
        records, errors, bins = wmp.run(settings, beats)
        expected = wmp.read_stream(CASES / name / "records.memh")
        assert wmp.compare_records(expected, records) == [], name
        assert int(info["M"]) == settings.m
        assert int(info["windows"]) == len(bins) == len(records) // 5
        assert int(info["records"]) == len(expected) // 5
        assert int(info["errors"]) == errors
        assert info["bins"].split() == [str(b) for b in bins]

        lag2 = wmp.run(settings, beats, lag2=True)[0]
        expected_lag2 = wmp.read_stream(CASES / name / "records_lag2.memh")
        assert wmp.compare_records(expected_lag2, lag2) == [], name
        assert len(expected_lag2) == 7 * int(info["records"]), name

        # The lag-2 record keeps the base record's 320 bits in its first five beats
        for index in range(len(bins)):
            base = [tdata for _, _, tdata in expected[5 * index:5 * index + 5]]
            final = [tdata for _, _, tdata in expected_lag2[7 * index:7 * index + 5]]
            assert base == final, (name, index)
            assert [last for last, _, _ in expected_lag2[7 * index:7 * index + 7]] == [0] * 6 + [1], (name, index)
            assert expected_lag2[7 * index + 6][2] >> 16 == 0, (name, index)

    _, _, info = load_case("workload")
    assert int(info["records"]) == 24


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(Path(scratch))
        assert filecmp.cmp(Path(scratch) / "README.rst", CASES / "README.rst", shallow=False)
        for name in gen_cases.CASES:
            match, mismatch, missing = filecmp.cmpfiles(Path(scratch) / name, CASES / name, CASE_FILES, shallow=False)
            assert mismatch == [] and missing == [], (name, mismatch, missing)


def test_cases_stay_small():
    total = sum(p.stat().st_size for p in CASES.rglob("*") if p.is_file())
    assert 0 < total < 2_000_000
    for name in gen_cases.CASES:
        assert "gen_cases.py" in (CASES / name / "README").read_text()


def test_extreme_cases_reach_the_limits():
    for name in ("m8_extreme", "m64_extreme"):
        settings, beats, _ = load_case(name)
        windows, _ = wmp.framer(beats, settings.m)
        pairs = [pair for window in windows for pair in presaturation(window, settings)]
        assert (-32768, -32767) in pairs, name
        assert any(raw > 32767 for raw, _ in pairs) and any(raw < -32768 for raw, _ in pairs), name
        assert all(-32767 <= y <= 32767 for _, y in pairs)
        assert any(wmp.beam_of(beat[1]) >= 6 for window in windows for beat in window[1:]), name

    settings, beats, _ = load_case("m64_extreme")
    windows, _ = wmp.framer(beats, 64)
    assert wmp.window_power(windows[0]) == 1 << 40
    assert gen_cases.bin_for(windows[0], settings) == 15
    sums = wmp.lag_sums(wmp.whiten(wmp.window_pulses(windows[0]),
                                   wmp.table_matrix(settings.tables[settings.active], 15)))
    assert sums[0] == 512 * 32767 ** 2


def test_bins_case_hits_every_bin_at_its_edges():
    settings, beats, _ = load_case("bins")
    windows, _ = wmp.framer(beats, settings.m)
    bins = [gen_cases.bin_for(w, settings) for w in windows]
    assert sorted(set(bins)) == list(range(16))
    offsets = {k: set() for k in range(15)}
    for window in windows:
        beam, power = wmp.beam_of(window[0][1]), wmp.window_power(window)
        for k, limit in enumerate(wmp.thresholds(settings.noise[beam], settings.ratios)):
            if abs(power - limit) <= 1:
                offsets[k].add(power - limit)
    assert all(found == {-1, 0, 1} for found in offsets.values()), offsets
    assert any(settings.noise[b] * r % 256 for b in range(6) for r in settings.ratios)


def test_dr11_transform_reaches_eight():
    settings, _, _ = load_case("dr11_transform")
    matrix = wmp.table_matrix(settings.tables[settings.active], 0)
    assert max(abs(w) for row in matrix for w in row) > 7.8 * 256
    white = gen_cases.whitening_transform()
    rho = [1, 0.91796875, 0.71875, 0.47265625]
    for r in range(4):
        for c in range(4):
            cov = sum(white[r][i] * rho[abs(i - j)] * white[c][j] for i in range(4) for j in range(4))
            assert abs(cov - (r == c)) < 1e-9


# ------------------------------------------------------------------------------
# Checks seen to fail on bad input
# ------------------------------------------------------------------------------

def test_check_notices_wrong_rounding():
    settings, beats, _ = load_case("workload")
    expected = wmp.read_stream(CASES / "workload" / "records.memh")
    for bias in (0, 127, 129):
        records = wmp.run(settings, beats, round_bias=bias)[0]
        assert wmp.compare_records(expected, records) != [], bias


def test_check_notices_asymmetric_saturation():
    settings, beats, _ = load_case("m8_extreme")
    expected = wmp.read_stream(CASES / "m8_extreme" / "records.memh")
    records = wmp.run(settings, beats, limit=32768)[0]
    assert wmp.compare_records(expected, records) != []


def test_check_notices_lag_across_gates():
    settings, beats, _ = load_case("dr1_beams")
    windows, _ = wmp.framer(beats, settings.m)
    expected = wmp.read_stream(CASES / "dr1_beams" / "records.memh")
    matrix = [wmp.table_matrix(settings.tables[settings.active], gen_cases.bin_for(w, settings)) for w in windows]
    ys = [wmp.whiten(wmp.window_pulses(w), mat) for w, mat in zip(windows, matrix)]

    spanning = []
    for index, (window, y) in enumerate(zip(windows, ys)):
        sums = wmp.lag_sums(y)
        if index:
            sums[2:6] = wmp.lag_sums([ys[index - 1][-1]] + y)[2:6]
        spanning += wmp.record_beats(sums, window[0][1])
    misses = wmp.compare_records(expected, spanning)
    assert misses and all(index >= 5 for index, _, _ in misses)


def test_check_notices_lag2_across_gates():
    settings, beats, _ = load_case("dr1_beams")
    windows, _ = wmp.framer(beats, settings.m)
    expected = wmp.read_stream(CASES / "dr1_beams" / "records_lag2.memh")
    matrix = [wmp.table_matrix(settings.tables[settings.active], gen_cases.bin_for(w, settings)) for w in windows]
    ys = [wmp.whiten(wmp.window_pulses(w), mat) for w, mat in zip(windows, matrix)]

    # Lag-2 products of pulses 0 and 1 taken against the previous gate's last two pulses
    spanning = []
    for index, (window, y) in enumerate(zip(windows, ys)):
        sums = wmp.lag_sums(y, lag2=True)
        if index:
            sums[8:10] = wmp.lag_sums(ys[index - 1][-2:] + y, lag2=True)[8:10]
        spanning += wmp.record_beats(sums, window[0][1])
    misses = wmp.compare_records(expected, spanning)
    assert misses and all(index >= 7 for index, _, _ in misses)
    assert {index % 7 for index, _, _ in misses} <= {5, 6}


def test_check_notices_edited_file():
    expected = wmp.read_stream(CASES / "bins" / "records.memh")
    edited = list(expected)
    tlast, tuser, tdata = edited[17]
    edited[17] = (tlast, tuser, tdata ^ 1)
    assert [m[0] for m in wmp.compare_records(expected, edited)] == [17]
    assert wmp.compare_records(expected, edited[:-5]) != []

    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "bad.memh"
        path.write_text("0123456789\n01234x6789\nffffffffff\n")
        try:
            wmp.read_memh(path, 10)
        except ValueError:
            pass
        else:
            raise AssertionError("unparsed line was accepted")
        path.write_text("0123456789\n")
        try:
            wmp.read_memh(path, 10)
        except ValueError:
            pass
        else:
            raise AssertionError("missing terminator was accepted")


# ------------------------------------------------------------------------------
# Plain runner
# ------------------------------------------------------------------------------

if __name__ == "__main__":
    passed = failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
