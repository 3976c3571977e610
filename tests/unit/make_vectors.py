#!/usr/bin/env python3
# ============================================================================
# make_vectors.py        Covariance and lane vectors from the numeric model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import numerics as nm  # noqa: E402

MASK24 = (1 << 24) - 1


def pack_rows(rows):
    value = 0
    for r, row in enumerate(rows):
        value |= nm.pack_word(row) << (128 * r)
    return value


def pack_cov(cov):
    diag = 0
    for i, entry in enumerate(cov["diag"]):
        diag |= (entry & MASK24) << (24 * i)
    off_re = 0
    off_im = 0
    for i, (re, im) in enumerate(cov["off"]):
        off_re |= (re & MASK24) << (24 * i)
        off_im |= (im & MASK24) << (24 * i)
    return (diag << 288) | (off_re << 144) | off_im


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

def random_channel(rng, scale):
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
            for _ in range(4)]


def full_scale_channel(rng):
    values = (-32768, 32767, -32768, 32767, 0)
    return [[(rng.choice(values), rng.choice(values)) for _ in range(4)] for _ in range(4)]


def near_singular_channel(rng, scale, layers):
    # Sum of a few outer products plus a small perturbation
    rows = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for _ in range(layers):
        u = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        for r in range(4):
            for p in range(4):
                product = u[r] * v[p] * scale / (2.5 * layers)
                rows[r][p][0] += product.real
                rows[r][p][1] += product.imag
    result = []
    for r in range(4):
        row = []
        for p in range(4):
            re = int(round(rows[r][p][0])) + rng.randint(-2, 2)
            im = int(round(rows[r][p][1])) + rng.randint(-2, 2)
            row.append((max(-32768, min(32767, re)), max(-32768, min(32767, im))))
        result.append(row)
    return result


def random_hermitian(rng):
    # Any 24-bit values, not necessarily positive semidefinite
    return {
        "diag": [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(4)],
        "off": [(rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-(1 << 23), (1 << 23) - 1))
                for _ in range(6)],
    }


def channel(rng, kind):
    if kind == "zero":
        return [[(0, 0)] * 4 for _ in range(4)]
    if kind == "full":
        return full_scale_channel(rng)
    if kind == "singular":
        return near_singular_channel(rng, rng.choice([3000, 20000, 32767]), rng.randint(1, 3))
    return random_channel(rng, rng.choice([1, 40, 700, 4000, 12000, 32767]))


def noise_value(rng):
    choice = rng.random()
    if choice < 0.08:
        return 0
    if choice < 0.14:
        return 0xFFFFFF
    if choice < 0.20:
        return rng.randint(1, 16)
    if choice < 0.90:
        return int(10 ** rng.uniform(0.5, 6.5))
    return rng.randint(0, 0xFFFFFF)


