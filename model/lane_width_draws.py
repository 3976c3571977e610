#!/usr/bin/env python3
# ============================================================================
# lane_width_draws.py    Channel-class draws of the lane at other widths
# ============================================================================

# The variants replace steps of minors_lane.py, the 16-bit lane of commit
# 603abde, inside this process only, and stand in for the lane in the model
# checks' draws, so the model and its checks are unchanged.

import argparse
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_numerics as cn  # noqa: E402
import minors_lane as nm  # noqa: E402
import numerics  # noqa: E402

ORIGINAL = {name: getattr(nm, name) for name in ("normalize_value", "minor3", "determinant",
                                                 "determinant_estimate", "determinant_used",
                                                 "lane_trace")}


def install(width, rule):
    """Replaces the width-dependent steps of numerics.py for NB = width"""
    shift = width - 1

    def normalize_value(x, e):
        if e <= width - 2:
            return nm.sat(x << (width - 2 - e), width)
        return nm.sat(nm.rne(x, e - (width - 2)), width)

    def minor3(a, b, i, j, k):
        t = nm.cmul(b[(i, j)], b[(j, k)])
        u = t[0] * b[(i, k)][0] + t[1] * b[(i, k)][1]
        square_ik = b[(i, k)][0] ** 2 + b[(i, k)][1] ** 2
        square_ij = b[(i, j)][0] ** 2 + b[(i, j)][1] ** 2
        total = a[i] * nm.minor2(a, b, j, k) - a[j] * square_ik - a[k] * square_ij + 2 * u
        return max(0, nm.rne(total, shift))

    def determinant(a, b, c3):
        adj = [[None] * 3 for _ in range(3)]
        adj[0][0] = (nm.minor2(a, b, 1, 2), 0)
        adj[1][1] = (nm.minor2(a, b, 0, 2), 0)
        adj[2][2] = (nm.minor2(a, b, 0, 1), 0)
        adj[0][1] = tuple(p - a[2] * q for p, q in zip(nm.cmul(b[(0, 2)], nm.conj(b[(1, 2)])), b[(0, 1)]))
        adj[0][2] = tuple(p - a[1] * q for p, q in zip(nm.cmul(b[(0, 1)], b[(1, 2)]), b[(0, 2)]))
        adj[1][2] = tuple(p - a[0] * q for p, q in zip(nm.cmul(nm.conj(b[(0, 1)]), b[(0, 2)]), b[(1, 2)]))
        adj[1][0] = nm.conj(adj[0][1])
        adj[2][0] = nm.conj(adj[0][2])
        adj[2][1] = nm.conj(adj[1][2])
        x = [b[(0, 3)], b[(1, 3)], b[(2, 3)]]
        v = []
        for i in range(3):
            total_re = sum(nm.cmul(adj[i][j], x[j])[0] for j in range(3))
            total_im = sum(nm.cmul(adj[i][j], x[j])[1] for j in range(3))
            v.append((nm.rne(total_re, shift), nm.rne(total_im, shift)))
        q = sum(x[i][0] * v[i][0] + x[i][1] * v[i][1] for i in range(3))
        return {"adj": adj, "v": v, "q": q, "D": max(0, nm.rne(a[3] * c3 - q, shift))}

    def determinant_used(d, w):
        if rule == "estimate" and w > ((d - 1) << shift):
            return 4 * d - 2 - ((w + (1 << (shift - 1)) - 1) >> (shift - 1)), True
        return 4 * d, False

    def lane_trace(cov, h, noise, load_factor=None, release_1_0_1=False):
        if release_1_0_1:
            saved = {name: getattr(nm, name) for name in ORIGINAL}
            for name, function in ORIGINAL.items():
                setattr(nm, name, function)
            try:
                return ORIGINAL["lane_trace"](cov, h, noise, load_factor, True)
            finally:
                for name, function in saved.items():
                    setattr(nm, name, function)
        book = nm.codebook(h)
        rank = book["rank"]
        g = nm.gram(cov, book["phases"])
        loading = (4 * rank if load_factor is None else load_factor) * noise
        diagonal = [g[(c, c)][0] + loading for c in range(rank)]
        largest = max(diagonal)
        e = nm.msb(largest) if largest > 0 else 0
        a = [1 << (width - 2)] * 4
        b = {pair: (0, 0) for pair in nm.PAIRS}
        for c in range(rank):
            a[c] = normalize_value(diagonal[c], e)
        for i, j in nm.PAIRS:
            if j < rank:
                b[(i, j)] = (normalize_value(g[(i, j)][0], e), normalize_value(g[(i, j)][1], e))
        c = [minor3(a, b, 1, 2, 3), minor3(a, b, 0, 2, 3), minor3(a, b, 0, 1, 3), minor3(a, b, 0, 1, 2)]
        det = determinant(a, b, c[3])
        s = a[3] + sum(abs(b[(i, 3)][0]) + abs(b[(i, 3)][1]) for i in range(3))
        w = s + nm.DETERMINANT_ENTRY_WEIGHT * sum(c[:rank])
        if 0 in c[:rank]:
            d4, replaced = 0, True
        else:
            d4, replaced = determinant_used(det["D"], w)
        layers = [nm.layer(d4, loading, e, c[k]) for k in range(rank)]
        return {"rank": rank, "D": det["D"], "D4": d4, "replaced": replaced, "C": c,
                "layers": layers, "MI": [entry["MI"] for entry in layers]}

    publish(lane_trace)


