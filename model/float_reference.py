import numpy as np

from . import channel

DATA = np.r_[3:61, 87:145]


def symbols(bits):
    return 1.0 - 2.0 * np.asarray(bits, dtype=float)


def delayed(a, offset, length):
    """Rows n = 0..length-1 of the five symbols a[n - offset - k], zero outside the burst."""
    padded = np.concatenate([np.zeros(offset + 4), a, np.zeros(length)])
    return np.stack([padded[4 - k:4 - k + length] for k in range(5)], axis=1)


def estimate(y, tsc_pair, d0, d1):
    matrix = channel.training_matrix(*tsc_pair, d0, d1)
    n0 = 65 + max(d0, d1)
    return np.linalg.pinv(matrix) @ y[n0:n0 + matrix.shape[0]]


def equalize(x, taps, offset):
    """Viterbi detection of one user in matched-filter form."""
    n = np.arange(148)
    z = np.real(sum(np.conj(taps[k]) * x[n + offset + k] for k in range(5)))
    s = [np.real(np.sum(np.conj(taps[:5 - k]) * taps[k:])) for k in range(5)]

    states = np.arange(16)
    bit = (states[:, None] >> np.arange(4)) & 1       # bit i of state is b_(n-i)
    state_symbols = 1.0 - 2.0 * bit
    metric = np.where((states & 7) == 0, 0.0, -np.inf)
    decisions = np.zeros((148, 16), dtype=int)
    for m in range(3, 148):
        candidates = []
        for x in (0, 1):
            oldest = (1.0 - 2.0 * x) if m >= 4 else 0.0
            isi = state_symbols[:, 1] * s[1] + state_symbols[:, 2] * s[2] + state_symbols[:, 3] * s[3] + oldest * s[4]
            previous = (states >> 1) | (x << 3)
            candidates.append(metric[previous] + state_symbols[:, 0] * (z[m] - isi))
        decisions[m] = candidates[1] > candidates[0]
        metric = np.maximum(candidates[0], candidates[1])

    state = 8 if metric[8] > metric[0] else 0
    bits = np.zeros(148, dtype=int)
    for m in range(147, 2, -1):
        bits[m] = state & 1
        state = (state >> 1) | (decisions[m, state] << 3)
    return bits


def regenerate(taps, bits, offset):
    return delayed(symbols(bits), offset, 160) @ taps


def reestimate(y, bits, d0, d1):
    first = 4 + max(d0, d1)
    last = 147 + min(d0, d1)
    rows = np.hstack([delayed(symbols(bits[0]), d0, 160), delayed(symbols(bits[1]), d1, 160)])
    rows = rows[first:last + 1]
    return np.linalg.lstsq(rows, y[first:last + 1], rcond=None)[0]


def receive(samples, tsc_pair, d0, d1, passes=2):
    """Both users' 148 decisions from one window of derotated samples."""
    y = np.array([complex(re, im) for re, im in samples])
    offsets = (d0, d1)
    taps = estimate(y, tsc_pair, d0, d1)
    energy = [np.sum(np.abs(taps[u * 5:u * 5 + 5]) ** 2) for u in (0, 1)]
    strong = 1 if energy[1] > energy[0] else 0
    weak = 1 - strong
    for done in range(passes + 1):
        if done:
            taps = reestimate(y, bits, d0, d1)
        bits = [None, None]
        strong_taps = taps[strong * 5:strong * 5 + 5]
        bits[strong] = equalize(y, strong_taps, offsets[strong])
        residual = y - regenerate(strong_taps, bits[strong], offsets[strong])
        bits[weak] = equalize(residual, taps[weak * 5:weak * 5 + 5], offsets[weak])
    return bits
