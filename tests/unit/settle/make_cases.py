#!/usr/bin/env python3
# =============================================================================
# make_cases.py  Vectors for the SETTLE unit benches
# =============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import settle  # noqa: E402
from fixed import rnd  # noqa: E402

ATOMS = 512
D_OH, D_HH, M_O, M_H = 0.09572, 0.15139, 15.9994, 1.008
DT = 0.002
KT = 2.494


def to_word(values, top=0):
    word = top << 96
    for k, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * k)
    return word


def rotation(rng):
    a, b, c, d = [rng.gauss(0, 1) for _ in range(4)]
    n = math.sqrt(a * a + b * b + c * c + d * d)
    a, b, c, d = a / n, b / n, c / n, d / n
    return [[a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)],
            [2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)],
            [2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d]]


def thermal_water(rng, dt_q):
    """Old rigid geometry, rigid-body thermal velocity plus a force kick"""
    rc = D_HH / 2
    height = math.sqrt(D_OH * D_OH - rc * rc)
    ra = 2 * M_H * height / (M_O + 2 * M_H)
    rb = height - ra
    turn = rotation(rng)
    centre = [rng.uniform(-6.0, 6.0) for _ in range(3)]
    local = [[0.0, ra, 0.0], [-rc, -rb, 0.0], [rc, -rb, 0.0]]
    old = [[centre[i] + sum(turn[i][j] * p[j] for j in range(3)) for i in range(3)] for p in local]
    masses = [M_O, M_H, M_H]
    drift = [rng.gauss(0, math.sqrt(KT / (M_O + 2 * M_H))) for _ in range(3)]
    spin = [rng.gauss(0, 14.0) for _ in range(3)]
    positions, velocities = [], []
    for atom in range(3):
        arm = [old[atom][i] - centre[i] for i in range(3)]
        swirl = [spin[1] * arm[2] - spin[2] * arm[1],
                 spin[2] * arm[0] - spin[0] * arm[2],
                 spin[0] * arm[1] - spin[1] * arm[0]]
        velocity = [int(round((drift[i] + swirl[i] + DT * rng.gauss(0, 1000.0) / masses[atom]) * 2**24))
                    for i in range(3)]
        start = [int(round(c * 2**24)) for c in old[atom]]
        positions.append([start[i] + rnd(velocity[i] * dt_q, 24) for i in range(3)])
        velocities.append(velocity)
    return positions, velocities


def corner_water(rng, kind):
    """Inputs that drive saturations and the root unit's edge cases"""
    if kind == 0:
        spot = [rng.randrange(-2**30, 2**30) for _ in range(3)]
        return [list(spot) for _ in range(3)], [[0, 0, 0] for _ in range(3)]
    if kind == 1:
        spot = [rng.randrange(-2**28, 2**28) for _ in range(3)]
        far = [[spot[i] + rng.randrange(-2**27, 2**27) for i in range(3)] for _ in range(3)]
        return far, [[rng.randrange(-2**31, 2**31) for _ in range(3)] for _ in range(3)]
    if kind == 2:
        spot = [rng.choice([2**31 - 1 - rng.randrange(2**16), -2**31 + rng.randrange(2**16)]) for _ in range(3)]
        near = [[spot[i] + rng.randrange(-2**21, 2**21) for i in range(3)] for _ in range(3)]
        near = [[max(-2**31, min(2**31 - 1, v)) for v in p] for p in near]
        return near, [[rng.randrange(-2**26, 2**26) for _ in range(3)] for _ in range(3)]
    if kind == 3:
        base = [rng.randrange(-2**28, 2**28) for _ in range(3)]
        step = [rng.randrange(-2**20, 2**20) for _ in range(3)]
        line = [[base[i] + n * step[i] for i in range(3)] for n in range(3)]
        return line, [[rng.randrange(-2**24, 2**24) for _ in range(3)] for _ in range(3)]
    box = [rng.randrange(-2**28, 2**28) for _ in range(3)]
    junk = [[box[i] + rng.randrange(-2**22, 2**22) for i in range(3)] for _ in range(3)]
    return junk, [[rng.randrange(-2**29, 2**29) for _ in range(3)] for _ in range(3)]


