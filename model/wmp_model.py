#!/usr/bin/env python3
# ==============================================================================
# wmp_model.py  Bit-exact reference model of the WMP
# ==============================================================================

import argparse
import sys
from pathlib import Path

BEAMS = 6
THRESHOLDS = 15
TABLE_WORDS = 128
SUM_BITS = 40
Y_LIMIT = 32767

# Ring register addresses
REG_APPLY = 0x04
REG_M = 0x05
REG_TABLE_SELECT = 0x06
REG_COEF_ADDR = 0x08
REG_COEF_DATA = 0x09
REG_NOISE = 0x10
REG_RATIO = 0x20


# ------------------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap40(value):
    return signed(value, SUM_BITS)


def unpack_sample(tdata):
    """Return (H_I, H_Q, V_I, V_Q) of one 64-bit beat."""
    return tuple(signed(tdata >> (16 * lane), 16) for lane in range(4))


def pack_sample(hi, hq, vi, vq):
    return sum((value & 0xFFFF) << (16 * lane) for lane, value in enumerate((hi, hq, vi, vq)))


def beam_of(tuser):
    return tuser & 0x7


def gate_of(tuser):
    return (tuser >> 4) & 0xFFF


def coef_word(row):
    """Pack W[r][2h], W[r][2h+1] into one table word."""
    return (row[0] & 0xFFF) | ((row[1] & 0xFFF) << 12)


def table_words(transforms):
    """Flatten 16 bins of 4x4 coefficients into 128 words at {bin, r, h}."""
    words = []
    for matrix in transforms:
        for r in range(4):
            for h in range(2):
                words.append(coef_word(matrix[r][2 * h:2 * h + 2]))
    return words


def table_matrix(words, bin_index):
    matrix = []
    for r in range(4):
        row = []
        for h in range(2):
            word = words[(bin_index << 3) | (r << 1) | h]
            row += [signed(word, 12), signed(word >> 12, 12)]
        matrix.append(row)
    return matrix


# ------------------------------------------------------------------------------
# Settings and ring registers
# ------------------------------------------------------------------------------

class Settings:
    def __init__(self, m=64, noise=None, ratios=None, active=0, tables=None):
        self.m = m
        self.noise = list(noise or [0] * BEAMS)
        self.ratios = list(ratios or [0] * THRESHOLDS)
        self.active = active
        self.tables = tables or [[0] * TABLE_WORDS, [0] * TABLE_WORDS]


class RingRegisters:
    """Register file and the applied copy, as seen by ring writes."""

    def __init__(self):
        self.m = 64
        self.select = 0
        self.noise = [0] * BEAMS
        self.ratios = [0] * THRESHOLDS
        self.coef_addr = 0
        self.tables = [[0] * TABLE_WORDS, [0] * TABLE_WORDS]
        self.applied = Settings(tables=self.tables)

    def write(self, address, data):
        if address == REG_M:
            if 8 <= data <= 64:
                self.m = data
        elif address == REG_TABLE_SELECT:
            self.select = data & 1
        elif REG_NOISE <= address < REG_NOISE + BEAMS:
            self.noise[address - REG_NOISE] = data & 0xFFFFFFFF
        elif REG_RATIO <= address < REG_RATIO + THRESHOLDS:
            self.ratios[address - REG_RATIO] = data & 0xFFFF
        elif address == REG_COEF_ADDR:
            self.coef_addr = data % TABLE_WORDS
        elif address == REG_COEF_DATA:
            standby = 1 - self.applied.active
            self.tables[standby][self.coef_addr] = data & 0xFFFFFF
            self.coef_addr = (self.coef_addr + 1) % TABLE_WORDS
        elif address == REG_APPLY:
            self.applied = Settings(self.m, self.noise, self.ratios, self.select, self.tables)


def settings_from_writes(writes):
    ring = RingRegisters()
    for address, data in writes:
        ring.write(address, data)
    return ring.applied


# ------------------------------------------------------------------------------
# SNR estimator
# ------------------------------------------------------------------------------

def window_power(window):
    return sum(v * v for _, _, tdata in window for v in unpack_sample(tdata))


def thresholds(noise_power, ratios):
    return [(noise_power * ratio) >> 8 for ratio in ratios]


def bin_of(power, noise_power, ratios):
    """Count of thresholds reached. The thresholds need not be ascending."""
    return sum(1 for limit in thresholds(noise_power, ratios) if power >= limit)


# ------------------------------------------------------------------------------
# Whitening array
# ------------------------------------------------------------------------------

def whiten_one(coefficients, samples, round_bias=128, limit=Y_LIMIT):
    total = sum(w * x for w, x in zip(coefficients, samples))
    y = (total + round_bias) >> 8
    return max(-limit, min(limit, y))


def whiten(pulses, matrix, round_bias=128, limit=Y_LIMIT):
    """pulses[p][s] = (H_I, H_Q, V_I, V_Q); returns y[p][r] in the same order."""
    out = []
    for pulse in pulses:
        rows = []
        for r in range(4):
            rows.append(tuple(
                whiten_one(matrix[r], [pulse[s][c] for s in range(4)], round_bias, limit)
                for c in range(4)))
        out.append(rows)
    return out


# ------------------------------------------------------------------------------
# Lag-product array
# ------------------------------------------------------------------------------

def _lag(y, first, lag, pol):
    re = im = 0
    for p in range(first, len(y)):
        for r in range(4):
            ci, cq = y[p][r][pol], y[p][r][pol + 1]
            pi, pq = y[p - lag][r][pol], y[p - lag][r][pol + 1]
            re += ci * pi + cq * pq
            im += cq * pi - ci * pq
    return re, im