def publish(lane_trace):
    """Puts a variant in place of both the 16-bit lane and the present one"""
    nm.lane_trace = lane_trace
    nm.lane_mi = lambda cov, h, noise, release_1_0_1=False: lane_trace(
        cov, h, noise, release_1_0_1=release_1_0_1)["MI"]
    numerics.lane_trace = lane_trace
    numerics.lane_mi = nm.lane_mi


def install_root(width):
    """An ideal square-root lane: F = H W / 32, whose Gram F^H F is G, is
    rounded to NB-bit entries at the scale of the largest loaded diagonal,
    and every later step is exact (double precision)"""
    import numpy as np

    covariance = ORIGINAL_COVARIANCE

    def covariance_with_rows(rows):
        cov = covariance(rows)
        cov["rows"] = rows
        return cov

    def lane_trace(cov, h, noise, load_factor=None, release_1_0_1=False):
        if release_1_0_1:
            return ORIGINAL["lane_trace"](cov, h, noise, load_factor, True)
        book = nm.codebook(h)
        rank = book["rank"]
        channel = np.array([[complex(*value) for value in row] for row in cov["rows"]])
        precoder = np.array([[np.exp(1j * np.pi * phases[p] / 4) for phases in book["phases"]]
                             for p in range(4)])
        factor = channel @ precoder / 32.0
        loading = (4 * rank if load_factor is None else load_factor) * noise
        largest = max(float(np.sum(np.abs(factor[:, c]) ** 2)) + loading for c in range(rank))
        scale = 2.0 ** (width - 1) / np.sqrt(2.0 ** (nm.msb(int(largest)) + 1))
        scaled = factor * scale
        rounded = np.round(scaled.real) + 1j * np.round(scaled.imag)
        normal_loading = loading * scale * scale
        matrix = rounded.conj().T @ rounded + normal_loading * np.eye(rank)
        inverse = np.linalg.inv(matrix)
        mi = []
        for k in range(rank):
            value = 1.0 / (normal_loading * inverse[k, k].real)
            mi.append(int(min(max(round(32 * np.log2(max(value, 1e-300))), 0), 255)))
        return {"rank": rank, "replaced": False, "MI": mi}

    nm.covariance = covariance_with_rows
    numerics.covariance = covariance_with_rows
    publish(lane_trace)


ORIGINAL_COVARIANCE = numerics.covariance


