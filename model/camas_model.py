from dataclasses import dataclass, field

from . import equalizer
from . import estimation
from .fixed import sat

WINDOW = 160
REGION = 256
RECORD_WORDS = 59
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))

REASON_NO_ROOM = 1
REASON_TOO_LATE = 2
REASON_SAMPLES_LOST = 3
REASON_TABLE_DISABLED = 4


# DEROTATION

def derotate(i, q, k):
    phase = k % 4
    if phase == 0:
        return (i, q)
    if phase == 1:
        return (q, sat(-i, 16))
    if phase == 2:
        return (sat(-i, 16), sat(-q, 16))
    return (sat(-q, 16), i)


# WINDOWS

@dataclass
class Window:
    carrier: int
    sequence: int
    samples: list = None          # 160 derotated (re, im) pairs, None when dropped
    reason: int = 0


@dataclass
class _Carrier:
    stream: list = field(default_factory=list)
    since_start: int = -1
    open_starts: list = field(default_factory=list)
    sequence: int = 0


def cut_windows(lines, carrier_enable=0xFF):
    """Windows in the order they complete or are dropped.

    lines holds (burst_start, carrier, i, q) in arrival order, as in samples.hex.
    """
    carriers = [_Carrier() for _ in range(8)]
    events = []

    def close(state, carrier, samples, reason):
        events.append(Window(carrier, state.sequence % 256, samples, reason))
        state.sequence += 1

    for burst_start, carrier, i, q in lines:
        state = carriers[carrier]
        if not (carrier_enable >> carrier) & 1:
            continue
        if burst_start:
            if len(state.open_starts) == 2:
                state.open_starts.pop(0)
                close(state, carrier, None, REASON_SAMPLES_LOST)
            state.open_starts.append(len(state.stream))
            state.since_start = 0
        if not state.open_starts:
            continue
        state.stream.append(derotate(i, q, state.since_start))
        state.since_start += 1
        if len(state.stream) - state.open_starts[0] == WINDOW:
            first = state.open_starts.pop(0)
            close(state, carrier, state.stream[first:first + WINDOW], 0)
    return events


# BURST PROCESSING

@dataclass
class BurstResult:
    strong: int
    passes: int
    fallback: bool
    noise_exponent: int
    soft: list                    # 232 values, user 0 then user 1
    trace: list                   # per pass: taps, scaling, shifts, decisions


def _detect_pair(y, taps, d, strong, noise_exponent, gain):
    weak = 1 - strong
    step = {"taps": list(taps), "scaling": [], "shift": [], "zs": [None, None],
            "bits": [None, None], "soft": [None, None], "residual": None}
    for user in (0, 1):
        energy, sigma, ss = estimation.user_scaling(taps[user * 5:user * 5 + 5])
        step["scaling"].append((energy, sigma, ss))
        step["shift"].append(estimation.soft_shift(noise_exponent, sigma, gain))

    source = y
    for user in (strong, weak):
        sigma, ss = step["scaling"][user][1:]
        user_taps = taps[user * 5:user * 5 + 5]
        zs = estimation.matched_filter(source, user_taps, d[user], sigma)
        bits, soft = equalizer.detect(zs, ss, step["shift"][user])
        step["zs"][user] = zs
        step["bits"][user] = bits
        step["soft"][user] = soft
        if user == strong:
            source = equalizer.cancel(y, user_taps, d[user], bits)
            step["residual"] = source
    return step


def process_burst(y, table_words, d0, d1, passes=2, gain=0):
    passes = min(passes, 2)
    d = (d0, d1)

    taps = estimation.estimate(table_words, y, d0, d1)
    energy = [estimation.user_scaling(taps[u * 5:u * 5 + 5])[0] for u in (0, 1)]
    strong = 1 if energy[1] > energy[0] else 0
    noise_exponent = estimation.noise_exponent(table_words, y, taps, d0, d1)

    trace = [_detect_pair(y, taps, d, strong, noise_exponent, gain)]
    fallback = False
    for _ in range(passes):
        bits = trace[-1]["bits"]
        taps, kept = estimation.reestimate(bits[0], bits[1], y, d0, d1, taps)
        fallback = fallback or kept
        trace.append(_detect_pair(y, taps, d, strong, noise_exponent, gain))
        trace[-1]["fallback"] = kept

    last = trace[-1]
    return BurstResult(strong, passes, fallback, noise_exponent,
                       list(last["soft"][0]) + list(last["soft"][1]), trace)


# RECORDS

def tag(header, last, index):
    return (header << 7) | (last << 6) | index


def record_words(carrier, sequence, result):
    header = (1 << 30) | (carrier << 27) | (result.strong << 26) | (result.passes << 24)
    header |= (int(result.fallback) << 23) | (result.noise_exponent << 16) | (sequence << 8)
    words = [(tag(1, 0, 0) << 32) | header]
    for w in range(1, RECORD_WORDS):
        data = 0
        for b in range(4):
            data |= (result.soft[4 * (w - 1) + b] & 0xFF) << (8 * b)
        words.append((tag(0, int(w == RECORD_WORDS - 1), w) << 32) | data)
    return words


def drop_header(carrier, reason, merged, sequence):
    word = (2 << 30) | (carrier << 27) | (reason << 24) | (min(merged, 255) << 16) | (sequence << 8)
    return (tag(1, 1, 0) << 32) | word


# BLOCK

def unpack_config(writes):
    """Register state after a list of (address, data) writes."""
    state = {"ctrl": 0x200, "table_enable": 0, "carrier_cfg": [0] * 8}
    for address, data in writes:
        if address == 0x004:
            state["ctrl"] = data & 0x1FFF
        elif address == 0x008:
            state["table_enable"] = data & 0xF
        elif 0x040 <= address < 0x060:
            state["carrier_cfg"][(address - 0x040) // 4] = data & 0x3F
    return state


def run_block(writes, tables, lines):
    """Expected outcome of every window: (Window, BurstResult or None, 40-bit words)."""
    state = unpack_config(writes)
    ctrl = state["ctrl"]
    passes = (ctrl >> 8) & 3
    gain = (ctrl >> 10) & 7
    outcomes = []
    for window in cut_windows(lines, ctrl & 0xFF):
        cfg = state["carrier_cfg"][window.carrier]
        table = cfg & 3
        if window.samples is not None and not (state["table_enable"] >> table) & 1:
            window.reason = REASON_TABLE_DISABLED
            window.samples = None
        if window.samples is None:
            words = [drop_header(window.carrier, window.reason, 1, window.sequence)]
            outcomes.append((window, None, words))
            continue
        result = process_burst(window.samples, tables[table * 128:table * 128 + 128],
                               (cfg >> 2) & 3, (cfg >> 4) & 3, passes, gain)
        outcomes.append((window, result, record_words(window.carrier, window.sequence, result)))
    return outcomes
