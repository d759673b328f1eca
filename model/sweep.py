import argparse
import sys

import numpy as np

from . import camas_model
from . import channel

LEVELS = (-12.0, -27.0, -42.0, -57.0, -72.0)
RATIOS = (-10.0, -5.0, 0.0, 5.0, 10.0)

# SOFT VALUE LIMITS
LIMITS = {"saturated": 0.10, "low": 2.0, "high": 80.0, "spread": 2.0}


def soft_figures(values):
    magnitude = np.abs(np.asarray(values))
    return float(np.mean(magnitude == 127)), float(np.mean(magnitude))


def run(seed, bursts, snr_db, gain, levels, ratios):
    """Soft value figures with the stronger user at each level and snr_db.

    Every level of a ratio reuses the same bits, channels, offsets and noise,
    so the figures differ only through the input level.
    """
    figures = {}
    for r, ratio in enumerate(ratios):
        shift = max(0.0, ratio)
        for level in levels:
            soft = [[], []]
            for b in range(bursts):
                rng = np.random.default_rng([seed, r, b])
                pair = channel.PAIRS[b % len(channel.PAIRS)]
                d0, d1 = (int(x) for x in rng.integers(0, 4, 2))
                burst = channel.Burst(pair, (d0, d1), level - shift, ratio, snr_db - shift)
                samples, _ = channel.single_burst(rng, burst)
                result = camas_model.process_burst(samples, channel.table_words(*pair, d0, d1), d0, d1, 2, gain)
                for u in (0, 1):
                    soft[u].extend(result.soft[u * 116:u * 116 + 116])
            figures[level, ratio] = [soft_figures(soft[u]) for u in (0, 1)]
    return figures


def violations(figures, levels, ratios):
    """Limits on figures keyed by (level, ratio), each a pair of users' (saturated, mean)."""
    found = []
    for (level, ratio), users in figures.items():
        for u, (saturated, magnitude) in enumerate(users):
            if saturated > LIMITS["saturated"]:
                found.append("level %.0f ratio %.0f user %d: saturated %.2f" % (level, ratio, u, saturated))
            if not LIMITS["low"] <= magnitude <= LIMITS["high"]:
                found.append("level %.0f ratio %.0f user %d: mean magnitude %.1f" % (level, ratio, u, magnitude))
    for ratio in ratios:
        for u in (0, 1):
            means = [figures[level, ratio][u][1] for level in levels]
            if max(means) > LIMITS["spread"] * min(means):
                found.append("ratio %.0f user %d: mean magnitude spreads from %.1f to %.1f over the levels"
                             % (ratio, u, min(means), max(means)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, default=10.0)
    parser.add_argument("--gain", type=int, default=0)
    args = parser.parse_args()

    figures = run(args.seed, args.bursts, args.snr, args.gain, LEVELS, RATIOS)
    print("soft values, %d bursts a point, SNR %.1f dB, gain %d" % (args.bursts, args.snr, args.gain))
    print("%10s %9s %12s %10s %12s %10s" % ("level dBFS", "ratio dB", "saturated u0", "mean u0", "saturated u1", "mean u1"))
    for (level, ratio), users in figures.items():
        print("%10.0f %9.0f %12.3f %10.1f %12.3f %10.1f"
              % (level, ratio, users[0][0], users[0][1], users[1][0], users[1][1]))
    found = violations(figures, LEVELS, RATIOS)
    for line in found:
        print("LIMIT", line)
    print("sweep %s" % ("failed" if found else "passed"))
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