def lag_sums(y, lag2=False):
    """Record sums in record order, R0_H first, each wrapped to 40 bits."""
    r0_h = sum(v[0] ** 2 + v[1] ** 2 for pulse in y for v in pulse)
    r0_v = sum(v[2] ** 2 + v[3] ** 2 for pulse in y for v in pulse)
    r1_h = _lag(y, 1, 1, 0)
    r1_v = _lag(y, 1, 1, 2)

    c_re = c_im = 0
    for pulse in y:
        for hi, hq, vi, vq in pulse:
            c_re += hi * vi + hq * vq
            c_im += hq * vi - hi * vq

    sums = [r0_h, r0_v, *r1_h, *r1_v, c_re, c_im]
    if lag2:
        sums += list(_lag(y, 2, 2, 0))
    return [wrap40(s) for s in sums]


# ------------------------------------------------------------------------------
# Output stage
# ------------------------------------------------------------------------------

def record_beats(sums, tuser):
    """Beats of one record as (tlast, tuser, tdata). Seven beats with lag-2."""
    record = 0
    for index, value in enumerate(sums):
        record |= (value & ((1 << SUM_BITS) - 1)) << (SUM_BITS * index)
    count = 5 if len(sums) == 8 else 7
    return [(int(k == count - 1), tuser, (record >> (64 * k)) & (2 ** 64 - 1))
            for k in range(count)]


# ------------------------------------------------------------------------------
# Input framer
# ------------------------------------------------------------------------------

def framer(beats, m):
    """Split (tlast, tuser, tdata) beats into accepted windows of 4M beats.

    Returns (windows, errors). A trailing window without its last beat is
    neither accepted nor counted.
    """
    length = 4 * m
    windows, errors = [], 0
    current, discarding = [], False
    for beat in beats:
        tlast = beat[0]
        if discarding:
            discarding = not tlast
            continue

        current.append(beat)
        if tlast and len(current) < length:
            errors += 1
            current = []
        elif len(current) == length:
            if not tlast:
                errors += 1
                discarding = True
            elif beam_of(current[0][1]) >= BEAMS:
                errors += 1
            else:
                windows.append(current)
            current = []
    return windows, errors


# ------------------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------------------

def window_pulses(window):
    samples = [unpack_sample(tdata) for _, _, tdata in window]
    return [samples[4 * p:4 * p + 4] for p in range(len(samples) // 4)]


def process_window(window, settings, lag2=False, round_bias=128, limit=Y_LIMIT):
    tuser = window[0][1] & ~0x8
    bin_index = bin_of(window_power(window), settings.noise[beam_of(tuser)], settings.ratios)
    matrix = table_matrix(settings.tables[settings.active], bin_index)
    y = whiten(window_pulses(window), matrix, round_bias, limit)
    return bin_index, record_beats(lag_sums(y, lag2), tuser)


def run(settings, beats, lag2=False, round_bias=128, limit=Y_LIMIT):
    """Return (record beats, framing errors, bin of every accepted window)."""
    windows, errors = framer(beats, settings.m)
    records, bins = [], []
    for window in windows:
        bin_index, out = process_window(window, settings, lag2, round_bias, limit)
        bins.append(bin_index)
        records += out
    return records, errors, bins


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def read_memh(path, digits):
    """Values of a hex file up to its all-F terminator."""
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in text):
            raise ValueError(f"{path}:{number}: not a {digits}-digit hex value: {line!r}")
        value = int(text, 16)
        if value == (1 << (4 * digits)) - 1:
            return values
        values.append(value)
    raise ValueError(f"{path}: no terminator line")


def write_memh(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] + ["f" * digits]
    Path(path).write_text("\n".join(lines) + "\n")


def stream_word(beat):
    tlast, tuser, tdata = beat
    return (tlast << 80) | (tuser << 64) | tdata


def stream_beat(word):
    return ((word >> 80) & 1, (word >> 64) & 0xFFFF, word & (2 ** 64 - 1))


def read_settings(path):
    return settings_from_writes((w >> 32, w & 0xFFFFFFFF) for w in read_memh(path, 10))


def read_stream(path):
    return [stream_beat(w) for w in read_memh(path, 21)]


def compare_records(expected, actual):
    """List of (beat index, expected, actual) that differ, length included."""
    misses = [(i, e, a) for i, (e, a) in enumerate(zip(expected, actual)) if e != a]
    if len(expected) != len(actual):
        misses.append((min(len(expected), len(actual)), len(expected), len(actual)))
    return misses


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="WMP reference model on one case folder")
    parser.add_argument("case", help="folder with settings.memh and beats.memh")
    parser.add_argument("--lag2", action="store_true", help="final revision with lag-2 sums")
    parser.add_argument("--out", help="write the record beats to this file")
    parser.add_argument("--check", action="store_true", help="compare with the stored records")
    args = parser.parse_args(argv)

    case = Path(args.case)
    settings = read_settings(case / "settings.memh")
    records, errors, bins = run(settings, read_stream(case / "beats.memh"), args.lag2)
    print(f"windows {len(bins)}  records {len(records)}  framing errors {errors}")
    print("bins", " ".join(str(b) for b in bins))
    if args.out:
        write_memh(args.out, [stream_word(b) for b in records], 21)

    if args.check:
        name = "records_lag2.memh" if args.lag2 else "records.memh"
        misses = compare_records(read_stream(case / name), records)
        for index, expected, actual in misses[:10]:
            print(f"MISS beat {index}: expected {expected} got {actual}")
        print("PASS" if not misses else f"FAIL {len(misses)} beats differ")
        return 1 if misses else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
