import argparse
from math import ceil, floor

# PIPELINE DEPTHS
READ_LATENCY = 3      # request flop, macro edge, store output register
ARRAY_LATENCY = 5     # issue to accumulator
RECIPROCAL = 5        # one cycle to normalize, four of quotient digits
COEF_LEAD = 22        # coefficient reads wait for the 22 window samples
TRACEBACK_LEAD = 7    # last forward symbol to first decision
CANCEL = 165          # cancel start to done, 160 residual words
HANDSHAKE = 2         # command in, done out

# SEQUENCER AND PORTS
WINDOW_TO_COMMAND = 11    # last sample on the port to the estimate command
CLOSE_TO_COMMAND = 3      # record close to the next burst's estimate command
CLOSE_TO_HEADER = 7
CLOSE_TO_LAST_WORD = 65

# SLOT
CORE_PERIOD_NS = 12.0
RX_PERIOD_NS = 1000 / 52   # 52 MHz
LINE_RX_CYCLES = 24       # one sample line of the channelizer
CARRIERS = 8
TOO_LATE = 84             # samples since the window completed

# MEASURED
# Unit benches at commit 6d920a5 (tests/unit/estimation/run.py, tests/unit/equalizer/run.py),
# longest over their scenarios, so at equal offsets.
UNIT = {
    8: {"estimate": 294, "filter": 316, "reestimate": 535, "taps": 142, "autocorrelation": 27,
        "noise": 123, "equations": 153, "factorisation": 219, "u": 20, "back substitution": 105,
        "det_done": 450, "cancel_done": 467},
    10: {"estimate": 240, "filter": 164, "reestimate": 489, "taps": 142, "autocorrelation": 17,
         "noise": 79, "equations": 153, "factorisation": 205, "u": 20, "back substitution": 83},
    12: {"estimate": 240, "filter": 164, "reestimate": 489, "taps": 142, "autocorrelation": 17,
         "noise": 79, "equations": 153, "factorisation": 205, "u": 20, "back substitution": 83,
         "det_done": 303, "cancel_done": 320},
    16: {"estimate": 240, "filter": 164, "reestimate": 489, "taps": 142, "autocorrelation": 17,
         "noise": 79, "equations": 153, "factorisation": 205, "u": 20, "back substitution": 83},
}
# Top-level bench, workload run, commit 6d920a5 with MULTIPLIERS changed in the package.
# At 8 the run stops at the first drop (carrier 6 too late), so it gives no slot figure.
WORKLOAD = {8: (4323, None), 10: (3265, 25291), 12: (3265, 25291), 16: (3265, 25291)}
WORKLOAD_SPREADS = (0, 2, 2, 2, 0, 2, 2, 2)    # |d0 - d1| of carriers 0 to 7


def issues(terms, multipliers):
    return ceil(terms / multipliers)


# ESTIMATOR

def taps_cycles(multipliers):
    return COEF_LEAD + 110 + READ_LATENCY + ARRAY_LATENCY + 2


def autocorrelation_cycles(multipliers):
    return 10 * issues(10, multipliers) + ARRAY_LATENCY + 2


def noise_cycles(multipliers, spread=0):
    # the square of the last error waits for that error to leave the array
    samples = 22 - spread
    return samples * (2 * issues(10, multipliers) + 1) + 2 * ARRAY_LATENCY + 3


def estimate_cycles(multipliers, spread=0):
    return (HANDSHAKE + taps_cycles(multipliers) + autocorrelation_cycles(multipliers)
            + noise_cycles(multipliers, spread))


def first_output(multipliers):
    return 5 * issues(10, multipliers) + READ_LATENCY + ARRAY_LATENCY + 3


def filter_cycles(multipliers):
    return first_output(multipliers) + 147 * issues(10, multipliers) + 1


# RE-ESTIMATION

def equations_cycles(spread=0):
    rows = 144 - spread
    return rows + 4 + 5


def factorisation_cycles(multipliers):
    row_chunks = 2 if multipliers <= 9 else 1
    total = 0
    for column in range(10):
        wide = 2 if column > multipliers else 1
        issue = (10 - column) * wide
        pivot = max(issue + ARRAY_LATENCY + 2, wide + ARRAY_LATENCY + RECIPROCAL + 2)
        if column < 9:
            total += pivot + row_chunks + ARRAY_LATENCY
        else:
            total += pivot + 4 * wide + ARRAY_LATENCY + 2
    return total


def u_cycles(multipliers):
    return 10 * 2


def back_substitution_cycles(multipliers):
    row_chunks = 2 if multipliers <= 9 else 1
    chain = 2 * row_chunks + ARRAY_LATENCY + 1
    return (ARRAY_LATENCY + 2) + 9 * chain + 4 * row_chunks


def reestimate_cycles(multipliers, spread=0):
    drain = ARRAY_LATENCY + 2
    return (HANDSHAKE + 2 + equations_cycles(spread) + factorisation_cycles(multipliers)
            + u_cycles(multipliers) + back_substitution_cycles(multipliers) + drain
            + autocorrelation_cycles(multipliers))


# DETECTION, FROM det_start

