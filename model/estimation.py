try:
    from . import ldl
except ImportError:
    import ldl

TRAIN_FIRST = 61
TRAIN_LENGTH = 26
NOISE_LIMIT = (1 << 40) - 1

rsr = ldl.rsr
sat = ldl.sat
msb = ldl.msb


def coefficient(table_words, row, column):
    word = table_words[row * 11 + column // 2]
    value = (word >> (16 * (column % 2))) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def first_sample(d0, d1):
    return 65 + max(d0, d1)


def training_symbols(table_words, user):
    word = table_words[120 + user]
    return {TRAIN_FIRST + i: 1 - 2 * ((word >> i) & 1) for i in range(TRAIN_LENGTH)}


# ESTIMATE

def estimate(table_words, y, d0, d1):
    n0 = first_sample(d0, d1)
    taps = []
    for row in range(10):
        re = sum(coefficient(table_words, row, j) * y[n0 + j][0] for j in range(22))
        im = sum(coefficient(table_words, row, j) * y[n0 + j][1] for j in range(22))
        taps.append((sat(rsr(re, 15), 16), sat(rsr(im, 15), 16)))
    return taps


def autocorrelation(taps5):
    return [sum(taps5[j][0] * taps5[j + k][0] + taps5[j][1] * taps5[j + k][1]
                for j in range(5 - k)) for k in range(5)]


def user_scaling(taps5):
    s = autocorrelation(taps5)
    energy = s[0]
    sigma = msb(energy) - 11
    ss = [sat(rsr(s[k], sigma), 16) for k in range(1, 5)]
    return energy, sigma, ss


def stronger_user(taps10):
    return 1 if user_scaling(taps10[5:])[0] > user_scaling(taps10[:5])[0] else 0


# NOISE

def training_errors(table_words, y, taps10, d0, d1):
    training = [training_symbols(table_words, 0), training_symbols(table_words, 1)]
    offsets = (d0, d1)
    n0 = first_sample(d0, d1)
    errors = []
    for j in range(22):
        n = n0 + j
        if n > 86 + min(d0, d1):
            break
        re, im = y[n]
        for u in range(2):
            for k in range(5):
                symbol = training[u][n - offsets[u] - k]
                re -= taps10[u * 5 + k][0] * symbol
                im -= taps10[u * 5 + k][1] * symbol
        errors.append((re, im))
    return errors


def noise_exponent(table_words, y, taps10, d0, d1):
    total = 0
    for re, im in training_errors(table_words, y, taps10, d0, d1):
        total += re * re + im * im
    return msb(min(total, NOISE_LIMIT))


def soft_shift(f, sigma, gain):
    return max(-15, min(31, f - sigma - 5 - gain))


# MATCHED FILTER

def matched_filter(y, taps5, d, sigma):
    zs = []
    for n in range(148):
        z = sum(taps5[k][0] * y[n + d + k][0] + taps5[k][1] * y[n + d + k][1]
                for k in range(5))
        zs.append(sat(rsr(z, sigma), 16))
    return zs


# RE-ESTIMATION

def reestimate(dec0, dec1, y, d0, d1, taps10_prev):
    a, c_re, c_im, rows = ldl.normal_equations(dec0, dec1, y, d0, d1)
    h_re, h_im, fallback = ldl.solve(a, c_re, c_im, rows)
    if fallback:
        return list(taps10_prev), True
    return list(zip(h_re, h_im)), False
