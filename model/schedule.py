import argparse
from math import ceil

# PIPELINE DEPTHS
MAC_LATENCY = 4       # operand register, two multiplier stages, accumulator
FILTER_LATENCY = 5    # sample read, two multiplier stages, adder tree, scaling
TRELLIS_LATENCY = 3   # branch metric, add-compare-select, survivor write
RECIPROCAL = 10       # one pivot reciprocal on the array
HANDSHAKE = 2         # command in, done out
OUTPUT = 61           # record close, 59 words east, last acceptance


def estimate_cycles(multipliers):
    preload = 22 + 1
    products = max(110, ceil(440 / multipliers)) + MAC_LATENCY + 1
    autocorrelation = ceil(60 / multipliers) + MAC_LATENCY + 3
    noise = ceil(44 / multipliers) + MAC_LATENCY + 1
    return preload + products + autocorrelation + noise + HANDSHAKE


def detect_cycles(multipliers):
    forward = 4 + 148 * ceil(10 / multipliers) + FILTER_LATENCY + TRELLIS_LATENCY
    traceback = 2 + 148 + 4 + 2
    return forward + traceback + HANDSHAKE


def pair_cycles(multipliers):
    # cancel ends up to d_s = 3 cycles after the soft tail of the stronger user
    return 2 * detect_cycles(multipliers) + 3


def reestimate_cycles(multipliers):
    accumulate = 1 + 144 + 2
    factor = 0
    for j in range(10):
        factor += 2 * (ceil(j / multipliers) + MAC_LATENCY) + RECIPROCAL
        factor += ceil((9 - j) * (j + 1) / multipliers) + MAC_LATENCY
    solve = 0
    for i in range(10):
        solve += 2 * (ceil(2 * i / multipliers) + MAC_LATENCY)
    solve += ceil(20 / multipliers) + 2
    scaling = ceil(60 / multipliers) + MAC_LATENCY + 3
    return accumulate + factor + solve + scaling + HANDSHAKE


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
        ("one user detected", detect_cycles),
        ("both users detected, with cancel", pair_cycles),
        ("one re-estimation", reestimate_cycles),
        ("burst", lambda m: burst_cycles(m, args.passes)),
        ("eight carriers of a slot", lambda m: slot_cycles(m, args.passes)),
    ]
    print("cycle estimates from the schedule model, %d re-estimation passes" % args.passes)
    print("%-34s %8s %8s %8s" % ("phase", *("M=%d" % m for m in sizes)))
    for name, count in rows:
        print("%-34s %8d %8d %8d" % (name, *(count(m) for m in sizes)))


if __name__ == "__main__":
    main()