def first_decision(multipliers):
    last = first_output(multipliers) + 147 * issues(10, multipliers)
    return last + TRACEBACK_LEAD


def det_done_cycles(multipliers):
    return first_decision(multipliers) + 148


def cancel_done_cycles(multipliers):
    # the sequencer starts cancel one cycle after the first traceback output
    return first_decision(multipliers) + 1 + CANCEL


def strong_phase(multipliers):
    return max(filter_cycles(multipliers), det_done_cycles(multipliers), cancel_done_cycles(multipliers)) + 1


def weak_phase(multipliers):
    return max(filter_cycles(multipliers), det_done_cycles(multipliers)) + 1


# BURST AND SLOT

def active_cycles(multipliers, passes=2, spread=0):
    """Estimate command to record close; each phase is issued at the edge after the last one ends."""
    pair = strong_phase(multipliers) + weak_phase(multipliers)
    return (estimate_cycles(multipliers, spread) + 1 + (passes + 1) * pair
            + passes * (reestimate_cycles(multipliers, spread) + 1))


def burst_cycles(multipliers, passes=2, spread=0):
    """As the workload bench counts: from the later of window completion and the previous header."""
    active = active_cycles(multipliers, passes, spread)
    alone = WINDOW_TO_COMMAND + active + CLOSE_TO_LAST_WORD
    queued = CLOSE_TO_COMMAND + active + CLOSE_TO_LAST_WORD - CLOSE_TO_HEADER
    return max(alone, queued)


def symbol_cycles(line_rx_cycles=LINE_RX_CYCLES):
    return CARRIERS * line_rx_cycles * RX_PERIOD_NS / CORE_PERIOD_NS


def slot_run(multipliers, passes=2, spreads=WORKLOAD_SPREADS, line_rx_cycles=LINE_RX_CYCLES):
    """Windows of one slot complete one line apart and queue behind each other.

    Returns the slot figure (last window completed to last word east) and the carriers dropped as
    too late, with the samples each had seen at its admission check.
    """
    line = line_rx_cycles * RX_PERIOD_NS / CORE_PERIOD_NS
    period = symbol_cycles(line_rx_cycles)
    done = [c * line for c in range(CARRIERS)]
    command = WINDOW_TO_COMMAND
    last_word = None
    late = []
    for c in range(CARRIERS):
        command = max(command, done[c] + WINDOW_TO_COMMAND)
        waited = floor((command - 1 - done[c]) / period)
        if waited >= TOO_LATE:
            late.append((c, waited))
            command += 2
            continue
        close = command + active_cycles(multipliers, passes, spreads[c])
        last_word = close + CLOSE_TO_LAST_WORD
        command = close + CLOSE_TO_COMMAND
    return last_word - done[-1], late


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--line", type=int, default=LINE_RX_CYCLES, help="clk_rx cycles a sample line")
    args = parser.parse_args()
    sizes = (8, 10, 12, 16)

    def cell(model, measured):
        if measured is None:
            return "%12d" % model
        return "%6d %5d" % (model, measured)

    rows = [
        ("estimate (taps only)", taps_cycles, "taps"),
        ("autocorrelation", autocorrelation_cycles, "autocorrelation"),
        ("noise", noise_cycles, "noise"),
        ("operation 0 in all", estimate_cycles, "estimate"),
        ("matched filter", filter_cycles, "filter"),
        ("normal equations", lambda m: equations_cycles(), "equations"),
        ("factorisation", factorisation_cycles, "factorisation"),
        ("u", u_cycles, "u"),
        ("back substitution", back_substitution_cycles, "back substitution"),
        ("operation 2 in all", reestimate_cycles, "reestimate"),
        ("det_done, unit stream", lambda m: det_done_cycles(m) - first_output(m) + 1, "det_done"),
        ("cancel done, unit stream", lambda m: cancel_done_cycles(m) - first_output(m), "cancel_done"),
        ("stronger user with cancel", strong_phase, None),
        ("weaker user", weak_phase, None),
    ]
    print("schedule model at equal offsets, model and measured cycles, %d re-estimation passes" % args.passes)
    print("%-28s %s" % ("phase", " ".join("%12s" % ("M=%d" % m) for m in sizes)))
    for name, count, key in rows:
        print("%-28s %s" % (name, " ".join(cell(count(m), UNIT[m].get(key) if key else None) for m in sizes)))

    print()
    print("top level, workload spreads %s, a line every %d clk_rx cycles" % (list(WORKLOAD_SPREADS), args.line))
    for m in sizes:
        slot, late = slot_run(m, args.passes, line_rx_cycles=args.line)
        burst = burst_cycles(m, args.passes)
        bench_burst, bench_slot = WORKLOAD[m] if args.passes == 2 else (None, None)
        text = "M=%-3d burst %5d" % (m, burst)
        text += " (bench %d)" % bench_burst if bench_burst else ""
        text += "  slot %6d" % slot
        text += " (bench %d)" % bench_slot if bench_slot else ""
        text += "  of %d" % floor(96 * symbol_cycles(args.line))
        for c, waited in late:
            text += "  carrier %d too late (%d samples)" % (c, waited)
        print(text)


if __name__ == "__main__":
    main()
