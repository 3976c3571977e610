#!/usr/bin/env python3
# ============================================================================
# check_numerics.py      Model checks against floating point and TS 38.214
# ============================================================================

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numerics as nm  # noqa: E402
import tables  # noqa: E402

MI_TOLERANCE = 1.0
MIN_LN = 512
MIN_GRAM_DIAGONAL = 1024
MAX_CONDITION = 100.0
HIGH_SNR_EXCESS = 24
HIGH_RANK_COST = 0.25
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
            if condition > MAX_CONDITION or nm.normalize_value(trace["L"], trace["e"]) < MIN_LN:
                continue
            for k, value in enumerate(sinr):
                reference = 32 * np.log2(value)
                if 1 <= reference <= 254:
                    worst = max(worst, abs(trace["MI"][k] - reference))
                    compared += 1
    return worst, compared


def check_sinr():
    worst, compared = sinr_errors(MIN_GRAM_DIAGONAL)
    report("MI within %.1f LSB of 32 log2(SINR + 1), cond(A) < %d, Ln >= %d, Gram diagonal >= %d"
           % (MI_TOLERANCE, MAX_CONDITION, MIN_LN, MIN_GRAM_DIAGONAL),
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


def rician_rows(rng, snr_db, noise, k_db):
    """H = g u^T, plus a scattered part k_db below it where given, at a
    per-element SNR of snr_db over NOISE"""
    amplitude = np.sqrt(noise * 10 ** (snr_db / 10.0) * 1024)
    g = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / np.sqrt(2) for _ in range(4)]
    u = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / np.sqrt(2) for _ in range(4)]
    rows = []
    for r in range(4):
        row = []
        for p in range(4):
            value = g[r] * u[p]
            if k_db is not None:
                k = 10 ** (k_db / 10.0)
                scatter = complex(rng.gauss(0, 1), rng.gauss(0, 1)) / np.sqrt(2)
                value = np.sqrt(k / (k + 1)) * value + np.sqrt(1 / (k + 1)) * scatter
            value *= amplitude
            row.append((nm.sat(int(round(value.real)), 16), nm.sat(int(round(value.imag)), 16)))
        rows.append(row)
    return rows


def choose(cov, noise):
    """Hypothesis with the largest summed MI, the lower index on ties"""
    sums = [sum(nm.lane_mi(cov, h, noise)) for h in range(96)]
    return max(range(96), key=lambda h: (sums[h], -h))


def check_high_snr():
    # H[r][p] = 16000 with NOISE 64: rank 1, h = 0
    cov = nm.covariance([[(16000, 0)] * 4 for _ in range(4)])
    chosen = choose(cov, 64)
    report("flat rank-one channel at 36 dB chooses h 0 with MI 255",
           chosen == 0 and nm.lane_mi(cov, 0, 64) == [255], "h %d" % chosen)

    # Every layer against floating point, and the choice against the best
    # clamped floating point sum, where a higher rank than that best may
    # cost at most a quarter bit
    rng = random.Random(23)
    excess = 0.0
    higher = 0
    costliest = 0.0
    losses = []
    channels = 0
    for k_db in (None, 20.0):
        for snr_db in (25, 30, 35, 40):
            for _ in range(20):
                noise = rng.choice([16, 64, 256, 1024, 4096])
                cov = nm.covariance(rician_rows(rng, snr_db, noise, k_db))
                capacity = []
                for h in range(96):
                    reference = float_layer_mi(cov, h, noise)
                    for value, exact in zip(nm.lane_mi(cov, h, noise), reference):
                        excess = max(excess, value - min(exact, 255.0))
                    capacity.append(sum(min(exact, 255.0) for exact in reference) / 32)
                chosen = choose(cov, noise)
                best = max(range(96), key=lambda h: capacity[h])
                losses.append(capacity[best] - capacity[chosen])
                if nm.codebook(chosen)["rank"] > nm.codebook(best)["rank"]:
                    cost = capacity[best] - capacity[chosen]
                    costliest = max(costliest, cost)
                    higher += cost > HIGH_RANK_COST
                channels += 1
    report("rank-one and K = 20 dB channels at 25 to 40 dB: no layer over %d LSB above MMSE"
           % HIGH_SNR_EXCESS, excess <= HIGH_SNR_EXCESS,
           "%d channels, worst %.1f LSB" % (channels, excess))
    report("rank-one and K = 20 dB channels at 25 to 40 dB: no higher rank costing over %.2f bits"
           % HIGH_RANK_COST, higher == 0,
           "%d of %d channels, worst %.2f bits; any choice lost at most %.2f bits, %.3f on average"
           % (higher, channels, costliest, max(losses), sum(losses) / len(losses)))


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
    check_codebook()
    check_gram()
    check_sinr()
    check_high_snr()
    check_rank_three_loading()
    check_reciprocal()
    check_tables()
    failed = results.count(False)
    print("%d checks, %d failed" % (len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
