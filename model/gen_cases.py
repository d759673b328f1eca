import argparse
import os

import numpy as np

from . import camas_model
from . import channel
from . import sweep

COMMAND = "python3 -m model.gen_cases"
CTRL = 0x004
TABLE_EN = 0x008
CARRIER_CFG = 0x040
COMPLETION_PERIODS = 4       # samples of the next slot that complete the last window
LEVELS = (-12.0, -42.0, -72.0)
LEVEL_RATIOS = (-6.0, 6.0)


class Case:
    def __init__(self, name, description, tables, carriers, passes=2, gain=0, check=None, common=False):
        self.name = name
        self.description = description
        self.tables = tables          # up to four (tsc pair, (d0, d1))
        self.carriers = carriers      # carrier -> (table, bursts, one a slot)
        self.passes = passes
        self.gain = gain
        self.check = check
        self.common = common          # every carrier draws the same bits, channels and noise


# CASES

def workload(rng):
    tables = [((0, 3), (0, 0)), ((1, 2), (0, 2)), ((1, 3), (3, 1)), ((0, 7), (1, 3))]
    carriers = {}
    for c in range(8):
        table = c % 4
        bursts = []
        for _ in range(2):
            ratio = float(rng.uniform(0, 10)) * (1 if rng.integers(2) else -1)
            bursts.append(channel.Burst(tables[table][0], tables[table][1], float(rng.uniform(-35, -15)),
                                        ratio, float(rng.uniform(12, 25))))
        carriers[c] = (table, bursts)
    return Case("workload", "Eight carriers over two slots, four tables with mixed offsets, power ratios "
                "within plus or minus 10 dB, levels from -35 to -15 dBFS and SNR from 12 to 25 dB.",
                tables, carriers)


def levels(rng):
    tables = [((0, 3), (0, 1))]
    carriers = {}
    for c, level in enumerate(LEVELS):
        bursts = []
        for ratio in LEVEL_RATIOS:
            shift = max(0.0, ratio)
            bursts.append(channel.Burst(tables[0][0], tables[0][1], level - shift, ratio, 10.0 - shift))
        carriers[c] = (0, bursts)
    return Case("levels", "Three carriers with the stronger user at -12, -42 and -72 dBFS (60 dB apart) "
                "and the same bits, channels and noise, power ratios of -6 and +6 dB, SNR 10 dB "
                "against the stronger user.", tables, carriers, check=check_levels, common=True)


def payload(rng):
    constant = [0] * 116
    alternating = [i % 2 for i in range(116)]
    tables = [((1, 2), (0, 0)), ((0, 7), (2, 1))]
    cases = [(0, (constant, None)), (0, (alternating, None)), (1, (None, [1] * 116)), (1, (None, alternating))]
    carriers = {}
    for c, (table, payloads) in enumerate(cases):
        bursts = [channel.Burst(tables[table][0], tables[table][1], -20.0, ratio, 20.0, payloads)
                  for ratio in (-5.0, 5.0)]
        carriers[c] = (table, bursts)
    return Case("payload", "Constant and alternating payload on one user, for the re-estimation solve: "
                "carrier 0 user 0 all zeros, carrier 1 user 0 alternating, carrier 2 user 1 all ones, "
                "carrier 3 user 1 alternating. SNR 20 dB, power ratios of -5 and +5 dB.",
                tables, carriers, gain=1)


def lastbit(rng):
    tables = [((0, 3), (0, 0)), ((1, 3), (2, 0))]
    carriers = {}
    for c in range(4):
        table = c % 2
        bursts = []
        for ratio in (-8.0, 8.0):
            payloads = tuple(list(rng.integers(0, 2, 115)) + [1] for _ in range(2))
            bursts.append(channel.Burst(tables[table][0], tables[table][1], -20.0, ratio, 30.0, payloads))
        carriers[c] = (table, bursts)
    return Case("lastbit", "High SNR (30 dB) with the last data bit (symbol 144) set for both users, "
                "power ratios of -8 and +8 dB, no re-estimation. Every decision of the model is right.",
                tables, carriers, passes=0, gain=3, check=check_no_errors)


