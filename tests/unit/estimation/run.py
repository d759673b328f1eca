#!/usr/bin/env python3

import argparse
import os
import pathlib
import random
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import estimation  # noqa: E402

BENCH = pathlib.Path(__file__).resolve().parent
SOURCES = [
    "rtl/camas_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mac_array.sv",
    "rtl/reciprocal.sv",
    "rtl/ldl_solver.sv",
    "rtl/estimator.sv",
    "tests/unit/estimation/estimator_tb.sv",
]
THREADS = 2
KIT_CELLS = [
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]

# SCENARIO LAYOUT (32-bit words, kept equal to the bench)
HEADER = 8
LAYOUT = [("header", HEADER), ("coef", 512), ("samples", 256), ("residual", 256),
          ("decisions", 20), ("estimate", 22), ("filter0", 148), ("filter1", 148),
          ("pass1", 21), ("filter2", 148), ("pass2", 21)]
SCENARIO_WORDS = sum(size for _, size in LAYOUT)


def pack(value, bits):
    return value & ((1 << bits) - 1)


def complex_word(pair):
    return (pack(pair[0], 16) << 16) | pack(pair[1], 16)


def bit_words(bits):
    value = sum(b << m for m, b in enumerate(bits))
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(5)]


# INPUTS

def burst_symbols(bits):
    return [1 - 2 * b for b in bits]


def pseudo_inverse(train0, train1, d0, d1):
    """Coefficient words of the table for two training sequences and offsets."""
    n0 = 65 + max(d0, d1)
    valid = [n0 + j <= 86 + min(d0, d1) for j in range(22)]
    symbols = [burst_symbols([0] * 61 + t + [0] * 61) for t in (train0, train1)]
    matrix = np.zeros((22, 10))
    for j in range(22):
        if valid[j]:
            for u, d in enumerate((d0, d1)):
                for k in range(5):
                    matrix[j, u * 5 + k] = symbols[u][n0 + j - d - k]
    inverse = np.linalg.pinv(matrix)
    p = np.clip(np.rint(inverse * 32768), -32768, 32767).astype(int)
    words = []
    for row in range(10):
        for pair in range(11):
            words.append((pack(int(p[row, 2 * pair + 1]), 16) << 16) | pack(int(p[row, 2 * pair]), 16))
    return words


def table_words(rng, train0, train1, d0, d1, kind):
    if kind == "random":
        words = [rng.getrandbits(32) for _ in range(110)]
    else:
        words = pseudo_inverse(train0, train1, d0, d1)
    words += [rng.getrandbits(32) for _ in range(10)]
    words.append(sum(b << i for i, b in enumerate(train0)))
    words.append(sum(b << i for i, b in enumerate(train1)))
    words += [rng.getrandbits(32) for _ in range(6)]
    return words


def received(rng, bits0, bits1, d0, d1, amplitude, noise):
    taps = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(5)] for _ in range(2)]
    total = sum(abs(t) for user in taps for t in user)
    taps = [[t * amplitude / total for t in user] for user in taps]
    symbols = [burst_symbols(bits0), burst_symbols(bits1)]
    y = []
    for n in range(160):
        value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
        for u, d in enumerate((d0, d1)):
            for k in range(5):
                m = n - d - k
                if 0 <= m < 148:
                    value += taps[u][k] * symbols[u][m]
        y.append((max(-32768, min(32767, round(value.real))),
                  max(-32768, min(32767, round(value.imag)))))
    return y


def random_bits(rng):
    bits = [rng.getrandbits(1) for _ in range(148)]
    bits[0:3] = [0, 0, 0]
    bits[145:148] = [0, 0, 0]
    return bits


def read_case(name):
    lines = (ROOT / "tests" / "cases" / name / "burst.hex").read_text().split()
    d0, d1 = int(lines[0], 16), int(lines[1], 16)
    dec = []
    for u in range(2):
        value = int(lines[2 + u], 16)
        dec.append([(value >> m) & 1 for m in range(148)])
    y = []
    for line in lines[4:164]:
        word = int(line, 16)
        re, im = word >> 16, word & 0xFFFF
        y.append((re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im))
    return d0, d1, dec, y


# SCENARIO