def install_givens(width):
    """A square-root lane in fixed point: [F, 0; sqrt(L) I, I] is brought
    to upper triangular form by complex Givens rotations, whose cosines,
    sines and every rotated entry are rounded to width - 1 fraction bits.
    The right block's top rows are then Q2^H, and SINR_k + 1 is one over the
    squared norm of its column k."""
    import numpy as np

    install_root(width)
    unit = float(1 << (width - 1))

    def fixed(x):
        return (np.round(x.real * unit) + 1j * np.round(x.imag * unit)) / unit

    def lane_trace(cov, h, noise, load_factor=None, release_1_0_1=False):
        if release_1_0_1:
            return ORIGINAL["lane_trace"](cov, h, noise, load_factor, True)
        book = nm.codebook(h)
        rank = book["rank"]
        channel = np.array([[complex(*value) for value in row] for row in cov["rows"]])
        precoder = np.array([[np.exp(1j * np.pi * phases[p] / 4) for phases in book["phases"]]
                             for p in range(4)])
        factor = channel @ precoder / 32.0
        loading = (4 * rank if load_factor is None else load_factor) * noise
        largest = max(float(np.sum(np.abs(factor[:, c]) ** 2)) + loading for c in range(rank))
        scale = 1.0 / np.sqrt(2.0 ** (nm.msb(int(largest)) + 1))
        work = np.zeros((4 + rank, 2 * rank), dtype=complex)
        work[:4, :rank] = fixed(factor * scale)
        root_loading = fixed(np.array([np.sqrt(loading) * scale]))[0]
        for c in range(rank):
            work[4 + c, c] = root_loading
            work[4 + c, rank + c] = 1.0
        for j in range(rank):
            for i in range(j + 1, 4 + rank):
                a = work[j, j]
                b = work[i, j]
                if b == 0:
                    continue
                norm = np.sqrt(abs(a) ** 2 + abs(b) ** 2)
                cosine = fixed(np.array([a / norm]))[0]
                sine = fixed(np.array([b / norm]))[0]
                top = work[j].copy()
                work[j] = fixed(np.conj(cosine) * top + np.conj(sine) * work[i])
                work[i] = fixed(-sine * top + cosine * work[i])
        mi = []
        for k in range(rank):
            energy = float(np.sum(np.abs(work[:rank, rank + k]) ** 2))
            value = 1.0 / energy if energy > 0 else 2.0 ** 16
            mi.append(int(min(max(round(32 * np.log2(value)), 0), 255)))
        return {"rank": rank, "replaced": False, "MI": mi}

    publish(lane_trace)


def initialise(width, rule):
    if rule == "root":
        install_root(width)
        return
    if rule == "givens":
        install_givens(width)
        return
    install(width, rule)


def main():
    parser = argparse.ArgumentParser(description="Channel-class draws of lane variants")
    parser.add_argument("--widths", type=int, nargs="+", default=[16, 18, 20])
    parser.add_argument("--rules", nargs="+", default=["plain", "estimate"])
    parser.add_argument("--channels", type=int, default=100)
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--classes", nargs="+", default=cn.CLASSES,
                        help="class names as check_numerics.py spells them")
    parser.add_argument("--snr", type=int, nargs="+", default=list(cn.CLASS_SNR_DB))
    options = parser.parse_args()
    status = 0
    for width in options.widths:
        for rule in options.rules:
            start = time.time()
            print("== NB = %d, %s" % (width, rule), flush=True)
            initialise(width, rule)
            jobs = [(name, snr_db, 1000003 * c + 1009 * s + i)
                    for c, name in enumerate(cn.CLASSES) for s, snr_db in enumerate(cn.CLASS_SNR_DB)
                    for i in range(options.channels)
                    if name in options.classes and snr_db in options.snr]
            with multiprocessing.Pool(options.workers, initialise, (width, rule)) as pool:
                draws = pool.map(cn.class_draw, jobs, chunksize=4)
            worse = [d for d in draws if d["loss"] > cn.HIGH_RANK_COST and d["old_loss"] <= cn.HIGH_RANK_COST]
            lose = [d for d in draws if d["loss"] > cn.HIGH_RANK_COST]
            higher = [d for d in draws if d["higher_rank"] and d["loss"] > cn.HIGH_RANK_COST]
            high = [d for d in draws if d["class"] in ("rank one", "Rician K = 20 dB") and d["snr"] >= 25]
            print("   %d channels: %d lose over %.2f bit (%d where release 1.0.1 lost no more, worst %.2f); "
                  "%d take a higher rank at that cost (worst %.2f); rank one and K = 20 dB at 25 dB up: "
                  "worst layer %.1f LSB above MMSE; %.0f s" % (
                      len(draws), len(lose), cn.HIGH_RANK_COST, len(worse),
                      max([d["loss"] for d in worse] or [0.0]), len(higher),
                      max([d["loss"] for d in higher] or [0.0]),
                      max(d["excess"] for d in high), time.time() - start), flush=True)
            cells = {}
            for d in worse + higher:
                key = (d["class"], d["snr"])
                cells[key] = cells.get(key, 0) + 1
            for (name, snr_db), count in sorted(cells.items()):
                print("   %-18s %2d dB %d" % (name, snr_db, count))
            if worse or higher:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