def offsets(rng):
    tables = [((0, 3), (1, 1)), ((1, 2), (0, 1)), ((1, 3), (2, 0)), ((0, 7), (0, 3))]
    carriers = {}
    for c in range(4):
        bursts = [channel.Burst(tables[c][0], tables[c][1], -20.0, ratio, 20.0) for ratio in (-6.0, 6.0)]
        carriers[c] = (c, bursts)
    return Case("offsets", "Relative arrival offsets 0, 1, 2 and 3 symbols on four tables, SNR 20 dB, "
                "power ratios of -6 and +6 dB, one re-estimation pass.", tables, carriers, passes=1, gain=2)


def fallback(rng):
    tables = [((0, 0), (1, 1)), ((3, 3), (2, 2))]
    carriers = {}
    for c in range(2):
        bursts = []
        for ratio in (-3.0, 3.0):
            payload = list(rng.integers(0, 2, 116))
            bursts.append(channel.Burst(tables[c][0], tables[c][1], -20.0, ratio, 30.0, (payload, payload)))
        carriers[c] = (c, bursts)
    return Case("fallback", "Both users send the same training sequence and payload at the same offset, "
                "so the decisions of the two users are equal, the normal equations are singular and "
                "every re-estimation pass keeps the taps of the estimate (header bit 23, IRQ_STATUS bit 16). "
                "SNR 30 dB, power ratios of -3 and +3 dB, two passes, gain 1.",
                tables, carriers, gain=1, check=check_fallback)


CASES = {"workload": workload, "levels": levels, "payload": payload, "lastbit": lastbit, "offsets": offsets,
         "fallback": fallback}


# CHECKS

def check_no_errors(rows):
    for row in rows:
        if row["errors"] != [0, 0]:
            raise SystemExit("carrier %d window %d: %s decision errors" % (row["carrier"], row["window"], row["errors"]))


def check_fallback(rows):
    for row in rows:
        first, *passes = row["trace"]
        where = "carrier %d window %d" % (row["carrier"], row["window"])
        if not row["fallback"] or not row["header"] >> 23 & 1:
            raise SystemExit("%s: no fallback" % where)
        for step in passes:
            if not step["fallback"] or step["taps"] != first["taps"]:
                raise SystemExit("%s: a pass changed the taps" % where)
            if step["bits"] != first["bits"] or step["soft"] != first["soft"]:
                raise SystemExit("%s: a pass with the kept taps gave other decisions" % where)
        if first["bits"][0] != first["bits"][1] or row["errors"] != [0, 0]:
            raise SystemExit("%s: decisions %s differ from the bits sent" % (where, row["errors"]))


def check_levels(rows):
    figures = {}
    for row in rows:
        key = (LEVELS[row["carrier"]], LEVEL_RATIOS[row["window"]])
        figures[key] = [sweep.soft_figures(row["soft"][u * 116:u * 116 + 116]) for u in (0, 1)]
    found = sweep.violations(figures, LEVELS, LEVEL_RATIOS)
    if found:
        raise SystemExit("levels: " + "; ".join(found))


# WRITING

def build(case, rng):
    streams = {}
    length = None
    seed = int(rng.integers(1 << 32))
    for c, (table, bursts) in case.carriers.items():
        if case.common:
            rng = np.random.default_rng(seed)
        starts, samples, sent = channel.carrier_stream(rng, bursts, periodic=True)
        streams[c] = (starts, samples, sent)
        length = len(samples)

    positions = list(range(length)) + list(range(COMPLETION_PERIODS))
    raw = {c: channel.raw_samples(streams[c][0], streams[c][1], positions) for c in streams}
    lines = []
    for p in range(len(positions)):
        for c in range(8):
            start, (i, q) = raw[c][p] if c in raw else (0, (0, 0))
            lines.append((start, c, i, q))

    tables = [0] * 512
    for t, (pair, (d0, d1)) in enumerate(case.tables):
        tables[t * 128:t * 128 + 128] = channel.table_words(*pair, d0, d1)

    writes = []
    for c, (table, bursts) in case.carriers.items():
        d0, d1 = case.tables[table][1]
        writes.append((CARRIER_CFG + 4 * c, table | (d0 << 2) | (d1 << 4)))
    enable = sum(1 << c for c in case.carriers)
    writes.append((CTRL, enable | (case.passes << 8) | (case.gain << 10)))
    writes.append((TABLE_EN, (1 << len(case.tables)) - 1))
    return lines, writes, tables, streams


