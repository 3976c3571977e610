#!/usr/bin/env python3
# ============================================================================
# check_numerics.py      Model checks against floating point and TS 38.214
# ============================================================================

import argparse
import multiprocessing
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import minors_lane as previous  # noqa: E402
import numerics as nm  # noqa: E402
import tables  # noqa: E402

MI_TOLERANCE = 1.0
MIN_GRAM_DIAGONAL = 1024
MAX_CONDITION = 100.0
HIGH_SNR_EXCESS = 24
HIGH_RANK_COST = 0.25
CLASS_CHANNELS = 10
RECIPROCAL_TOLERANCE = 5.0

results = []


def report(name, passed, detail=""):
    results.append(passed)
    line = "%s  %s" % ("PASS" if passed else "FAIL", name)
    if detail:
        line += "  (%s)" % detail
    print(line)


# ----------------------------------------------------------------------------
# Reference precoders, TS 38.214 section 5.2.2.2.1
# ----------------------------------------------------------------------------

N1 = 2
O1 = 4
PORTS = 4


def beam(l):
    return np.array([1.0, np.exp(2j * np.pi * l / (O1 * N1))])


def co_phase(n):
    return np.exp(1j * np.pi * n / 2)


def k1_two_layers(i13):
    # Table 5.2.2.2.1-3, column N1 = 2, N2 = 1
    return {0: 0, 1: O1}[i13]


def k1_three_four_layers(i13):
    # Table 5.2.2.2.1-4, column N1 = 2, N2 = 1
    return {0: O1}[i13]


def standard_precoder(rank, i11, i13, i2):
    l = i11
    phi = co_phase(i2)
    v = beam(l)
    if rank == 1:
        columns = [np.concatenate([v, phi * v])]
    elif rank == 2:
        w = beam(l + k1_two_layers(i13))
        columns = [np.concatenate([v, phi * v]), np.concatenate([w, -phi * w])]
    else:
        w = beam(l + k1_three_four_layers(i13))
        columns = [np.concatenate([v, phi * v]), np.concatenate([w, phi * w]),
                   np.concatenate([v, -phi * v]), np.concatenate([w, -phi * w])][:rank]
    return np.stack(columns, axis=1) / np.sqrt(rank * PORTS)


def standard_indices():
    for i11 in range(N1 * O1):
        for i2 in range(4):
            yield (1, i11, 0, i2)
    for i11 in range(N1 * O1):
        for i13 in range(2):
            for i2 in range(2):
                yield (2, i11, i13, i2)
    for rank in (3, 4):
        for i11 in range(N1 * O1):
            for i2 in range(2):
                yield (rank, i11, 0, i2)


def model_precoder(h):
    book = nm.codebook(h)
    phases = np.array(book["phases"]).T
    return np.exp(1j * np.pi * phases / 4)


def check_codebook():
    books = [nm.codebook(h) for h in range(96)]
    counts = [sum(1 for book in books if book["rank"] == rank) for rank in range(1, 5)]
    report("codebook has 96 entries split 32/32/16/16", counts == [32, 32, 16, 16],
           "counts %s" % counts)

    modulus = True
    orthogonal = True
    for h in range(96):
        w = model_precoder(h)
        modulus &= bool(np.allclose(np.abs(w), 1.0, atol=1e-12))
        gram = w.conj().T @ w
        orthogonal &= bool(np.allclose(gram, PORTS * np.eye(w.shape[1]), atol=1e-9))
    report("precoder entries have unit modulus", modulus)
    report("precoder columns are mutually orthogonal", orthogonal)

    mismatched = []
    for h, book in enumerate(books):
        reference = standard_precoder(book["rank"], book["i11"], book["i13"], book["i2"])
        scaled = model_precoder(h) / np.sqrt(4 * book["rank"])
        if not np.allclose(scaled, reference, atol=1e-12):
            mismatched.append(h)
    report("every precoder matches its TS 38.214 index set", not mismatched,
           "mismatched h %s" % mismatched if mismatched else "")

    unmatched = 0
    for rank, i11, i13, i2 in standard_indices():
        reference = standard_precoder(rank, i11, i13, i2)
        found = any(np.allclose(model_precoder(h) / np.sqrt(4 * rank), reference, atol=1e-12)
                    for h in range(96) if books[h]["rank"] == rank)
        unmatched += 0 if found else 1
    report("the 96 precoders cover the TS 38.214 codebook", unmatched == 0,
           "%d standard precoders not found" % unmatched if unmatched else "")


