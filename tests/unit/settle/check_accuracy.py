#!/usr/bin/env python3
# =============================================================================
# check_accuracy.py  Bond-length accuracy of the SETTLE model
# =============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import settle  # noqa: E402
from fixed import rnd  # noqa: E402
from make_cases import rotation  # noqa: E402

LSB = 2.0**-20
MODELS = {"tip3p": (0.09572, 0.15139), "spc": (0.1, 0.16330)}
M_O, M_H = 15.9994, 1.008
DT = 0.002
WATERS = 3000
LIMIT_LSB = 3.5

# =============================================================================
# Double-precision SETTLE, same construction as the fixed-point model
# =============================================================================


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def unit(a):
    n = math.sqrt(dot(a, a))
    return [x / n for x in a]


def settle_double(old, new, d_oh, d_hh):
    rc = d_hh / 2
    height = math.sqrt(d_oh * d_oh - rc * rc)
    ra = 2 * M_H * height / (M_O + 2 * M_H)
    rb = height - ra
    wh = M_H / (M_O + 2 * M_H)
    b0 = [old[1][k] - old[0][k] for k in range(3)]
    c0 = [old[2][k] - old[0][k] for k in range(3)]
    b1 = [new[1][k] - new[0][k] for k in range(3)]
    c1 = [new[2][k] - new[0][k] for k in range(3)]
    s = [b1[k] + c1[k] for k in range(3)]
    zn = unit(cross(b0, c0))
    xn = unit(cross(cross(b0, c0), s))
    yn = cross(zn, xn)
    frame = lambda v: [dot(xn, v), dot(yn, v), dot(zn, v)]
    b0d, c0d, b1o, c1o = frame(b0), frame(c0), frame(b1), frame(c1)
    a1 = [-wh * (b1o[k] + c1o[k]) for k in range(3)]
    b1d = [b1o[k] + a1[k] for k in range(3)]
    c1d = [c1o[k] + a1[k] for k in range(3)]
    sphi = a1[2] / ra
    cphi = math.sqrt(1 - sphi * sphi)
    spsi = (b1d[2] - c1d[2]) / (2 * rc * cphi)
    cpsi = math.sqrt(1 - spsi * spsi)
    ya2, xb2 = ra * cphi, -rc * cpsi
    t1, t2 = -rb * cphi, rc * spsi * sphi
    yb2, yc2 = t1 - t2, t1 + t2
    alpha = xb2 * (b0d[0] - c0d[0]) + b0d[1] * yb2 + c0d[1] * yc2
    beta = xb2 * (c0d[1] - b0d[1]) + b0d[0] * yb2 + c0d[0] * yc2
    gamma = b0d[0] * b1d[1] - b1d[0] * b0d[1] + c0d[0] * c1d[1] - c1d[0] * c0d[1]
    r2 = alpha * alpha + beta * beta
    sth = (alpha * gamma - beta * math.sqrt(r2 - gamma * gamma)) / r2
    cth = math.sqrt(1 - sth * sth)
    placed = [[-ya2 * sth, ya2 * cth, a1[2]],
              [xb2 * cth - yb2 * sth, xb2 * sth + yb2 * cth, b1d[2]],
              [-xb2 * cth - yc2 * sth, -xb2 * sth + yc2 * cth, c1d[2]]]
    centre = [new[0][k] + wh * s[k] for k in range(3)]
    return [[centre[k] + xn[k] * p[0] + yn[k] * p[1] + zn[k] * p[2] for k in range(3)] for p in placed]


# =============================================================================
# Thermal waters
# =============================================================================

def check(name, seed):
    d_oh, d_hh = MODELS[name]
    rc = d_hh / 2
    height = math.sqrt(d_oh * d_oh - rc * rc)
    ra = 2 * M_H * height / (M_O + 2 * M_H)
    rb = height - ra
    dt_q = int(round(DT * 2**24))
    params = {"dt_q": dt_q, "inv_dt": int(round(256 / DT)),
              "settle_p": settle.settle_params(d_oh, d_hh, M_O, M_H)}
    rng = random.Random(seed)
    masses = [M_O, M_H, M_H]
    worst_bond = worst_double = worst_centre = 0.0
    histogram = {}
    for _ in range(WATERS):
        turn = rotation(rng)
        centre = [rng.uniform(-6.0, 6.0) for _ in range(3)]
        local = [[0.0, ra, 0.0], [-rc, -rb, 0.0], [rc, -rb, 0.0]]
        old = [[centre[i] + sum(turn[i][j] * p[j] for j in range(3)) for i in range(3)] for p in local]
        drift = [rng.gauss(0, math.sqrt(2.494 / sum(masses))) for _ in range(3)]
        spin = [rng.gauss(0, 14.0) for _ in range(3)]
        start, vel = [], []
        for atom in range(3):
            arm = [old[atom][i] - centre[i] for i in range(3)]
            swirl = cross(spin, arm)
            vel.append([int(round((drift[i] + swirl[i] + DT * rng.gauss(0, 1000.0) / masses[atom]) * 2**24))
                        for i in range(3)])
            start.append([int(round(c * 2**24)) for c in old[atom]])
        pos = [[start[a][i] + rnd(vel[a][i] * dt_q, 24) for i in range(3)] for a in range(3)]
        state = {"pos": [list(p) for p in pos], "vel": [list(v) for v in vel]}
        settle.settle_water(state, 0, 1, 2, params)
        final = [[c / 2**24 for c in p] for p in state["pos"]]
        length = lambda p, q: math.sqrt(sum((p[k] - q[k]) ** 2 for k in range(3)))
        error = max(abs(length(final[0], final[1]) - d_oh), abs(length(final[0], final[2]) - d_oh),
                    abs(length(final[1], final[2]) - d_hh)) / LSB
        worst_bond = max(worst_bond, error)
        histogram[int(error)] = histogram.get(int(error), 0) + 1
        reference = settle_double([[c / 2**24 for c in p] for p in start],
                                  [[c / 2**24 for c in p] for p in pos], d_oh, d_hh)
        worst_double = max(worst_double, max(abs(reference[a][k] - final[a][k])
                                             for a in range(3) for k in range(3)) / LSB)
        shift = max(abs(sum(masses[a] * (state["pos"][a][k] - pos[a][k]) for a in range(3))) / sum(masses)
                    for k in range(3)) / 16.0
        worst_centre = max(worst_centre, shift)
    print("%-6s %d waters: worst bond error %.2f LSB, histogram %s, worst distance from the "
          "double-precision solution %.2f LSB, worst centre-of-mass shift %.2f LSB"
          % (name, WATERS, worst_bond, sorted(histogram.items()), worst_double, worst_centre))
    return worst_bond <= LIMIT_LSB


if __name__ == "__main__":
    results = [check(name, 11) for name in MODELS]
    print("%d passed, %d failed" % (sum(results), len(results) - sum(results)))
    sys.exit(0 if all(results) else 1)