def expected(case, lines, writes, tables, streams):
    records = []
    rows = []
    for window, result, words in camas_model.run_block(writes, tables, lines):
        if result is None:
            raise SystemExit("%s: carrier %d window %d dropped" % (case.name, window.carrier, window.sequence))
        starts, samples, sent = streams[window.carrier]
        start = starts[window.sequence]
        stored = [samples[(start + n) % len(samples)] for n in range(160)]
        if window.samples != stored:
            raise SystemExit("%s: carrier %d window %d differs after derotation" % (case.name, window.carrier, window.sequence))
        bits = result.trace[-1]["bits"]
        truth = sent[window.sequence]["bits"]
        rows.append({"carrier": window.carrier, "window": window.sequence,
                     "burst": case.carriers[window.carrier][1][window.sequence],
                     "strong": result.strong, "f": result.noise_exponent, "fallback": result.fallback,
                     "errors": [sum(bits[u][n] != truth[u][n] for n in camas_model.DATA_SYMBOLS) for u in (0, 1)],
                     "soft": result.soft, "trace": result.trace, "header": words[0] & 0xFFFFFFFF})
        records.extend(words)
    for c in case.carriers:
        count = sum(1 for row in rows if row["carrier"] == c)
        if count != len(case.carriers[c][1]):
            raise SystemExit("%s: carrier %d gave %d windows" % (case.name, c, count))
    return records, rows


def write_case(case, folder, seed, command):
    rng = np.random.default_rng(seed)
    lines, writes, tables, streams = build(case, rng)
    records, rows = expected(case, lines, writes, tables, streams)
    if case.check:
        case.check(rows)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "samples.hex"), "w") as out:
        for start, c, i, q in lines:
            out.write("%09x\n" % ((start << 35) | (c << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)))
    with open(os.path.join(folder, "config.hex"), "w") as out:
        for address, data in writes:
            out.write("%03x%08x\n" % (address, data))
    with open(os.path.join(folder, "tables.hex"), "w") as out:
        for word in tables:
            out.write("%08x\n" % word)
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        for word in records:
            out.write("%010x\n" % word)

    slots = len(next(iter(case.carriers.values()))[1])
    info = [case.description, ""]
    info.append("%d slots (%d symbol periods) with eight lines a period, then %d periods that repeat the "
                "first ones and complete the last windows. Unused carriers send zeros and are disabled."
                % (slots, len(lines) // 8 - COMPLETION_PERIODS, COMPLETION_PERIODS))
    info.append("Re-estimation passes %d, soft gain %d. Tables written before TABLE_EN, which config.hex "
                "sets last." % (case.passes, case.gain))
    info.append("")
    for t, (pair, (d0, d1)) in enumerate(case.tables):
        info.append("table %d: TSC %d and TSC %d of set 1, offsets %d and %d" % (t, pair[0], pair[1], d0, d1))
    info.append("")
    info.append("Level and SNR are those of user 0, and the ratio is user 1 to user 0. Errors count the model's")
    info.append("last-pass decisions that differ from the data bits sent.")
    info.append("")
    info.append("carrier window  level dBFS  ratio dB  SNR dB  stronger  f  fallback  model errors u0 u1")
    for row in rows:
        burst = row["burst"]
        info.append("%7d %6d %11.1f %9.1f %7.1f %9d %2d %9d %17d %2d"
                    % (row["carrier"], row["window"], burst.level_db, burst.ratio_db, burst.snr_db,
                       row["strong"], row["f"], int(row["fallback"]), row["errors"][0], row["errors"][1]))
    info.append("")
    info.append("Generated by: %s" % command)
    with open(os.path.join(folder, "info.txt"), "w") as out:
        out.write("\n".join(info) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    args = parser.parse_args()
    command = COMMAND if args.seed == 1 and args.out == "tests/cases" else \
        "%s --seed %d --out %s" % (COMMAND, args.seed, args.out)
    for index, name in enumerate(CASES):
        if args.case and name not in args.case:
            continue
        case = CASES[name](np.random.default_rng(args.seed * 100 + index))
        rows = write_case(case, os.path.join(args.out, name), args.seed * 100 + index + 50, command)
        print("%-10s %3d records" % (name, len(rows)))


if __name__ == "__main__":
    main()