def tie_counts(step, number, reached):
    """Exact rounding ties of a step's scaling, by the parity that the
    quotient takes"""
    counts = {}
    shift = step["f"] - nm.ENTRY_TOP
    if shift <= 0:
        return counts
    for key, value in step["Y"].items():
        for part in (0, 1) if key[0] != key[1] else (0,):
            remainder = value[part] - ((value[part] >> shift) << shift)
            if remainder == 1 << (shift - 1):
                name = "step %d tie, %s quotient" % (number + 1, "odd" if (value[part] >> shift) & 1 else "even")
                counts[name] = counts.get(name, reached[name]) + 1
    return counts


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, width_bits, values):
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--covariances", type=int, default=1500)
    parser.add_argument("--hypotheses", type=int, default=3000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected value to check the bench")
    options = parser.parse_args()
    rng = random.Random(options.seed)
    os.makedirs(options.directory, exist_ok=True)

    kinds = ["zero", "full", "singular"] + ["random"] * 7

    # Covariance unit
    rows_list = [channel(rng, "zero"), [[(-32768, -32768)] * 4 for _ in range(4)],
                 [[(32767, -32768)] * 4 for _ in range(4)]]
    while len(rows_list) < options.covariances:
        rows_list.append(channel(rng, rng.choice(kinds)))
    expected_cov = [pack_cov(nm.covariance(rows)) for rows in rows_list]
    if options.corrupt:
        expected_cov[len(expected_cov) // 2] ^= 1 << 200
    write_lines(os.path.join(options.directory, "cov_rows.hex"), 512,
                [pack_rows(rows) for rows in rows_list])
    write_lines(os.path.join(options.directory, "cov_expected.hex"), 384, expected_cov)

    # Lane: every hypothesis for a few special cases, then random picks
    cases = []
    specials = [
        (nm.covariance(channel(rng, "zero")), 0),
        (nm.covariance(channel(rng, "zero")), 4096),
        (nm.covariance([[(-32768, -32768)] * 4 for _ in range(4)]), 0xFFFFFF),
        (nm.covariance(full_scale_channel(rng)), 0),
        (nm.covariance(near_singular_channel(rng, 32767, 1)), 3),
        (nm.covariance(random_channel(rng, 8000)), 0xFFFFFF),
        (random_hermitian(rng), 1000),
        (nm.covariance([[(16000, 0)] * 4 for _ in range(4)]), 64),
        (nm.covariance(near_singular_channel(rng, 20000, 1)), 16),
        (nm.covariance(near_singular_channel(rng, 20000, 1)), 0),
        (nm.covariance(near_singular_channel(rng, 3000, 2)), 1),
    ]
    for cov, noise in specials:
        for h in range(96):
            cases.append((cov, h, noise))
    while len(cases) < options.hypotheses:
        if rng.random() < 0.1:
            cov = random_hermitian(rng)
        else:
            cov = nm.covariance(channel(rng, rng.choice(kinds)))
        noise = noise_value(rng)
        for h in rng.sample(range(96), 6):
            cases.append((cov, h, noise))
    rng.shuffle(cases)

    inputs = []
    expected = []
    reached = {"computed": 0, "step 1 void": 0, "step 2 void": 0, "det 0 or less": 0,
               "step scaled up": 0, "step rounded": 0, "step 1 tie, even quotient": 0, "step 1 tie, odd quotient": 0,
               "step 2 tie, even quotient": 0, "step 2 tie, odd quotient": 0}
    for cov, h, noise in cases:
        trace = nm.lane_trace(cov, h, noise)
        values = trace["MI"]
        for k, entry in enumerate(trace["layers"]):
            result = trace["halves"][k >> 1]
            if result["first"]["X"] is None:
                reached["step 1 void"] += 1
            elif result["second"]["X"] is None:
                reached["step 2 void"] += 1
            elif result["det"] <= 0:
                reached["det 0 or less"] += 1
            else:
                reached["computed"] += 1
            for number, step in enumerate((result["first"], result["second"])):
                if step is not None and step["f"] is not None:
                    reached["step scaled up" if step["f"] < nm.ENTRY_TOP else "step rounded"] += 1
                    reached.update(tie_counts(step, number, reached))
        packed = len(values) - 1
        for k, value in enumerate(values):
            packed |= value << (8 + 8 * k)
        inputs.append((h << 408) | (noise << 384) | pack_cov(cov))
        expected.append(packed)
    if options.corrupt:
        expected[len(expected) // 2] ^= 1 << 8
    write_lines(os.path.join(options.directory, "lane_input.hex"), 416, inputs)
    write_lines(os.path.join(options.directory, "lane_expected.hex"), 40, expected)

    # Every outcome of a used layer, both directions of a step's scaling and
    # exact ties of both steps must be reached
    print("reached: %s" % ", ".join("%s %d" % item for item in sorted(reached.items())))
    if not all(reached.values()):
        print("FAIL vectors miss a rule of the lane")
        return 1

    with open(os.path.join(options.directory, "counts.txt"), "w") as handle:
        handle.write("+covariances=%d +hypotheses=%d\n" % (len(rows_list), len(cases)))
    print("%d covariance vectors, %d hypotheses" % (len(rows_list), len(cases)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
