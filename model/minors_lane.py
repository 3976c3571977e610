# ============================================================================
# minors_lane.py         The 16-bit minors lane of releases 1.0 and 1.0.1
# ============================================================================

# The lane of releases 1.0 and 1.0.1, with D used as it is, and of commit
# 603abde, with D replaced where its rounding estimate W exceeds it. The
# model checks compare the present lane with it, and the draws of runs N1
# and N2 are made on it.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from numerics import (K, PAIRS, clamp, cmul, codebook, conj, covariance, gram,  # noqa: E402,F401
                      mantissa, msb, reciprocal, rne, sat)
from tables import LOG2, LOG2_BITS, LOG2_ENTRIES, LOG2_FRACTION  # noqa: E402

CLAMP31 = (1 << 31) - 1

# Rounding estimate of D: W = S + DETERMINANT_ENTRY_WEIGHT * sum C_k
DETERMINANT_ENTRY_WEIGHT = 3


def normalize_value(x, e):
    if e <= 14:
        return sat(x << (14 - e), 16)
    return sat(rne(x, e - 14), 16)


def minor2(a, b, i, j):
    return a[i] * a[j] - (b[(i, j)][0] ** 2 + b[(i, j)][1] ** 2)


def minor3(a, b, i, j, k):
    t = cmul(b[(i, j)], b[(j, k)])
    u = t[0] * b[(i, k)][0] + t[1] * b[(i, k)][1]
    square_ik = b[(i, k)][0] ** 2 + b[(i, k)][1] ** 2
    square_ij = b[(i, j)][0] ** 2 + b[(i, j)][1] ** 2
    total = a[i] * minor2(a, b, j, k) - a[j] * square_ik - a[k] * square_ij + 2 * u
    return clamp(rne(total, 15), 0, CLAMP31)


def determinant(a, b, c3):
    def sub(x, y):
        return (x[0] - y[0], x[1] - y[1])

    def scale(s, x):
        return (s * x[0], s * x[1])

    adj = [[None] * 3 for _ in range(3)]
    adj[0][0] = (minor2(a, b, 1, 2), 0)
    adj[1][1] = (minor2(a, b, 0, 2), 0)
    adj[2][2] = (minor2(a, b, 0, 1), 0)
    adj[0][1] = sub(cmul(b[(0, 2)], conj(b[(1, 2)])), scale(a[2], b[(0, 1)]))
    adj[0][2] = sub(cmul(b[(0, 1)], b[(1, 2)]), scale(a[1], b[(0, 2)]))
    adj[1][2] = sub(cmul(conj(b[(0, 1)]), b[(0, 2)]), scale(a[0], b[(1, 2)]))
    adj[1][0] = conj(adj[0][1])
    adj[2][0] = conj(adj[0][2])
    adj[2][1] = conj(adj[1][2])
    x = [b[(0, 3)], b[(1, 3)], b[(2, 3)]]
    v = []
    for i in range(3):
        total_re = 0
        total_im = 0
        for j in range(3):
            product = cmul(adj[i][j], x[j])
            total_re += product[0]
            total_im += product[1]
        v.append((rne(total_re, 15), rne(total_im, 15)))
    q = sum(x[i][0] * v[i][0] + x[i][1] * v[i][1] for i in range(3))
    d = clamp(rne(a[3] * c3 - q, 15), 0, CLAMP31)
    return {"adj": adj, "v": v, "q": q, "D": d}


def determinant_estimate(a, b, c, rank):
    """W of section 3.8: S = a[3] + sum of |Re| and |Im| of b[i][3], plus
    three times the sum of the used minors C_k"""
    s = a[3] + sum(abs(b[(i, 3)][0]) + abs(b[(i, 3)][1]) for i in range(3))
    return s + DETERMINANT_ENTRY_WEIGHT * sum(c[:rank])


def determinant_used(d, w):
    """D as the back end uses it, in quarter LSB (4 D' of section 3.8), and
    whether the rounding estimate replaced it"""
    if w > ((d - 1) << 15):
        return 4 * d - 2 - ((w + (1 << 14) - 1) >> 14), True
    return 4 * d, False


