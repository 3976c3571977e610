# ============================================================================
# numerics.py            Bit-exact model of the lane and covariance numerics
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import LOG2, LOG2_BITS, LOG2_ENTRIES, LOG2_FRACTION, SEED, SEED_BITS  # noqa: E402

K = 46341
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# Rank 2 second beam: l' = l when i1,3 equals this value, else l + 4
RANK2_SAME_BEAM_I13 = 0

# Normalized entries (section 3.6): signed ENTRY_BITS, the largest loaded
# diagonal with its leading one at bit ENTRY_TOP
ENTRY_BITS = 20
ENTRY_TOP = ENTRY_BITS - 2
PADDING = 1 << ENTRY_TOP

# Eliminations (section 3.7): pivots in order, then the pair left
HALVES = [((3, 2), (0, 1)), ((0, 1), (2, 3))]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rne(x, n):
    if n == 0:
        return x
    quotient = x >> n
    remainder = x - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def usat(x, width):
    return max(0, min((1 << width) - 1, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def msb(x):
    return x.bit_length() - 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj(x):
    return (x[0], -x[1])


def rotate(x, quarter_turns):
    re, im = x
    for _ in range(quarter_turns % 4):
        re, im = -im, re
    return (re, im)


# ----------------------------------------------------------------------------
# Estimate word and covariance
# ----------------------------------------------------------------------------

def unpack_word(data128):
    values = []
    for port in range(4):
        re = signed(data128 >> (32 * port), 16)
        im = signed(data128 >> (32 * port + 16), 16)
        values.append((re, im))
    return values


def pack_word(values):
    word = 0
    for port, (re, im) in enumerate(values):
        word |= (re & 0xFFFF) << (32 * port)
        word |= (im & 0xFFFF) << (32 * port + 16)
    return word


def covariance(rows):
    def entry(p, q):
        total_re = 0
        total_im = 0
        for row in rows:
            hp_re, hp_im = row[p]
            hq_re, hq_im = row[q]
            total_re += hp_re * hq_re + hp_im * hq_im
            total_im += hp_re * hq_im - hp_im * hq_re
        return (sat(rne(total_re, 10), 24), sat(rne(total_im, 10), 24))

    diag = [entry(p, p)[0] for p in range(4)]
    off = [entry(p, q) for p, q in PAIRS]
    return {"diag": diag, "off": off}


def full_matrix(cov):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for p in range(4):
        matrix[p][p] = (cov["diag"][p], 0)
    for index, (p, q) in enumerate(PAIRS):
        matrix[p][q] = tuple(cov["off"][index])
        matrix[q][p] = conj(cov["off"][index])
    return matrix


# ----------------------------------------------------------------------------
# Codebook
# ----------------------------------------------------------------------------

def column(beam, n, negative):
    co_phase = 2 * n + (4 if negative else 0)
    return [0, beam % 8, co_phase % 8, (co_phase + beam) % 8]


def codebook(h):
    if not 0 <= h < 96:
        raise ValueError("hypothesis index out of range: %d" % h)
    i13 = 0
    if h < 32:
        rank = 1
        i11 = h >> 2
        i2 = h & 3
        columns = [column(i11, i2, False)]
    elif h < 64:
        rank = 2
        g = h - 32
        i11 = g >> 2
        i13 = (g >> 1) & 1
        i2 = g & 1
        second = i11 if i13 == RANK2_SAME_BEAM_I13 else i11 + 4
        columns = [column(i11, i2, False), column(second, i2, True)]
    elif h < 80:
        rank = 3
        g = h - 64
        i11 = g >> 1
        i2 = g & 1
        columns = [column(i11, i2, False), column(i11 + 4, i2, False), column(i11, i2, True)]
    else:
        rank = 4
        g = h - 80
        i11 = g >> 1
        i2 = g & 1
        columns = [column(i11, i2, False), column(i11 + 4, i2, False),
                   column(i11, i2, True), column(i11 + 4, i2, True)]
    return {"rank": rank, "i11": i11, "i13": i13, "i2": i2, "phases": columns}


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

def gram(cov, phases):
    matrix = full_matrix(cov)
    rank = len(phases)
    result = {}
    for a in range(rank):
        for b in range(a, rank):
            even = [0, 0]
            odd = [0, 0]
            for p in range(4):
                for q in range(4):
                    d = (phases[b][q] - phases[a][p]) % 8
                    term = rotate(matrix[p][q], d >> 1)
                    target = odd if d & 1 else even
                    target[0] += term[0]
                    target[1] += term[1]
            g_re = even[0] + rne(K * (odd[0] - odd[1]), 16)
            g_im = even[1] + rne(K * (odd[0] + odd[1]), 16)
            result[(a, b)] = (g_re, 0 if a == b else g_im)
    return result


def mantissa(x):
    exponent = msb(x)
    if exponent <= 15:
        value = x << (15 - exponent)
    else:
        value = rne(x, exponent - 15)
    if value == 1 << 16:
        value = 1 << 15
        exponent += 1
    return exponent, value


def reciprocal(m):
    r0 = SEED[(m >> (15 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    s = rne(m * r0, 15)
    r1 = rne(r0 * ((1 << 17) - s), 16)
    return r0, s, r1


def normalize_value(x, e):
    if e <= ENTRY_TOP:
        return sat(x << (ENTRY_TOP - e), ENTRY_BITS)
    return sat(rne(x, e - ENTRY_TOP), ENTRY_BITS)


def entry(x, i, j):
    return x[(i, j)] if i <= j else conj(x[(j, i)])


def eliminate(x, pivot, rest):
    """One pivot step of section 3.7 over the indices rest: Y, its exponent
    f and the scaled entries, or None where the step is void"""
    x_pp = x[(pivot, pivot)][0]
    y = {}
    for n, i in enumerate(rest):
        for j in rest[n:]:
            product = cmul(entry(x, i, pivot), entry(x, pivot, j))
            x_ij = entry(x, i, j)
            y[(i, j)] = (x_pp * x_ij[0] - product[0], 0 if i == j else x_pp * x_ij[1] - product[1])
    largest = max(y[(i, i)][0] for i in rest)
    if x_pp <= 0 or largest <= 0:
        return {"Y": y, "f": None, "X": None}
    f = msb(largest)
    scaled = {key: (normalize_value(value[0], f), normalize_value(value[1], f)) for key, value in y.items()}
    return {"Y": y, "f": f, "X": scaled}


def half(x, pivots, pair):
    """Both pivot steps and the determinant of the pair left"""
    p, q = pivots
    s, t = pair
    first = eliminate(x, p, [i for i in range(4) if i != p])
    trace = {"pivots": pivots, "pair": pair, "first": first, "second": None,
             "det": None, "Pi": None, "f": None}
    if first["X"] is None:
        return trace
    second = eliminate(first["X"], q, [s, t])
    trace["second"] = second
    if second["X"] is None:
        return trace
    last = second["X"]
    trace["det"] = last[(s, s)][0] * last[(t, t)][0] - (last[(s, t)][0] ** 2 + last[(s, t)][1] ** 2)
    trace["Pi"] = x[(p, p)][0] * first["X"][(q, q)][0]
    trace["f"] = first["f"] + second["f"]
    return trace


def layer(det, pivot_product, loading, exponent, c_k):
    """Section 3.8 for one layer: SINR_k + 1 = det 2^(exponent - 54) / (L Pi C_k)"""
    trace = {"eD": None, "mD": None, "eL": None, "mL": None, "ePi": None, "mPi": None,
             "z": None, "ez": None, "mz": None, "eC": None, "mC": None,
             "q": None, "eq": None, "mq": None, "r0": None, "s": None, "r1": None,
             "P": None, "eP": None, "f": None, "T": None, "MI": None}
    if det is None or det <= 0:
        trace["MI"] = 0
        return trace
    if loading == 0:
        trace["MI"] = 255
        return trace
    e_d, m_d = mantissa(det)
    e_l, m_l = mantissa(loading)
    e_pi, m_pi = mantissa(pivot_product)
    z = m_l * m_pi
    e_z, m_z = mantissa(z)
    e_c, m_c = mantissa(c_k)
    q = m_z * m_c
    e_q, m_q = mantissa(q)
    r0, s, r1 = reciprocal(m_q)
    p = m_d * r1
    e_p = msb(p)
    f = (p >> (e_p - LOG2_BITS)) & (LOG2_ENTRIES - 1)
    total = ((e_p + e_d + exponent - e_q - e_z - e_l - e_pi - e_c - 25) << LOG2_FRACTION) + LOG2[f]
    mi = clamp(rne(total, LOG2_FRACTION - 5), 0, 255)
    trace.update({"eD": e_d, "mD": m_d, "eL": e_l, "mL": m_l, "ePi": e_pi, "mPi": m_pi,
                  "z": z, "ez": e_z, "mz": m_z, "eC": e_c, "mC": m_c,
                  "q": q, "eq": e_q, "mq": m_q, "r0": r0, "s": s, "r1": r1,
                  "P": p, "eP": e_p, "f": f, "T": total, "MI": mi})
    return trace


def lane_trace(cov, h, noise, load_factor=None):
    """Every value of the lane for hypothesis h"""
    book = codebook(h)
    rank = book["rank"]
    g = gram(cov, book["phases"])
    factor = 4 * rank if load_factor is None else load_factor
    loading = factor * noise
    diagonal = [g[(c, c)][0] + loading for c in range(rank)]
    largest = max(diagonal)
    e = msb(largest) if largest > 0 else 0
    x = {}
    for c in range(4):
        x[(c, c)] = (normalize_value(diagonal[c], e) if c < rank else PADDING, 0)
    for i, j in PAIRS:
        x[(i, j)] = (normalize_value(g[(i, j)][0], e), normalize_value(g[(i, j)][1], e)) if j < rank else (0, 0)
    halves = [half(x, pivots, pair) for pivots, pair in HALVES]
    layers = []
    for k in range(rank):
        trace = halves[k >> 1]
        s, t = trace["pair"]
        partner = t if k == s else s
        if trace["det"] is None:
            layers.append(layer(None, None, loading, 0, 0))
            continue
        c_k = trace["second"]["X"][(partner, partner)][0]
        layers.append(layer(trace["det"], trace["Pi"], loading, e + trace["f"], c_k))
    loaded = dict(g)
    for column_index in range(rank):
        loaded[(column_index, column_index)] = (diagonal[column_index], 0)
    return {"rank": rank, "codebook": book, "G": g, "L": loading, "A": loaded, "e": e,
            "X": x, "halves": halves, "layers": layers, "MI": [entry["MI"] for entry in layers]}


def lane_mi(cov, h, noise):
    return lane_trace(cov, h, noise)["MI"]
