import argparse
from math import ceil

# PIPELINE DEPTHS
ARRAY_LATENCY = 4     # issue to accumulator
RECIPROCAL = 9        # normalize, then two quotient bits a cycle
HANDSHAKE = 2         # command in, done out
OUTPUT = 61           # record close, 59 words east, last acceptance
ROWS = 144            # re-estimation rows at equal offsets


def issues(products, multipliers):
    return ceil(products / multipliers)


def estimate_cycles(multipliers):
    taps = 12 + 110 + ARRAY_LATENCY + 1
    autocorrelation = 10 * issues(10, multipliers) + ARRAY_LATENCY + 3
    noise = 22 * (2 * issues(10, multipliers) + 1) + ARRAY_LATENCY + 1
    return taps + autocorrelation + noise + HANDSHAKE


def forward_cycles(multipliers):
    lead = 5 + ARRAY_LATENCY + 1
    return lead + 148 * issues(10, multipliers) + 2


def detect_cycles(multipliers, cancel=False):
    traceback = 1 + 148 + 4 + 1
    if cancel:
        # cancel starts with the traceback and writes 160 residual words
        traceback = max(traceback, 1 + 160 + 3)
    return forward_cycles(multipliers) + traceback + HANDSHAKE


def pair_cycles(multipliers):
    return detect_cycles(multipliers, cancel=True) + detect_cycles(multipliers)


def reestimate_cycles(multipliers):
    equations = ROWS + 5
    factor = 10 * (2 * ARRAY_LATENCY + RECIPROCAL)
    substitute = 10 * (ARRAY_LATENCY + 3)
    autocorrelation = 10 * issues(10, multipliers) + ARRAY_LATENCY + 3
    return equations + factor + substitute + autocorrelation + HANDSHAKE


def burst_cycles(multipliers, passes=2):
    return (estimate_cycles(multipliers) + (passes + 1) * pair_cycles(multipliers)
            + passes * reestimate_cycles(multipliers) + OUTPUT)


def slot_cycles(multipliers, passes=2, carriers=8):
    # the next burst starts when the previous one closes its record
    return carriers * (burst_cycles(multipliers, passes) - OUTPUT) + OUTPUT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", type=int, default=2)
    args = parser.parse_args()
    sizes = (8, 12, 16)
    rows = [
        ("estimate, scaling and noise", estimate_cycles),
        ("stronger user with cancel", lambda m: detect_cycles(m, cancel=True)),
        ("weaker user", detect_cycles),
        ("one re-estimation", reestimate_cycles),
        ("burst", lambda m: burst_cycles(m, args.passes)),
        ("eight carriers of a slot", lambda m: slot_cycles(m, args.passes)),
    ]
    print("cycle estimates from the schedule model, %d re-estimation passes" % args.passes)
    print("%-30s %8s %8s %8s" % ("phase", *("M=%d" % m for m in sizes)))
    for name, count in rows:
        print("%-30s %8d %8d %8d" % (name, *(count(m) for m in sizes)))


if __name__ == "__main__":
    main()
