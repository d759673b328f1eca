import argparse

import numpy as np

from . import camas_model
from . import channel
from . import float_reference

DATA = camas_model.DATA_SYMBOLS


def errors(sent, bits):
    return sum(1 for n in DATA if sent[n] != bits[n])


def run_point(rng, snr_db, ratio_db, bursts, level_db, passes):
    counts = np.zeros((2, 2), dtype=int)           # model (fixed, float) by user
    for b in range(bursts):
        pair = channel.PAIRS[b % len(channel.PAIRS)]
        d0, d1 = (int(x) for x in rng.integers(0, 4, 2))
        burst = channel.Burst(pair, (d0, d1), level_db, ratio_db, snr_db)
        samples, sent = channel.single_burst(rng, burst)
        table = channel.table_words(*pair, d0, d1)
        fixed = camas_model.process_burst(samples, table, d0, d1, passes, 0)
        fixed_bits = fixed.trace[-1]["bits"]
        float_bits = float_reference.receive(samples, pair, d0, d1, passes)
        for u in (0, 1):
            counts[0, u] += errors(sent["bits"][u], fixed_bits[u])
            counts[1, u] += errors(sent["bits"][u], float_bits[u])
    return counts / (bursts * len(DATA))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--level", type=float, default=-20.0, help="user 0 level, dB below full scale")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--snr", type=float, nargs="+", default=[10.0, 15.0, 20.0])
    parser.add_argument("--ratio", type=float, nargs="+", default=[0.0, -5.0, -10.0])
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    print("hard-decision bit error rate, %d bursts a point, %d passes, user 0 at %.0f dBFS"
          % (args.bursts, args.passes, args.level))
    print("%8s %10s %12s %12s %12s %12s" % ("SNR dB", "ratio dB", "fixed u0", "float u0", "fixed u1", "float u1"))
    for snr in args.snr:
        for ratio in args.ratio:
            rate = run_point(rng, snr, ratio, args.bursts, args.level, args.passes)
            print("%8.1f %10.1f %12.2e %12.2e %12.2e %12.2e"
                  % (snr, ratio, rate[0, 0], rate[1, 0], rate[0, 1], rate[1, 1]))


if __name__ == "__main__":
    main()
