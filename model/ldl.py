import argparse
import os
import sys

SIZE = 10
W_FRAC = 7            # W and D are Q9.7
L_FRAC = 12           # L is Q3.12
V_FRAC = 4            # z, u and h are Q23.4
V_BITS = 28
PIVOT_SHIFT = 5       # a pivot below rows / 32 falls back
SPLIT = 15            # low part of a wide operand


def rsr(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x << -s


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def msb(x):
    return x.bit_length() - 1 if x > 0 else 0


def reciprocal(d):
    """Return the mantissa r and exponent p with 1/d close to r * 2^-(15+p)."""
    p = msb(d)
    m = d << (15 - p)
    return min((1 << 30) // m, 32767), p


def pivot_threshold(rows):
    return (rows << W_FRAC) >> PIVOT_SHIFT


# NORMAL EQUATIONS

def row_range(d0, d1):
    return range(4 + max(d0, d1), 148 + min(d0, d1))


def normal_equations(dec0, dec1, y, d0, d1):
    """Return A, c_re, c_im and the row count from decision bits and samples."""
    a = [[0] * SIZE for _ in range(SIZE)]
    c_re = [0] * SIZE
    c_im = [0] * SIZE
    rows = row_range(d0, d1)
    for n in rows:
        x = [1 - 2 * dec0[n - d0 - k] for k in range(5)]
        x += [1 - 2 * dec1[n - d1 - k] for k in range(5)]
        for i in range(SIZE):
            c_re[i] += x[i] * y[n][0]
            c_im[i] += x[i] * y[n][1]
            for j in range(SIZE):
                a[i][j] += x[i] * x[j]
    return a, c_re, c_im, len(rows)


# SOLVE

def factor(a, rows):
    """Return (w, l, recip, pivots) or None on a small pivot."""
    w = [[0] * SIZE for _ in range(SIZE)]
    l = [[0] * SIZE for _ in range(SIZE)]
    recip = []
    pivots = []
    threshold = pivot_threshold(rows)
    for j in range(SIZE):
        total = a[j][j] << (W_FRAC + L_FRAC)
        for k in range(j):
            total -= l[j][k] * w[j][k]
        d = sat(rsr(total, L_FRAC), 16)
        pivots.append(d)
        if d < threshold:
            return None, pivots
        r, p = reciprocal(d)
        recip.append((r, p))
        for i in range(j + 1, SIZE):
            total = a[i][j] << (W_FRAC + L_FRAC)
            for k in range(j):
                total -= l[i][k] * w[j][k]
            w[i][j] = sat(rsr(total, L_FRAC), 16)
            l[i][j] = sat(rsr(w[i][j] * r, p + 3), 16)
    return (w, l, recip), pivots


def substitute(l, recip, c):
    """Forward solve, scale by 1/D and back solve one right-hand side."""
    z = []
    for j in range(SIZE):
        total = c[j] << (V_FRAC + L_FRAC)
        for k in range(j):
            total -= l[j][k] * z[k]
        z.append(sat(rsr(total, L_FRAC), V_BITS))
    u = []
    for j in range(SIZE):
        r, p = recip[j]
        u.append(sat(rsr(z[j] * r, p + 8), V_BITS))
    h = [0] * SIZE
    for i in reversed(range(SIZE)):
        total = u[i] << L_FRAC
        for k in range(i + 1, SIZE):
            total -= l[k][i] * h[k]
        h[i] = sat(rsr(total, L_FRAC), V_BITS)
    return [sat(rsr(v, V_FRAC), 16) for v in h]


def solve(a, c_re, c_im, rows):
    """Return (h_re, h_im, fallback). On fallback the taps are None."""
    factors, _ = factor(a, rows)
    if factors is None:
        return None, None, True
    _, l, recip = factors
    return substitute(l, recip, c_re), substitute(l, recip, c_im), False


# BATCH FORM FOR THE STUDY

def solve_batch(a, c_re, c_im, rows):
    """Same integer steps as solve on arrays a[B,10,10], c[B,10], rows[B]."""
    import numpy as np

    def rsr_v(x, s):
        return (x + (np.int64(1) << (s - 1))) >> s

    def sat_v(x, bits):
        top = (1 << (bits - 1)) - 1
        return np.clip(x, -top - 1, top)

    batch = a.shape[0]
    a = a.astype(np.int64)
    w = np.zeros((batch, SIZE, SIZE), np.int64)
    l = np.zeros((batch, SIZE, SIZE), np.int64)
    r = np.zeros((batch, SIZE), np.int64)
    p = np.zeros((batch, SIZE), np.int64)
    pivots = np.zeros((batch, SIZE), np.int64)
    fallback = np.zeros(batch, bool)
    threshold = (rows.astype(np.int64) << W_FRAC) >> PIVOT_SHIFT
    for j in range(SIZE):
        total = a[:, j, j] << (W_FRAC + L_FRAC)
        for k in range(j):
            total = total - l[:, j, k] * w[:, j, k]
        d = sat_v(rsr_v(total, L_FRAC), 16)
        pivots[:, j] = d
        fallback |= d < threshold
        d = np.maximum(d, 1)
        pj = np.floor(np.log2(d)).astype(np.int64)
        pj = np.where((np.int64(1) << pj) > d, pj - 1, pj)
        pj = np.where((np.int64(1) << (pj + 1)) <= d, pj + 1, pj)
        m = d << (15 - pj)
        r[:, j] = np.minimum((np.int64(1) << 30) // m, 32767)
        p[:, j] = pj
        for i in range(j + 1, SIZE):
            total = a[:, i, j] << (W_FRAC + L_FRAC)
            for k in range(j):
                total = total - l[:, i, k] * w[:, j, k]
            w[:, i, j] = sat_v(rsr_v(total, L_FRAC), 16)
            l[:, i, j] = sat_v(rsr_v(w[:, i, j] * r[:, j], p[:, j] + 3), 16)
    taps = []
    for c in (c_re, c_im):
        c = c.astype(np.int64)
        z = np.zeros((batch, SIZE), np.int64)
        for j in range(SIZE):
            total = c[:, j] << (V_FRAC + L_FRAC)
            for k in range(j):
                total = total - l[:, j, k] * z[:, k]
            z[:, j] = sat_v(rsr_v(total, L_FRAC), V_BITS)
        u = sat_v(rsr_v(z * r, p + 8), V_BITS)
        h = np.zeros((batch, SIZE), np.int64)
        for i in reversed(range(SIZE)):
            total = u[:, i] << L_FRAC
            for k in range(i + 1, SIZE):
                total = total - l[:, k, i] * h[:, k]
            h[:, i] = sat_v(rsr_v(total, L_FRAC), V_BITS)
        taps.append(sat_v(rsr_v(h, V_FRAC), 16))
    return taps[0], taps[1], fallback, pivots


# STUDY

def random_bursts(rng, batch, payload0="random"):
    """Decisions, offsets and samples of random paired bursts."""
    import numpy as np
    bits = rng.integers(0, 2, (batch, 2, 148), dtype=np.int8)
    bits[:, :, 0:3] = 0
    bits[:, :, 145:148] = 0
    data = np.r_[3:61, 87:145]
    if payload0 == "constant":
        bits[:, 0, data] = 0
    elif payload0 == "alternating":
        bits[:, 0, data] = np.arange(data.size) % 2
    offsets = rng.integers(0, 4, (batch, 2))
    symbols = 1 - 2 * bits.astype(np.int64)

    # channels of random power per user, peak sample kept inside 16 bits
    gain = 10.0 ** rng.uniform(-1.0, 0.0, (batch, 2, 1))
    taps = rng.normal(size=(batch, 2, 5)) + 1j * rng.normal(size=(batch, 2, 5))
    taps *= gain / np.abs(taps).sum(axis=(1, 2), keepdims=True).clip(1e-9)
    taps *= 30000.0
    clean = np.zeros((batch, 160), complex)
    n = np.arange(160)
    for u in range(2):
        shift = offsets[:, u]
        for k in range(5):
            index = n[None, :] - shift[:, None] - k
            valid = (index >= 0) & (index < 148)
            sym = np.take_along_axis(symbols[:, u, :], index.clip(0, 147), axis=1) * valid
            clean += taps[:, u, k][:, None] * sym
    noise = rng.normal(size=(batch, 160)) + 1j * rng.normal(size=(batch, 160))
    noise *= 10.0 ** rng.uniform(1.0, 3.5, (batch, 1))
    received = clean + noise
    y = np.stack([received.real, received.imag], axis=-1).round()
    y = y.clip(-32768, 32767).astype(np.int64)
    return bits, offsets, y


def batch_normal_equations(bits, offsets, y):
    import numpy as np
    batch = bits.shape[0]
    symbols = 1 - 2 * bits.astype(np.int64)
    n = np.arange(160)
    low = 4 + offsets.max(axis=1)
    high = 147 + offsets.min(axis=1)
    inside = (n[None, :] >= low[:, None]) & (n[None, :] <= high[:, None])
    x = np.zeros((batch, 160, SIZE), np.float64)
    for u in range(2):
        for k in range(5):
            index = (n[None, :] - offsets[:, u][:, None] - k).clip(0, 147)
            x[:, :, u * 5 + k] = np.take_along_axis(symbols[:, u, :], index, axis=1) * inside
    a = np.rint(np.einsum("bni,bnj->bij", x, x)).astype(np.int64)
    c_re = np.rint(np.einsum("bni,bn->bi", x, y[:, :, 0].astype(np.float64))).astype(np.int64)
    c_im = np.rint(np.einsum("bni,bn->bi", x, y[:, :, 1].astype(np.float64))).astype(np.int64)
    return a, c_re, c_im, high - low + 1


def float_taps(a, c_re, c_im):
    import numpy as np
    rhs = np.stack([c_re, c_im], axis=-1).astype(np.float64)
    h = np.linalg.solve(a.astype(np.float64), rhs)
    return np.clip(h[..., 0], -32768, 32767), np.clip(h[..., 1], -32768, 32767)


def write_case(folder, name, bits, offsets, y, generator):
    """Keep one burst as a case: offsets, decisions and samples."""
    bits = [[int(b) for b in user] for user in bits]
    offsets = [int(d) for d in offsets]
    y = [(int(re), int(im)) for re, im in y]
    a, c_re, c_im, rows = normal_equations(bits[0], bits[1], y, offsets[0], offsets[1])
    h_re, h_im, fallback = solve(a, c_re, c_im, rows)
    factors, pivots = factor(a, rows)
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "burst.hex"), "w") as out:
        out.write("%x\n%x\n" % (offsets[0], offsets[1]))
        for u in range(2):
            word = sum(int(b) << m for m, b in enumerate(bits[u]))
            out.write("%037x\n" % word)
        for re, im in y:
            out.write("%04x%04x\n" % (int(re) & 0xFFFF, int(im) & 0xFFFF))
    with open(os.path.join(path, "expect.hex"), "w") as out:
        out.write("%x\n" % int(fallback))
        for i in range(SIZE):
            re = h_re[i] if not fallback else 0
            im = h_im[i] if not fallback else 0
            out.write("%04x%04x\n" % (re & 0xFFFF, im & 0xFFFF))
    with open(os.path.join(path, "info.txt"), "w") as out:
        out.write("Re-estimation burst: offsets %d and %d, %d rows.\n"
                  % (offsets[0], offsets[1], rows))
        out.write("Pivots (Q9.7): %s\n" % " ".join(str(d) for d in pivots))
        out.write("Fallback: %s\n" % ("yes" if fallback else "no"))
        out.write("burst.hex holds d0, d1, the decision bits of user 0 and user 1\n"
                  "(bit m = symbol m, 1 means -1) and 160 samples {I, Q}.\n"
                  "expect.hex holds the fallback flag and ten taps {re, im}.\n")
        out.write("Generated by: %s\n" % generator)


def study(args):
    import numpy as np
    rng = np.random.default_rng(args.seed)
    worst = (-1.0, None)
    fallbacks = 0
    done = 0
    histogram = np.zeros(4, np.int64)
    while done < args.bursts:
        batch = min(args.chunk, args.bursts - done)
        bits, offsets, y = random_bursts(rng, batch)
        a, c_re, c_im, rows = batch_normal_equations(bits, offsets, y)
        h_re, h_im, fallback, _ = solve_batch(a, c_re, c_im, rows)
        f_re, f_im = float_taps(a, c_re, c_im)
        error = np.maximum(np.abs(h_re - f_re).max(axis=1), np.abs(h_im - f_im).max(axis=1))
        error[fallback] = 0.0
        fallbacks += int(fallback.sum())
        histogram += np.histogram(error, bins=[0, 0.5, 1.0, 2.0, np.inf])[0]
        index = int(error.argmax())
        if error[index] > worst[0]:
            worst = (float(error[index]), (bits[index], offsets[index], y[index]))
        done += batch
    print("bursts %d  fallbacks %d  worst error %.3f LSB" % (done, fallbacks, worst[0]))
    print("error below 0.5 LSB %d, 0.5 to 1 %d, 1 to 2 %d, above 2 %d" % tuple(histogram))

    generator = "python3 model/ldl.py --bursts %d --seed %d --cases tests/cases" % (
        args.bursts, args.seed)
    cases = {"ldl_worst": worst[1]}
    for payload in ("constant", "alternating"):
        bits, offsets, y = random_bursts(rng, 1, payload)
        a, c_re, c_im, rows = batch_normal_equations(bits, offsets, y)
        h_re, h_im, fallback, pivots = solve_batch(a, c_re, c_im, rows)
        f_re, f_im = float_taps(a, c_re, c_im)
        error = max(np.abs(h_re - f_re).max(), np.abs(h_im - f_im).max())
        print("%s payload on user 0: smallest pivot %.3f rows, fallback %s, error %.3f LSB"
              % (payload, pivots.min() / 128.0 / rows[0], bool(fallback[0]), error))
        cases["ldl_%s" % payload] = (bits[0], offsets[0], y[0])
    # user 1 repeats user 0 at the same offset, so the matrix is singular
    bits, offsets, y = random_bursts(rng, 1)
    bits[0, 1] = bits[0, 0]
    offsets[0, 1] = offsets[0, 0]
    a, c_re, c_im, rows = batch_normal_equations(bits, offsets, y)
    fallback = solve_batch(a, c_re, c_im, rows)[2]
    print("user 1 equal to user 0: fallback %s" % bool(fallback[0]))
    cases["ldl_singular"] = (bits[0], offsets[0], y[0])

    if args.cases:
        for name, (bits, offsets, y) in cases.items():
            write_case(args.cases, name, bits, offsets, y, generator)

    # the batch form must equal the scalar reference
    bits, offsets, y = random_bursts(rng, 200)
    a, c_re, c_im, rows = batch_normal_equations(bits, offsets, y)
    h_re, h_im, fallback, _ = solve_batch(a, c_re, c_im, rows)
    for b in range(200):
        ref = normal_equations(bits[b, 0].tolist(), bits[b, 1].tolist(),
                               [tuple(s) for s in y[b].tolist()],
                               int(offsets[b, 0]), int(offsets[b, 1]))
        if ref != (a[b].tolist(), c_re[b].tolist(), c_im[b].tolist(), int(rows[b])):
            sys.exit("normal equations differ between batch and scalar forms")
        s_re, s_im, s_fallback = solve(*ref)
        if s_fallback != bool(fallback[b]) or (
                not s_fallback and (s_re != h_re[b].tolist() or s_im != h_im[b].tolist())):
            sys.exit("solve differs between batch and scalar forms")
    print("scalar and batch forms agree on 200 bursts")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=1000000)
    parser.add_argument("--chunk", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", default="")
    study(parser.parse_args())
