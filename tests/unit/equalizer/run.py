#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import equalizer  # noqa: E402

BENCH = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "equalizer" / "unit"))
SOURCES = [
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/acs_unit.sv",
    "rtl/traceback.sv",
    "rtl/soft_values.sv",
    "rtl/survivor_store.sv",
    "rtl/trellis.sv",
    "rtl/decision_store.sv",
    "rtl/cancel.sv",
    "rtl/residual_store.sv",
    "tests/unit/equalizer/tb_equalizer.sv",
]
BENCH_MACROS = ["tests/unit/equalizer/macro_models.sv"]
KIT_MACROS = [
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
]
KIT_CELLS = [
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
]
HEADER = 12
CASE_WORDS = HEADER + 4 + 148 + 5 + 160 + 148 + 116 + 160
THREADS = 2
BATCH = 200                                 # cases the bench holds at once


def pack(value, bits):
    return value & ((1 << bits) - 1)


def complex_word(pair):
    return (pack(pair[0], 16) << 16) | pack(pair[1], 16)


def msb(value):
    return value.bit_length() - 1 if value > 0 else 0


# CASES
def base_case(rng):
    return {
        "user": rng.randrange(2),
        "emit": 1,
        "shift": rng.randint(-15, 31),
        "gap": rng.randrange(3),
        "cancel": rng.randrange(2),
        "offset": rng.randrange(4),
        "base": rng.randrange(256),
        "restart": 0,
    }


def random_case(rng):
    case = base_case(rng)
    case["emit"] = int(rng.random() < 0.8)
    case["restart"] = int(rng.random() < 0.1)
    case["ss"] = [rng.randint(-32768, 32767) >> rng.randrange(16) for _ in range(4)]
    case["zs"] = [rng.randint(-32768, 32767) >> rng.randrange(8) for _ in range(148)]
    case["taps"] = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(5)]
    case["y"] = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(160)]
    return case


