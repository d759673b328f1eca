SYMBOLS = 148
WINDOW = 160
STATES = 16
METRIC_BITS = 24
METRIC_MASK = (1 << METRIC_BITS) - 1
START_PENALTY = (-(1 << 20)) & METRIC_MASK
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def symbol(bits, index):
    if 0 <= index < SYMBOLS:
        return -1 if bits[index] else 1
    return 0


def state_symbol(state, position):
    return -1 if (state >> position) & 1 else 1


def branch(zs, ss4, previous, n):
    # ISI of the four symbols held in the predecessor state
    total = zs
    for k in range(1, 5):
        if n - k >= 0:
            total -= ss4[k - 1] * state_symbol(previous, k - 1)
    return total


def forward(zs, ss4):
    metrics = [0 if state in (0, 8) else START_PENALTY for state in range(STATES)]
    words = {}
    for n in range(3, SYMBOLS):
        new_metrics = []
        decisions = 0
        for state in range(STATES):
            sign = state_symbol(state, 0)
            candidates = []
            for x in (0, 1):
                previous = (state >> 1) | (x << 3)
                increment = sign * branch(zs[n], ss4, previous, n)
                candidates.append((metrics[previous] + increment) & METRIC_MASK)
            choice = 1 if signed(candidates[1] - candidates[0], METRIC_BITS) > 0 else 0
            new_metrics.append(candidates[choice])
            decisions |= choice << state
        metrics = new_metrics
        words[n] = ((zs[n] & 0xFFFF) << 16) | decisions
    return words, metrics


def traceback(words, metrics):
    state = 8 if signed(metrics[8] - metrics[0], METRIC_BITS) > 0 else 0
    bits = [0] * SYMBOLS
    for n in range(SYMBOLS - 1, 2, -1):
        bits[n] = state & 1
        x = (words[n] >> state) & 1
        state = (state >> 1) | (x << 3)
    return bits


def soft_value(zs, ss4, bits, n, shift):
    total = zs[n]
    for k in range(1, 5):
        total -= ss4[k - 1] * (symbol(bits, n - k) + symbol(bits, n + k))
    return max(-127, min(127, round_shift(total, shift)))


def detect(zs, ss4, shift):
    words, metrics = forward(zs, ss4)
    bits = traceback(words, metrics)
    soft = [soft_value(zs, ss4, bits, n, shift) for n in DATA_SYMBOLS]
    return bits, soft


def cancel(y, taps5, d, bits):
    residual = []
    for n in range(WINDOW):
        regen_re = 0
        regen_im = 0
        for k in range(5):
            a = symbol(bits, n - d - k)
            regen_re += taps5[k][0] * a
            regen_im += taps5[k][1] * a
        residual.append((saturate(y[n][0] - regen_re, 16), saturate(y[n][1] - regen_im, 16)))
    return residual
