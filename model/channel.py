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


def amplitudes(level_db, ratio_db):
    """User 0 at level_db to full scale, user 1 at ratio_db to user 0."""
    first = FULL_SCALE * 10 ** (level_db / 20)
    return first, first * 10 ** (ratio_db / 20)


class Burst:
    """What one burst of a carrier sends. snr_db sets the noise against user 0 at unit channel gain."""

    def __init__(self, tsc_pair, offsets, level_db, ratio_db, snr_db, payloads=(None, None)):
        self.tsc_pair = tsc_pair
        self.offsets = offsets
        self.level_db = level_db
        self.ratio_db = ratio_db
        self.snr_db = snr_db
        self.payloads = payloads


def slot_starts(slots):
    starts = [0]
    for b in range(1, slots + 1):
        starts.append(starts[-1] + SLOT_LENGTHS[(b - 1) % 4])
    return starts


def carrier_stream(rng, bursts, periodic=False):
    """Derotated samples of one carrier, one burst a slot, and what was sent.

    A periodic stream holds whole slots and wraps, so the last window ends on
    the first samples again. Otherwise the stream ends with the last window.
    """
    starts = slot_starts(len(bursts))
    length = starts[-1] if periodic else starts[-2] + 160
    signal = np.zeros(length, dtype=complex)
    noise_rms = np.zeros(length)
    sent = []
    for b, burst in enumerate(bursts):
        start = starts[b]
        amplitude = amplitudes(burst.level_db, burst.ratio_db)
        record = {"bits": [], "taps": []}
        for u in (0, 1):
            bits = burst_bits(rng, burst.tsc_pair[u], burst.payloads[u])
            taps = amplitude[u] * random_taps(rng)
            symbols = np.array([1 - 2 * x for x in bits], dtype=float)
            for k in range(5):
                positions = np.arange(148) + start + burst.offsets[u] + k
                keep = positions < length if not periodic else slice(None)
                signal[positions[keep] % length] += taps[k] * symbols[keep]
            record["bits"].append(bits)
            record["taps"].append(taps)
        sent.append(record)
        end = starts[b + 1] if b + 1 < len(bursts) else length
        noise_rms[start:end] = amplitude[0] * 10 ** (-burst.snr_db / 20)
    noise = (rng.normal(size=length) + 1j * rng.normal(size=length)) / np.sqrt(2)
    signal += noise_rms * noise
    return starts[:len(bursts)], quantize(signal), sent


def raw_samples(starts, samples, positions):
    """(burst_start, (I, Q)) at the given stream positions, rotated back to what the channelizer sends."""
    lines = []
    k = 0
    begins = set(starts)
    for position in positions:
        start = position in begins
        if start:
            k = 0
        lines.append((int(start), rotate(samples[position], k)))
        k += 1
    return lines


def single_burst(rng, burst):
    """One window of derotated samples and what was sent."""
    starts, samples, sent = carrier_stream(rng, [burst])
    return samples, sent[0]


def clipped(samples):
    return sum(1 for re, im in samples if abs(re) == FULL_SCALE or abs(im) == FULL_SCALE)
