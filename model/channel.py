import numpy as np


# TRAINING SEQUENCES
# Normal-burst TSC set 1, 3GPP "Multiplexing and multiple access on the radio
# path", section 5.2.3. Bit 1 is symbol -1.
TSC = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)

# Pairs whose joint training matrix is well conditioned at every offset pair
PAIRS = ((0, 3), (1, 2), (1, 3), (0, 7))

SLOT_LENGTHS = (157, 156, 156, 156)
PROFILE = np.array([1.0, 0.6, 0.35, 0.2, 0.1])   # mean tap power before normalizing
FULL_SCALE = 32767


def training_bits(tsc):
    return [int(c) for c in TSC[tsc]]


def burst_bits(rng, tsc, payload=None):
    """148 bits of a normal burst; payload overrides the 116 data bits."""
    if payload is None:
        payload = list(rng.integers(0, 2, 116))
    bits = [0] * 148
    bits[3:61] = payload[:58]
    bits[61:87] = training_bits(tsc)
    bits[87:145] = payload[58:]
    return [int(b) for b in bits]


def random_taps(rng):
    taps = (rng.normal(size=5) + 1j * rng.normal(size=5)) * np.sqrt(PROFILE / 2)
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def training_matrix(tsc0, tsc1, d0, d1):
    n0 = 65 + max(d0, d1)
    rows = 22 - abs(d0 - d1)
    train = [np.array([1 - 2 * b for b in training_bits(t)]) for t in (tsc0, tsc1)]
    matrix = np.zeros((rows, 10))
    for j in range(rows):
        for u, d in enumerate((d0, d1)):
            for k in range(5):
                matrix[j, u * 5 + k] = train[u][n0 + j - d - k - 61]
    return matrix


def table_words(tsc0, tsc1, d0, d1):
    """128-word coefficient table for a TSC pair and offset pair."""
    inverse = np.linalg.pinv(training_matrix(tsc0, tsc1, d0, d1))
    coefficients = np.zeros((10, 22), dtype=np.int64)
    coefficients[:, :inverse.shape[1]] = np.rint(inverse * 32768)
    coefficients = np.clip(coefficients, -32768, 32767)
    words = [0] * 128
    for r in range(10):
        for pair in range(11):
            low = int(coefficients[r, 2 * pair]) & 0xFFFF
            high = int(coefficients[r, 2 * pair + 1]) & 0xFFFF
            words[r * 11 + pair] = (high << 16) | low
    for u, tsc in enumerate((tsc0, tsc1)):
        words[120 + u] = sum(b << i for i, b in enumerate(training_bits(tsc)))
    return words


def quantize(signal):
    # clip at 32767 so that the saturating negation in derotation stays exact
    re = np.clip(np.rint(signal.real), -FULL_SCALE, FULL_SCALE).astype(int)
    im = np.clip(np.rint(signal.imag), -FULL_SCALE, FULL_SCALE).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def rotate(sample, k):
    re, im = sample
    return ((re, im), (-im, re), (-re, -im), (im, -re))[k % 4]


class User:
    def __init__(self, tsc, offset, amplitude):
        self.tsc = tsc
        self.offset = offset
        self.amplitude = amplitude


def carrier_stream(rng, users, slots, snr_db, payloads=None, taps=None):
    """Derotated samples of one carrier over several slots, and what was sent.

    The stream starts with a burst start and ends with the last window's 160th
    sample. snr_db sets the noise against user 0 at unit channel gain.
    """
    starts = [0]
    for b in range(1, slots):
        starts.append(starts[-1] + SLOT_LENGTHS[(b - 1) % 4])
    length = starts[-1] + 160
    signal = np.zeros(length, dtype=complex)
    sent = []
    for b, start in enumerate(starts):
        burst = {"bits": [], "taps": []}
        for u, user in enumerate(users):
            payload = payloads[b][u] if payloads else None
            bits = burst_bits(rng, user.tsc, payload)
            channel = taps[b][u] if taps else random_taps(rng)
            symbols = np.array([1 - 2 * x for x in bits], dtype=float)
            for k in range(5):
                first = start + user.offset + k
                last = min(length, first + 148)
                signal[first:last] += user.amplitude * channel[k] * symbols[:last - first]
            burst["bits"].append(bits)
            burst["taps"].append(user.amplitude * channel)
        sent.append(burst)
    sigma = users[0].amplitude * 10 ** (-snr_db / 20)
    signal += sigma * (rng.normal(size=length) + 1j * rng.normal(size=length)) / np.sqrt(2)
    return starts, quantize(signal), sent


def raw_lines(starts, samples):
    """Rotate derotated samples back to what the channelizer sends."""
    lines = []
    k = 0
    for position, sample in enumerate(samples):
        start = position in starts
        if start:
            k = 0
        lines.append((int(start), rotate(sample, k)))
        k += 1
    return lines


def amplitudes(level_db, ratio_db):
    """User amplitudes for user 0 at level_db below full scale and user 1 at ratio_db to it."""
    first = FULL_SCALE * 10 ** (level_db / 20)
    return first, first * 10 ** (ratio_db / 20)


def single_burst(rng, tsc_pair, offsets, level_db, ratio_db, snr_db, payloads=None):
    amplitude = amplitudes(level_db, ratio_db)
    users = [User(tsc_pair[u], offsets[u], amplitude[u]) for u in (0, 1)]
    starts, samples, sent = carrier_stream(rng, users, 1, snr_db,
                                           [payloads] if payloads else None)
    return samples, sent[0]


def clipped(samples):
    return sum(1 for re, im in samples if abs(re) == FULL_SCALE or abs(im) == FULL_SCALE)

