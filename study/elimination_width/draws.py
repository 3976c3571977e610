#!/usr/bin/env python3
# ============================================================================
# draws.py               Class draws of the elimination at other widths
# ============================================================================

# Stands in for the lane in the model checks' draws, inside this process
# only: the entries are normalized to NB bits as in section 3.6 (with 18
# replaced by NB - 2), each pivot step is rounded to NB bits at its own
# scale, and the logarithm is exact. NB = 20 is the lane but for the back
# end's tables.

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import lane_width_draws as draws  # noqa: E402
import numerics  # noqa: E402


def install(width):
    top = width - 2

    def scale(x, e):
        if e <= top:
            return numerics.sat(x << (top - e), width)
        return numerics.sat(numerics.rne(x, e - top), width)

    def entry(x, i, j):
        return x[(i, j)] if i <= j else numerics.conj(x[(j, i)])

    def lane_trace(cov, h, noise, load_factor=None, release_1_0_1=False):
        if release_1_0_1:
            return draws.ORIGINAL["lane_trace"](cov, h, noise, load_factor, True)
        book = numerics.codebook(h)
        rank = book["rank"]
        g = numerics.gram(cov, book["phases"])
        loading = 4 * rank * noise
        diagonal = [g[(c, c)][0] + loading for c in range(rank)]
        e = numerics.msb(max(diagonal))
        x = {(c, c): (scale(diagonal[c], e), 0) for c in range(rank)}
        for i in range(rank):
            for j in range(i + 1, rank):
                x[(i, j)] = (scale(g[(i, j)][0], e), scale(g[(i, j)][1], e))
        mi = []
        for k in range(rank):
            matrix = dict(x)
            log_scale = top - e
            rest = list(range(rank))
            valid = True
            for pivot in [q for q in range(rank) if q != k]:
                rest.remove(pivot)
                value = matrix[(pivot, pivot)][0]
                exact = {}
                for n, i in enumerate(rest):
                    for j in rest[n:]:
                        product = numerics.cmul(entry(matrix, i, pivot), entry(matrix, pivot, j))
                        own = entry(matrix, i, j)
                        exact[(i, j)] = (value * own[0] - product[0], 0 if i == j else value * own[1] - product[1])
                largest = max(exact[(i, i)][0] for i in rest)
                if value <= 0 or largest <= 0:
                    valid = False
                    break
                f = numerics.msb(largest)
                matrix = {key: (scale(part[0], f), scale(part[1], f)) for key, part in exact.items()}
                log_scale += math.log2(value) + top - f
            if not valid or matrix[(k, k)][0] <= 0:
                mi.append(0)
                continue
            total = math.log2(matrix[(k, k)][0]) - log_scale - math.log2(loading)
            mi.append(int(min(max(round(32 * total), 0), 255)))
        return {"rank": rank, "replaced": False, "MI": mi}

    draws.publish(lane_trace)


def initialise(width, rule):
    if rule == "elimination":
        install(width)
        return
    ORIGINAL_INITIALISE(width, rule)


ORIGINAL_INITIALISE = draws.initialise
draws.initialise = initialise

if __name__ == "__main__":
    sys.exit(draws.main())