def water_cases(path, seed, waters, corners):
    rng = random.Random(seed)
    dt_q = int(round(DT * 2**24))
    inv_dt = int(round(256 / DT))
    params = {
        "dt_q": dt_q,
        "inv_dt": inv_dt,
        "settle_p": settle.settle_params(D_OH, D_HH, M_O, M_H),
        "water_base": rng.randrange(256),
        "water_count": 0,
    }

    pos = [[rng.randrange(-2**31, 2**31) for _ in range(3)] for _ in range(ATOMS)]
    vel = [[rng.randrange(-2**31, 2**31) for _ in range(3)] for _ in range(ATOMS)]
    tags = [rng.randrange(2**32) for _ in range(ATOMS)]
    spares = [rng.randrange(2**32) for _ in range(ATOMS)]
    order = list(range(ATOMS))
    rng.shuffle(order)

    topo = [rng.randrange(2**64) & ~(3 << 62) | (2 << 62) for _ in range(256)]
    entries = []
    for n in range(waters + corners):
        atoms = order[3 * n:3 * n + 3]
        if n < waters:
            positions, velocities = thermal_water(rng, dt_q)
        else:
            positions, velocities = corner_water(rng, n % 5)
        for i, atom in enumerate(atoms):
            pos[atom] = positions[i]
            vel[atom] = velocities[i]
        entries.append((1 << 62) | (atoms[2] << 18) | (atoms[1] << 9) | atoms[0])
        if rng.random() < 0.05:
            entries.append((2 << 62) | rng.randrange(2**27))
    params["water_count"] = len(entries)
    for i, entry in enumerate(entries):
        topo[(params["water_base"] + i) & 0xFF] = entry

    state = {"pos": [list(p) for p in pos], "vel": [list(v) for v in vel]}
    settle.settle_all(state, topo, params)

    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "topo.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in topo)
    for name, table, top in (("pos", pos, tags), ("vel", vel, spares),
                             ("pos_expected", state["pos"], tags), ("vel_expected", state["vel"], spares)):
        with open(os.path.join(path, name + ".hex"), "w") as out:
            out.writelines("%032x\n" % to_word(table[a], top[a]) for a in range(ATOMS))
    with open(os.path.join(path, "params.hex"), "w") as out:
        words = [params["water_base"], params["water_count"], dt_q, inv_dt] + params["settle_p"]
        out.writelines("%08x\n" % word for word in words)
    return waters + corners


def root_cases(path, seed):
    rng = random.Random(seed)
    uses = {0: (settle.RSQRT, 36, 21), 2: (settle.RSQRT, 30, 22), 3: (settle.SQRT, 10, 22),
            4: (settle.RSQRT, 40, 21), 5: (settle.SQRT, 0, 21)}
    values = [0, 1, 2, 3, 4, 5, 2**44 - 1, 2**43, 2**43 - 1, 2**20, 2**20 - 1, 2**20 + 1]
    values += [4**k for k in range(22)] + [4**k - 1 for k in range(1, 22)] + [2 * 4**k for k in range(22)]
    for index in range(512):
        if index >= 256:
            mantissa = index << 15
        else:
            mantissa = (index + 256) << 14
        shift = rng.randrange(0, 21) * 2
        values += [(mantissa << 20) >> shift, ((mantissa << 20) - 1) >> shift]
    values += [rng.randrange(2**rng.randrange(1, 45)) for _ in range(2000)]
    rows = []
    for value in values:
        for code, (mode, scale, width) in uses.items():
            if value >= 2**44:
                continue
            rows.append("%011x%x%06x\n" % (value, code, settle.root(value, mode, scale, width)))
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "root.hex"), "w") as out:
        out.writelines(rows)
    return len(rows)


if __name__ == "__main__":
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    count = water_cases(folder, seed, 150, 10)
    roots = root_cases(folder, seed)
    print("%d waters, %d root vectors in %s" % (count, roots, folder))