# ----------------------------------------------------------------------------
# Gram matrix against floating point
# ----------------------------------------------------------------------------

def random_rows(rng, scale):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
            for _ in range(4)]


def float_matrix(cov):
    matrix = nm.full_matrix(cov)
    return np.array([[complex(*matrix[p][q]) for q in range(4)] for p in range(4)])


def stored_rotation_gram(cov, h):
    # Sum of R[p][q] e^(j pi d / 4) with 1/sqrt(2) taken as the stored K / 2^16
    half = nm.K / 65536.0
    points = [1, complex(half, half), 1j, complex(-half, half),
              -1, complex(-half, -half), -1j, complex(half, -half)]
    phases = nm.codebook(h)["phases"]
    matrix = float_matrix(cov)
    rank = len(phases)
    result = np.zeros((rank, rank), dtype=complex)
    for a in range(rank):
        for b in range(rank):
            for p in range(4):
                for q in range(4):
                    result[a, b] += matrix[p, q] * points[(phases[b][q] - phases[a][p]) % 8]
    return result


def gram_errors(cov, h):
    exact = model_precoder(h)
    matrix = float_matrix(cov)
    reference = exact.conj().T @ matrix @ exact
    stored = stored_rotation_gram(cov, h)
    g = nm.gram(cov, nm.codebook(h)["phases"])
    worst_stored = 0.0
    worst_excess = 0.0
    for (a, b), (g_re, g_im) in g.items():
        parts = [(g_re, reference[a, b].real, stored[a, b].real)]
        if a != b:
            parts.append((g_im, reference[a, b].imag, stored[a, b].imag))
        for value, exact_value, stored_value in parts:
            worst_stored = max(worst_stored, abs(value - stored_value))
            bound = 0.5 + K_ERROR * np.sum(np.abs(matrix)) * 2 + 1e-6
            worst_excess = max(worst_excess, abs(value - exact_value) - bound)
    return worst_stored, worst_excess


K_ERROR = abs(nm.K / 65536.0 - 1 / np.sqrt(2))


def check_gram():
    rng = random.Random(7)
    for rank, h in ((1, 13), (2, 45), (3, 71), (4, 91)):
        worst_stored = 0.0
        worst_excess = -1.0
        for _ in range(50):
            cov = nm.covariance(random_rows(rng, rng.choice([1000, 8000, 32767])))
            stored, excess = gram_errors(cov, h)
            worst_stored = max(worst_stored, stored)
            worst_excess = max(worst_excess, excess)
        report("rank %d Gram (h %d) within 1 LSB of floating point, 1/sqrt(2) = K/2^16"
               % (rank, h), worst_stored <= 1.0, "worst %.3f LSB" % worst_stored)
        report("rank %d Gram (h %d) within 0.5 LSB + K error of exact W^H R W" % (rank, h),
               worst_excess <= 0.0)


# ----------------------------------------------------------------------------
# SINR and mutual information against floating point MMSE
# ----------------------------------------------------------------------------

def float_sinr_plus_one(cov, h, noise, load_factor=None):
    w = model_precoder(h)
    rank = w.shape[1]
    loading = (4 * rank if load_factor is None else load_factor) * noise
    a = w.conj().T @ float_matrix(cov) @ w + loading * np.eye(rank)
    inverse = np.linalg.inv(a)
    return [1.0 / (loading * inverse[k, k].real) for k in range(rank)], np.linalg.cond(a)


def correlated_rows(rng):
    # A few outer products plus a weak independent part, so that det(A) is small
    # against the products that form it
    layers = rng.randint(1, 3)
    scale = rng.choice([3000, 12000, 25000])
    spread = rng.choice([0.02, 0.1, 0.3]) * scale
    u = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(layers)]
    v = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(layers)]
    rows = []
    for r in range(4):
        row = []
        for p in range(4):
            value = sum(u[i][r] * v[i][p] for i in range(layers)) * scale / 3
            value += complex(rng.gauss(0, spread), rng.gauss(0, spread))
            row.append((nm.sat(int(value.real), 16), nm.sat(int(value.imag), 16)))
        rows.append(row)
    return rows


