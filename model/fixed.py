def rsr(x, shift):
    if shift > 0:
        return (x + (1 << (shift - 1))) >> shift
    return x << -shift


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def msb(x):
    return x.bit_length() - 1 if x > 0 else 0


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def symbol(bits, m):
    """Symbol of bit m (0 gives +1, 1 gives -1), and 0 outside the burst."""
    return 1 - 2 * bits[m] if 0 <= m <= 147 else 0