def channel_case(rng, last_bit, user, level=3000, noise=0.0):
    """A burst through a five-tap channel, as the estimator would present it."""
    case = base_case(rng)
    case["user"] = user
    bits = [0] * 148
    for n in range(3, 145):
        bits[n] = rng.randrange(2)
    bits[144] = last_bit
    taps = [(int(level * rng.uniform(-1, 1)), int(level * rng.uniform(-1, 1))) for _ in range(5)]
    taps[0] = (level, level // 2)
    d = case["offset"]
    y = []
    for n in range(160):
        re = sum(taps[k][0] * equalizer.symbol(bits, n - d - k) for k in range(5))
        im = sum(taps[k][1] * equalizer.symbol(bits, n - d - k) for k in range(5))
        re += int(rng.gauss(0, noise))
        im += int(rng.gauss(0, noise))
        y.append((equalizer.saturate(re, 16), equalizer.saturate(im, 16)))
    s = [sum(taps[j][0] * taps[j + k][0] + taps[j][1] * taps[j + k][1] for j in range(5 - k)) for k in range(5)]
    sigma = msb(s[0]) - 11
    case["ss"] = [equalizer.saturate(equalizer.round_shift(s[k], sigma), 16) for k in range(1, 5)]
    zs = []
    for n in range(148):
        z = sum(taps[k][0] * y[n + d + k][0] + taps[k][1] * y[n + d + k][1] for k in range(5))
        zs.append(equalizer.saturate(equalizer.round_shift(z, sigma), 16))
    case["zs"] = zs
    case["taps"] = taps
    case["y"] = y
    case["sent"] = bits
    case["shift"] = 4
    return case


def mixed_case(rng):
    if rng.random() < 0.2:
        case = channel_case(rng, rng.randrange(2), rng.randrange(2), level=rng.randint(100, 12000),
                            noise=rng.choice((0.0, 300.0, 3000.0)))
        case["shift"] = rng.randint(-15, 31)
        case["gap"] = rng.randrange(3)
        return case
    return random_case(rng)


def hand_cases(rng):
    cases = []

    # Last data bit set and clear for each user, clean channel (review finding R5)
    for user in (0, 1):
        for last_bit in (1, 0):
            case = channel_case(rng, last_bit, user, noise=30.0)
            case["clean"] = True
            cases.append(case)

    # Largest inputs, so the metrics wrap many times
    for z, ss in ((32767, -32768), (-32768, 32767), (32767, 32767)):
        case = base_case(rng)
        case.update(zs=[z] * 148, ss=[ss] * 4, shift=-15)
        case["taps"] = [(32767, -32768)] * 5
        case["y"] = [(-32768, 32767)] * 160
        cases.append(case)

    # Alternating extremes
    case = base_case(rng)
    case.update(zs=[32767 if n % 3 else -32768 for n in range(148)], ss=[-32768, 32767, -32768, 32767], shift=31)
    case["taps"] = [(-32768, 32767)] * 5
    case["y"] = [(32767, -32768)] * 160
    cases.append(case)

    # Extreme values at random, the inputs most likely to favour a penalised start state
    for _ in range(4):
        case = random_case(rng)
        case["ss"] = [rng.choice((-32768, 32767)) for _ in range(4)]
        case["zs"] = [rng.choice((-32768, 32767, 0, rng.randint(-32768, 32767))) for _ in range(148)]
        cases.append(case)

    # All zero: every comparison is a tie
    case = base_case(rng)
    case.update(zs=[0] * 148, ss=[0] * 4, shift=0, taps=[(0, 0)] * 5, y=[(0, 0)] * 160)
    cases.append(case)

    # Soft shifts at the edges of their range
    for shift in (-15, -8, -7, -1, 0, 1, 2, 19, 20, 21, 31):
        case = random_case(rng)
        case.update(shift=shift, emit=1)
        cases.append(case)

    # No soft values, every gap mode, both cancel starts, restart, base wrap
    for gap in range(3):
        for cancel in range(2):
            case = random_case(rng)
            case.update(gap=gap, cancel=cancel, emit=gap & 1, restart=cancel, base=250 + gap, offset=3)
            cases.append(case)
    return cases


def expected(case):
    bits, soft = equalizer.detect(case["zs"], case["ss"], case["shift"])
    residual = equalizer.cancel(case["y"], case["taps"], case["offset"], bits)
    return bits, soft, residual


def case_words(case):
    bits, soft, residual = expected(case)
    words = [case["user"], case["emit"], pack(case["shift"], 6), case["gap"], case["cancel"],
             case["offset"], case["base"], case["restart"]]
    words += [0] * (HEADER - len(words))
    words += [pack(value, 16) for value in case["ss"]]
    words += [pack(value, 16) for value in case["zs"]]
    words += [complex_word(tap) for tap in case["taps"]]
    words += [complex_word(sample) for sample in case["y"]]
    words += bits
    words += [pack(value, 8) for value in soft]
    words += [complex_word(sample) for sample in residual]
    assert len(words) == CASE_WORDS
    return words


def check_clean(case):
    """A clean channel must be detected without error and cancelled to the noise."""
    bits, _, residual = expected(case)
    errors = sum(1 for a, b in zip(bits, case["sent"]) if a != b)
    largest = max(max(abs(re), abs(im)) for re, im in residual)
    return errors, largest


# BUILD AND RUN
def build(kit_models):
    if "PDK_ROOT" not in os.environ:
        print("PDK_ROOT is not set")
        return False
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "-Wno-MULTIDRIVEN", "--top-module", "tb_equalizer", "-Mdir", str(BUILD / "obj"),
               "-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += [os.path.expandvars(source) for source in KIT_CELLS]
    command += [str(ROOT / source) for source in SOURCES]
    if kit_models:
        command += [os.path.expandvars(source) for source in KIT_MACROS]
    else:
        command += [str(ROOT / source) for source in BENCH_MACROS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return False
    return True


def run(name, cases, seed, corrupt):
    words = []
    for case in cases:
        words += case_words(case)
    if corrupt:
        # Flip the expected soft value at position 57 of the first case
        words[HEADER + 4 + 148 + 5 + 160 + 148 + 57] ^= 1
    path = BUILD / f"{name}.hex"
    path.write_text("".join(f"{word:08x}\n" for word in words))
    command = [str(BUILD / "obj" / "Vtb_equalizer"), f"+vectors={path}", f"+cases={len(cases)}",
               f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    log = BUILD / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    # The kit's models print a warning on a write and read of one word
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "WARNING" not in result.stdout
    print(f"{name}: {len(cases)} cases, {lines[-2] if len(lines) > 1 else 'no output'}, "
          f"{'pass' if passed else 'FAIL'} (log {log.relative_to(ROOT)})")
    if not passed:
        print("\n".join(line for line in lines if line.startswith("case") and "decision" not in line)[:3000])
    return passed


def main():
    parser = argparse.ArgumentParser(description="Equalizer unit bench on vectors from model/equalizer.py")
    parser.add_argument("--random", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-models", action="store_true", help="use the kit's SRAM models in place of the bench's")
    parser.add_argument("--corrupt", action="store_true", help="expect a failure: corrupts one expected value")
    options = parser.parse_args()

    rng = random.Random(options.seed)
    hand = hand_cases(rng)
    results = []
    for case in hand:
        if case.get("clean"):
            errors, largest = check_clean(case)
            print(f"clean channel, user {case['user']}, last bit {case['sent'][144]}: "
                  f"{errors} bit errors, largest residual {largest}")
            results.append(errors == 0 and largest < 200)

    if not build(options.kit_models):
        print("build failed")
        return 1
    results.append(run("hand", hand, options.seed, options.corrupt))
    for first in range(0, options.random, BATCH):
        batch = [mixed_case(rng) for _ in range(min(BATCH, options.random - first))]
        results.append(run(f"random{first // BATCH}", batch, options.seed, False))
    print("passed" if all(results) else "FAILED")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