def sinr_errors(minimum_diagonal):
    """Worst MI error against floating point MMSE from the unquantized Gram
    matrix, over layers with cond(A) < 100, n(L) >= 512 and every Gram
    diagonal at least minimum_diagonal"""
    rng = random.Random(11)
    worst = 0.0
    compared = 0
    for trial in range(400):
        if trial % 4 == 3:
            cov = nm.covariance(random_rows(rng, rng.choice([20, 60, 200])))
            noise = rng.randint(1, 9)
        elif trial % 2:
            cov = nm.covariance(correlated_rows(rng))
            noise = int(10 ** rng.uniform(0, 6))
        else:
            cov = nm.covariance(random_rows(rng, rng.choice([2000, 8000, 20000])))
            noise = rng.choice([3, 30, 300, 3000, 30000, 300000])
        for h in range(trial % 5, 96, 5):
            trace = nm.lane_trace(cov, h, noise)
            if min(trace["G"][(c, c)][0] for c in range(trace["rank"])) < minimum_diagonal:
                continue
            sinr, condition = float_sinr_plus_one(cov, h, noise)
            if condition > MAX_CONDITION:
                continue
            for k, value in enumerate(sinr):
                reference = 32 * np.log2(value)
                if 1 <= reference <= 254:
                    worst = max(worst, abs(trace["MI"][k] - reference))
                    compared += 1
    return worst, compared


def check_sinr():
    worst, compared = sinr_errors(MIN_GRAM_DIAGONAL)
    report("MI within %.1f LSB of 32 log2(SINR + 1), cond(A) < %d, Gram diagonal >= %d"
           % (MI_TOLERANCE, MAX_CONDITION, MIN_GRAM_DIAGONAL),
           compared > 4000 and worst <= MI_TOLERANCE,
           "%d layers, worst %.3f LSB" % (compared, worst))

    # Without the diagonal bound, the covariance rounding alone exceeds it
    worst, compared = sinr_errors(0)
    report("small Gram diagonals exceed %.1f LSB without the bound" % MI_TOLERANCE,
           worst > MI_TOLERANCE, "%d layers, worst %.3f LSB" % (compared, worst))


# ----------------------------------------------------------------------------
# Rank-one and near-rank-one channels at high SNR
# ----------------------------------------------------------------------------

def float_layer_mi(cov, h, noise):
    sinr, _ = float_sinr_plus_one(cov, h, noise)
    return [32 * np.log2(value) for value in sinr]


def choose(cov, noise, lane=None):
    """Hypothesis with the largest summed MI, the lower index on ties, of the
    present lane or of another lane_mi"""
    lane = nm.lane_mi if lane is None else lane
    sums = [sum(lane(cov, h, noise)) for h in range(96)]
    return max(range(96), key=lambda h: (sums[h], -h))


def float_capacity(cov, h, noise):
    """Summed MMSE MI of h in bits, each layer clamped to 0 .. 255 LSB"""
    return sum(min(max(value, 0.0), 255.0) for value in float_layer_mi(cov, h, noise)) / 32


# Channels of the lane's high-SNR cases: NOISE and est_data of rows 0 to 3,
# the hypothesis that release 1.0.1 reported where it was right, and the
# earlier lane that chose more than a quarter bit below the best, if any.
# The rank 4 hypotheses of i1,1 = l and l + 4 hold the same columns in
# another order, so either is right where the best is one of them.
RELEASE_1_0_1 = ("release 1.0.1", lambda cov, h, noise: previous.lane_mi(cov, h, noise, release_1_0_1=True))
COMMIT_603ABDE = ("the lane of commit 603abde", lambda cov, h, noise: previous.lane_mi(cov, h, noise))