def layer(d4, loading, e, c_k, release_1_0_1=False):
    trace = {"eD": None, "mD": None, "eL": None, "mL": None, "eC": None, "mC": None,
             "q": None, "eq": None, "mq": None, "r0": None, "s": None, "r1": None,
             "P": None, "eP": None, "f": None, "T": None, "MI": None}
    if d4 <= 0:
        trace["MI"] = 0
        return trace
    if loading == 0 or (release_1_0_1 and c_k == 0):
        trace["MI"] = 255
        return trace
    e_d, m_d = mantissa(d4)
    e_d -= 2
    e_l, m_l = mantissa(loading)
    e_c, m_c = mantissa(c_k)
    q = m_l * m_c
    e_q, m_q = mantissa(q)
    r0, s, r1 = reciprocal(m_q)
    p = m_d * r1
    e_p = msb(p)
    f = (p >> (e_p - LOG2_BITS)) & (LOG2_ENTRIES - 1)
    total = ((e_p + e + e_d - e_q - e_l - e_c) << LOG2_FRACTION) + LOG2[f]
    mi = clamp(rne(total, LOG2_FRACTION - 5), 0, 255)
    trace.update({"eD": e_d, "mD": m_d, "eL": e_l, "mL": m_l, "eC": e_c, "mC": m_c,
                  "q": q, "eq": e_q, "mq": m_q, "r0": r0, "s": s, "r1": r1,
                  "P": p, "eP": e_p, "f": f, "T": total, "MI": mi})
    return trace


def lane_trace(cov, h, noise, load_factor=None, release_1_0_1=False):
    """Every value of the lane for hypothesis h; release_1_0_1 uses D as it
    is, as release 1.0.1 did, for comparisons in the model checks"""
    book = codebook(h)
    rank = book["rank"]
    g = gram(cov, book["phases"])
    factor = 4 * rank if load_factor is None else load_factor
    loading = factor * noise
    diagonal = [g[(c, c)][0] + loading for c in range(rank)]
    largest = max(diagonal)
    e = msb(largest) if largest > 0 else 0
    a = [16384] * 4
    b = {pair: (0, 0) for pair in PAIRS}
    for c in range(rank):
        a[c] = normalize_value(diagonal[c], e)
    for i, j in PAIRS:
        if j < rank:
            b[(i, j)] = (normalize_value(g[(i, j)][0], e), normalize_value(g[(i, j)][1], e))
    minors = {pair: minor2(a, b, *pair) for pair in PAIRS}
    c = [minor3(a, b, 1, 2, 3), minor3(a, b, 0, 2, 3), minor3(a, b, 0, 1, 3),
         minor3(a, b, 0, 1, 2)]
    det = determinant(a, b, c[3])
    w = determinant_estimate(a, b, c, rank)
    if release_1_0_1:
        d4, replaced = 4 * det["D"], False
    elif 0 in c[:rank]:
        # A used minor of 0 is one clamped from a negative value: the
        # rounded matrix is not positive definite, and D is not determined
        d4, replaced = 0, True
    else:
        d4, replaced = determinant_used(det["D"], w)
    layers = [layer(d4, loading, e, c[k], release_1_0_1) for k in range(rank)]
    loaded = dict(g)
    for column_index in range(rank):
        loaded[(column_index, column_index)] = (diagonal[column_index], 0)
    return {
        "rank": rank, "codebook": book, "G": g, "L": loading, "A": loaded, "e": e,
        "W": w, "D4": d4, "replaced": replaced,
        "a": a, "b": b, "P": minors, "C": c, "adj": det["adj"], "v": det["v"],
        "q": det["q"], "D": det["D"], "layers": layers,
        "MI": [entry["MI"] for entry in layers],
    }


def lane_mi(cov, h, noise, release_1_0_1=False):
    return lane_trace(cov, h, noise, release_1_0_1=release_1_0_1)["MI"]