def scenario(rng, kind, case=None):
    if case:
        d0, d1, (bits0, bits1), y = read_case(case)
    else:
        d0, d1 = rng.randrange(4), rng.randrange(4)
        bits0, bits1 = random_bits(rng), random_bits(rng)
    base = rng.randrange(256)
    table = rng.randrange(4)
    gain = rng.randrange(8)
    train0, train1 = bits0[61:87], bits1[61:87]
    words = table_words(rng, train0, train1, d0, d1, "random" if kind == "random" else "inverse")

    if case:
        pass
    elif kind == "random":
        y = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(160)]
    elif kind == "small":
        y = [(rng.randrange(-3, 4), rng.randrange(-3, 4)) for _ in range(160)]
    else:
        y = received(rng, bits0, bits1, d0, d1, rng.uniform(3000, 30000), rng.uniform(1, 300))

    samples = [rng.getrandbits(32) for _ in range(256)]
    for n in range(160):
        samples[(base + n) % 256] = complex_word(y[n])
    residual_y = [(rng.randrange(-4000, 4000), rng.randrange(-4000, 4000)) for _ in range(256)]
    residual = [complex_word(v) for v in residual_y]

    coef = [rng.getrandbits(32) for _ in range(512)]
    coef[table * 128:(table + 1) * 128] = words

    # decisions of the second pass differ in a few data bits
    second0, second1 = list(bits0), list(bits1)
    for _ in range(4):
        second0[rng.randrange(3, 145)] ^= 1
        second1[rng.randrange(3, 145)] ^= 1

    out = [d0, d1, base, table, gain, 0, 0, 0]
    out += coef + samples + residual
    out += bit_words(bits0) + bit_words(bits1) + bit_words(second0) + bit_words(second1)

    # first estimate
    taps = estimation.estimate(words, y, d0, d1)
    scaling = [estimation.user_scaling(taps[:5]), estimation.user_scaling(taps[5:])]
    strong = 1 if scaling[1][0] > scaling[0][0] else 0
    f = estimation.noise_exponent(words, y, taps, d0, d1)
    out += expected_state(taps, scaling, f, gain)
    out += [f, strong]

    # matched filters, then two re-estimation passes
    offsets = (d0, d1)
    out += [pack(z, 16) for z in estimation.matched_filter(y, taps[:5], d0, scaling[0][1])]
    out += [pack(z, 16) for z in estimation.matched_filter(residual_y, taps[5:], d1, scaling[1][1])]
    for index, (dec0, dec1) in enumerate(((bits0, bits1), (second0, second1))):
        taps, fallback = estimation.reestimate(dec0, dec1, y, d0, d1, taps)
        scaling = [estimation.user_scaling(taps[:5]), estimation.user_scaling(taps[5:])]
        out += [int(fallback)] + expected_state(taps, scaling, f, gain)
        if index == 0:
            out += [pack(z, 16) for z in
                    estimation.matched_filter(y, taps[5:], offsets[1], scaling[1][1])]
    assert len(out) == SCENARIO_WORDS
    return out


def expected_state(taps, scaling, f, gain):
    words = [complex_word(t) for t in taps]
    words += [pack(ss, 16) for u in range(2) for ss in scaling[u][2]]
    words += [pack(estimation.soft_shift(f, scaling[u][1], gain), 6) for u in range(2)]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[12, 8, 10, 16])
    parser.add_argument("--random", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "estimation" / "unit")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit; the bench must then fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    scenarios = [scenario(rng, "inverse") for _ in range(args.random)]
    scenarios += [scenario(rng, "random"), scenario(rng, "small")]
    for case in ("ldl_worst", "ldl_constant", "ldl_alternating", "ldl_singular"):
        scenarios.append(scenario(rng, "case", case))
    if args.corrupt:
        offset = sum(size for name, size in LAYOUT[:LAYOUT.index(("pass1", 21))])
        scenarios[0][offset + 3] ^= 1

    args.build.mkdir(parents=True, exist_ok=True)
    vectors = args.build / "vectors.hex"
    with open(vectors, "w") as out:
        out.write("%08x\n" % len(scenarios))
        for words in scenarios:
            out.writelines("%08x\n" % w for w in words)

    failed = 0
    for lanes in args.lanes:
        folder = args.build / ("lanes%d" % lanes)
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                 "--build-jobs", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-GLANES=%d" % lanes, "--top-module", "estimator_tb",
                 "--Mdir", str(folder), "-o", "estimator_tb"]
        build += ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [os.path.expandvars(cell) for cell in KIT_CELLS]
        build += [str(ROOT / source) for source in SOURCES]
        result = subprocess.run(build, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            sys.exit("build failed for %d lanes" % lanes)
        run = subprocess.run([str(folder / "estimator_tb"), "+vectors=%s" % vectors],
                             capture_output=True, text=True, cwd=ROOT)
        lines = [line for line in run.stdout.strip().splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith(("FIGURE", "ERROR")):
                print("lanes %d: %s" % (lanes, line))
        passed = run.returncode == 0 and lines and lines[-1] == "BENCH PASS"
        print("lanes %d: %s" % (lanes, "pass" if passed else "FAIL"))
        failed += not passed
    print("%d passed, %d failed" % (len(args.lanes) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