HIGH_SNR_CASES = [
    ("flat H = 16000 at 36 dB", 0x40, [0x00003E8000003E8000003E8000003E80] * 4, None, RELEASE_1_0_1),
    ("one strong beam at 18.5 dB", 0x1F,
     [0x071efe1f03b9f981027f071d064f035f, 0xfa2f00dafd2303f10052facdfb93fd1c,
      0x0044031f029903e7fc2cfe7efd0f0229, 0xfacefdd7fa0d01570292fa21fe68f992], 83, None),
    ("correlated at 28.3 dB", 0x4,
     [0xfa380459fc1603a5fb52032bfa080558, 0xfce804edfd2e0195fc1f01fcfc0504b0,
      0xfa5e06b1f96d03a2fc3306c3fc580880, 0xfab00320face00d2fba901acfc4504fa], 80, None),
    ("correlated at 40.1 dB", 0x10,
     [0x324416f71eaa0af826eef6b11ea1edab, 0x272c16180e8b1c593b2a1fd43bc9f055,
      0xfa4fe581f678ec97365710153de3e3e6, 0xfefbe256eac9c3503079e0f331c3cf30], 82, None),
    ("rank one at 39.3 dB", 0x10,
     [0xf9c40899fff70526075bfb8405a4fb40, 0xfebe1a5a06ef0abf092eecab0542ee74,
      0xd75ea842d73fe8db02fb4e620cb341ed, 0xd07ed317e09cfbaf1585307918802637], None, RELEASE_1_0_1),
    ("Rician K = 20 dB at 30 dB", 0x40,
     [0xe67df61dd78e12490ff91bda2ef220b6, 0x00afecffecddef49f55210d0fc781e31,
      0x11d4fae10ee9e7f3f2d1fa3ae1d901dc, 0xeda60d9ef952243217cd05c2281aeeb2], None, COMMIT_603ABDE),
    ("correlated (rho 0.9) at 40 dB", 0x4,
     [0xf0f0187fea39173cec90115cf10a0de1, 0xf86d19e1f17816e5f3b114cbf83212c3,
      0xf91112c7f0b810d7ee0010f0f2a70caa, 0xf0681352e9681138e9251042ee740ec9], None, COMMIT_603ABDE),
]


def check_high_snr_cases():
    for name, noise, words, released, earlier in HIGH_SNR_CASES:
        cov = nm.covariance([nm.unpack_word(word) for word in words])
        capacity = [float_capacity(cov, h, noise) for h in range(96)]
        best = max(range(96), key=lambda h: capacity[h])
        chosen = choose(cov, noise)
        cost = capacity[best] - capacity[chosen]
        report("%s: choice within %.2f bit of the floating point best" % (name, HIGH_RANK_COST),
               cost <= HIGH_RANK_COST and (released is None or chosen == released),
               "h %d, best h %d, %.2f bits" % (chosen, best, cost))
        if earlier:
            label, lane = earlier
            wrong = choose(cov, noise, lane)
            cost = capacity[best] - capacity[wrong]
            report("%s: the same check fails on %s" % (name, label), cost > HIGH_RANK_COST,
                   "h %d, %.2f bits" % (wrong, cost))


# ----------------------------------------------------------------------------
# Channel classes at 10 to 40 dB
# ----------------------------------------------------------------------------

CLASSES = ["i.i.d.", "rho 0.7", "rho 0.9", "Rician K = 10 dB", "Rician K = 20 dB", "rank one"]
CLASS_SNR_DB = (10, 15, 20, 25, 30, 35, 40)
CLASS_NOISE = (4, 16, 64, 256, 1024)


def class_channel(rng, name):
    """4 x 4 channel of a class, before scaling"""
    def gaussian(shape):
        return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)

    g = gaussian((4, 4))
    if name == "i.i.d.":
        return g
    if name.startswith("rho"):
        rho = float(name.split()[1])
        r = np.array([[rho ** abs(i - j) for j in range(4)] for i in range(4)])
        values, vectors = np.linalg.eigh(r)
        root = vectors @ np.diag(np.sqrt(values)) @ vectors.T
        return root @ g @ root.T
    outer = np.outer(gaussian(4), gaussian(4))
    if name == "rank one":
        return outer
    k = 10 ** (float(name.split()[3]) / 10)
    return np.sqrt(k / (k + 1)) * outer + np.sqrt(1 / (k + 1)) * g


def class_rows(h, snr_db, noise):
    """Scaled so that the mean of |H[r][p]|^2 2^-10 over NOISE is the SNR,
    rounded and saturated to 16 bits"""
    h = h / np.sqrt(np.mean(np.abs(h) ** 2)) * np.sqrt(noise * 10 ** (snr_db / 10.0) * 1024)
    return [[(nm.sat(int(round(h[r, p].real)), 16), nm.sat(int(round(h[r, p].imag)), 16))
             for p in range(4)] for r in range(4)]


def class_draw(job):
    """One channel: the loss of the lane's choice and of release 1.0.1's
    against the floating point best, and each layer's excess over MMSE"""
    name, snr_db, seed = job
    rng = np.random.default_rng(seed)
    noise = CLASS_NOISE[rng.integers(len(CLASS_NOISE))]
    cov = nm.covariance(class_rows(class_channel(rng, name), snr_db, noise))
    capacity = []
    sums = []
    old_sums = []
    excess = -255.0
    for h in range(96):
        reference = [min(max(value, 0.0), 255.0) for value in float_layer_mi(cov, h, noise)]
        capacity.append(sum(reference) / 32)
        trace = nm.lane_trace(cov, h, noise)
        sums.append(sum(trace["MI"]))
        old_sums.append(sum(previous.lane_mi(cov, h, noise, release_1_0_1=True)))
        for value, exact in zip(trace["MI"], reference):
            excess = max(excess, value - exact)
    best = max(range(96), key=lambda h: capacity[h])
    chosen = max(range(96), key=lambda h: (sums[h], -h))
    old = max(range(96), key=lambda h: (old_sums[h], -h))
    return {"class": name, "snr": snr_db, "loss": capacity[best] - capacity[chosen],
            "old_loss": capacity[best] - capacity[old],
            "higher_rank": nm.codebook(chosen)["rank"] > nm.codebook(best)["rank"],
            "excess": excess}


def check_classes(count, workers):
    """count channels of each class at each SNR of CLASS_SNR_DB"""
    jobs = [(name, snr_db, 1000003 * c + 1009 * s + i)
            for c, name in enumerate(CLASSES) for s, snr_db in enumerate(CLASS_SNR_DB)
            for i in range(count)]
    if workers > 1:
        with multiprocessing.Pool(workers) as pool:
            draws = pool.map(class_draw, jobs, chunksize=4)
    else:
        draws = [class_draw(job) for job in jobs]

    worse = [d for d in draws if d["loss"] > HIGH_RANK_COST and d["old_loss"] <= HIGH_RANK_COST]
    detail = "%d channels" % len(draws)
    if worse:
        cells = {}
        for d in worse:
            cells[(d["class"], d["snr"])] = cells.get((d["class"], d["snr"]), 0) + 1
        detail += ", %d lose more (worst %.2f bits): %s" % (
            len(worse), max(d["loss"] for d in worse),
            "; ".join("%s %d dB %d" % (c, s, n) for (c, s), n in sorted(cells.items())))
    report("%d channels a class and SNR, 10 to 40 dB: no choice loses over %.2f bit where release "
           "1.0.1 lost no more" % (count, HIGH_RANK_COST), not worse, detail)

    higher = [d for d in draws if d["higher_rank"] and d["loss"] > HIGH_RANK_COST]
    report("every class, 10 to 40 dB: no higher rank than the floating point best costs over "
           "%.2f bit" % HIGH_RANK_COST, not higher,
           "%d of %d channels, worst %.2f bits" % (len(higher), len(draws),
                                                   max([d["loss"] for d in higher] or [0.0])))

    high = [d for d in draws if d["class"] in ("rank one", "Rician K = 20 dB") and d["snr"] >= 25]
    worst = max(d["excess"] for d in high)
    report("rank-one and K = 20 dB channels at 25 to 40 dB: no layer over %d LSB above MMSE"
           % HIGH_SNR_EXCESS, worst <= HIGH_SNR_EXCESS,
           "%d channels, worst %.1f LSB" % (len(high), worst))

    worst = max(d["excess"] for d in draws)
    report("every class, 10 to 40 dB: no layer over %d LSB above MMSE" % HIGH_SNR_EXCESS,
           worst <= HIGH_SNR_EXCESS, "%d channels, worst %.1f LSB" % (len(draws), worst))
    return draws


def best_per_rank(cov, noise, fixed, rank3_factor=12):
    best = {}
    for h in range(32, 96):
        rank = nm.codebook(h)["rank"]
        factor = rank3_factor if rank == 3 else None
        if fixed:
            total = sum(nm.lane_trace(cov, h, noise, load_factor=factor)["MI"]) / 32.0
        else:
            sinr, _ = float_sinr_plus_one(cov, h, noise, load_factor=factor)
            total = float(sum(np.log2(sinr)))
        best[rank] = max(best.get(rank, -1.0), total)
    return best


def order(best):
    return [best[3] > best[2], best[3] > best[4]]


def find_crossover(rng):
    # A channel whose float rank 3 total crosses rank 2 or rank 4 inside the grid
    for _ in range(40):
        cov = nm.covariance(random_rows(rng, 8000))
        grid = [int(round(10 ** (x / 10.0))) for x in range(30, 62)]
        previous = None
        for noise in grid:
            best = best_per_rank(cov, noise, fixed=False)
            current = (best[3] > best[2], best[3] > best[4])
            if previous is not None and current != previous:
                return cov, noise
            previous = current
    return None, None


def check_rank_three_loading():
    rng = random.Random(5)
    cov, noise = find_crossover(rng)
    if cov is None:
        report("rank 3 loading 12 sigma^2 orders ranks 2 to 4 like floating point", False,
               "no crossover found")
        return
    points = [int(round(noise * 10 ** (-0.1))), int(round(noise * 10 ** 0.1))]
    agree = True
    faults_seen = {8: False, 16: False}
    for point in points:
        reference = order(best_per_rank(cov, point, fixed=False))
        agree &= order(best_per_rank(cov, point, fixed=True)) == reference
        for factor in faults_seen:
            faulty = order(best_per_rank(cov, point, fixed=True, rank3_factor=factor))
            faults_seen[factor] |= faulty != reference
    report("rank 3 loading 12 sigma^2 orders ranks 2 to 4 like floating point at +/-1 dB",
           agree, "crossover near sigma^2 = %d" % noise)
    report("rank 3 loading of 8 or 16 sigma^2 misorders ranks at +/-1 dB",
           all(faults_seen.values()), "detected %s" % faults_seen)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def check_tables():
    same = True
    for path, text in tables.generated_files().items():
        try:
            with open(path, newline="") as handle:
                same &= handle.read() == text
        except OSError:
            same = False
    report("rtl/seed_table.sv and rtl/log2_table.sv match model/tables.py", same)

    seed = [int(np.floor(65536.0 / (1 + (i + 0.5) / 64) + 0.5)) for i in range(64)]
    report("SEED agrees with a floating point evaluation", seed == tables.SEED == nm.SEED)

    log2 = [int(np.floor(1024 * np.log2(1 + (f + 0.5) / 256) + 0.5)) for f in range(256)]
    report("LOG2 agrees with a floating point evaluation", log2 == tables.LOG2 == nm.LOG2)


def check_reciprocal():
    worst = 0.0
    for m in range(1 << 15, 1 << 16):
        r1 = nm.reciprocal(m)[2]
        worst = max(worst, abs(r1 - 2.0 ** 31 / m))
    report("seed and one Newton step give 2^31 / m within %.1f LSB" % RECIPROCAL_TOLERANCE,
           worst <= RECIPROCAL_TOLERANCE, "worst %.3f LSB over every m" % worst)


def main():
    parser = argparse.ArgumentParser(description="Model checks against floating point and TS 38.214")
    parser.add_argument("--channels", type=int, default=CLASS_CHANNELS,
                        help="channels of each class at each SNR (default %d)" % CLASS_CHANNELS)
    parser.add_argument("--workers", type=int, default=max(1, min(14, os.cpu_count() or 1)),
                        help="processes for the channel-class draws")
    parser.add_argument("--only-classes", action="store_true",
                        help="run only the channel-class draws")
    options = parser.parse_args()
    if options.only_classes:
        check_classes(options.channels, options.workers)
        failed = results.count(False)
        print("%d checks, %d failed" % (len(results), failed))
        return 1 if failed else 0
    check_codebook()
    check_gram()
    check_sinr()
    check_high_snr_cases()
    check_classes(options.channels, options.workers)
    check_rank_three_loading()
    check_reciprocal()
    check_tables()
    failed = results.count(False)
    print("%d checks, %d failed" % (len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
