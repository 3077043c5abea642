#!/usr/bin/env python3
# =============================================================================
# convergence.py  SHAKE iteration count on realistic groups
# =============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import shake                              # noqa: E402
from fixed import rnd, sat               # noqa: E402

# =============================================================================
# Physical set-up
# =============================================================================

DT_PS       = 0.002
KT          = 2.494
NM          = 1 << 24
MASS        = {"H": 1.008, "C": 12.011, "N": 14.007, "O": 15.999}
TYPE        = {"H": 0, "C": 1, "N": 2, "O": 3}
LENGTH      = {"C": 0.109, "N": 0.101, "O": 0.0957}
TETRAHEDRAL = 109.47


def kick_coefficient(mass):
    return round(DT_PS / (2.0 * mass) * (1 << 32))


def unit(vector):
    size = math.sqrt(sum(v * v for v in vector))
    return [v / size for v in vector]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def random_frame(rng):
    axis = unit([rng.gauss(0, 1) for _ in range(3)])
    helper = [1.0, 0.0, 0.0] if abs(axis[0]) < 0.9 else [0.0, 1.0, 0.0]
    side = unit(cross(axis, helper))
    return axis, side, cross(axis, side)


def hydrogen_directions(count, rng):
    axis, side, third = random_frame(rng)
    polar = math.radians(180.0 - TETRAHEDRAL)
    directions = []
    for k in range(count):
        turn = 2.0 * math.pi * k / 3.0
        directions.append([
            -math.cos(polar) * axis[c]
            + math.sin(polar) * (math.cos(turn) * side[c] + math.sin(turn) * third[c])
            for c in range(3)])
    return directions


# =============================================================================
# One step of a set of rigid groups
# =============================================================================

def build(rng, kinds, force_sigma):
    kc = [0] * 16
    for name, index in TYPE.items():
        kc[index] = kick_coefficient(MASS[name])

    state = {"pos": [], "vel": [], "ptag": [], "vspare": []}
    topo = [0] * 256
    bpar = [0] * 64
    bpar_index = {}

    for n, (heavy, count) in enumerate(kinds_with_counts(kinds, rng)):
        centre = [rng.uniform(-2.0, 2.0) for _ in range(3)]
        directions = hydrogen_directions(count, rng)
        atoms = [(heavy, centre)]
        for d in directions:
            atoms.append(("H", [centre[c] + LENGTH[heavy] * d[c] for c in range(3)]))

        # rigid motion at the thermal scale
        total_mass = sum(MASS[a] for a, _ in atoms)
        drift = [rng.gauss(0, math.sqrt(KT / total_mass)) for _ in range(3)]
        inertia = count * MASS["H"] * LENGTH[heavy] ** 2 * 2.0 / 3.0
        spin = [rng.gauss(0, math.sqrt(KT / inertia)) for _ in range(3)]

        first = len(state["pos"])
        for name, place in atoms:
            arm = [place[c] - centre[c] for c in range(3)]
            turn = cross(spin, arm)
            velocity = [drift[c] + turn[c] for c in range(3)]
            force = [rng.gauss(0, force_sigma) for _ in range(3)]
            x, v = step(place, velocity, force, kc[TYPE[name]])
            state["pos"].append(x)
            state["vel"].append(v)
            state["ptag"].append(TYPE[name] | ((first + len(state["ptag"]) - first) << 4))
            state["vspare"].append(0)

        if heavy not in bpar_index:
            bpar_index[heavy] = len(bpar_index)
            bpar[bpar_index[heavy]] = shake.host_bpar(LENGTH[heavy], kc[TYPE[heavy]], kc[TYPE["H"]])
        hydrogens = list(range(first + 1, first + 1 + count))
        topo[n] = shake.encode_group(first, hydrogens, [bpar_index[heavy]] * count, 0)

    params = {
        "dt_q": round(DT_PS * NM), "inv_dt": round(256 / DT_PS), "kc": kc,
        "tol": shake.host_tolerance(1e-4, LENGTH["O"]), "group_base": 0,
        "group_count": len(kinds),
    }
    return state, topo, bpar, params


def kinds_with_counts(kinds, rng):
    for heavy in kinds:
        yield heavy, {"C": 3, "N": 2, "O": 1}[heavy]


def step(place, velocity, force, kc):
    x = [round(p * NM) for p in place]
    v = [round(u * NM) for u in velocity]
    f = [round(g * 4096) for g in force]
    dt_q = round(DT_PS * NM)
    out_x = []
    out_v = []
    for c in range(3):
        kick = sat(rnd(f[c] * kc, 20), 32)
        v3 = sat(sat(v[c] + kick, 32) + kick, 32)
        out_x.append(sat(x[c] + sat(rnd(v3 * dt_q, 24), 32), 32))
        out_v.append(v3)
    return out_x, out_v


def bond_errors(state, topo, count, bpar):
    worst = 0.0
    for n in range(count):
        group = shake.decode_group(topo[n])
        for hydrogen, index in zip(group["hydrogens"], group["params"]):
            d0 = math.sqrt(((bpar[index] >> 12) & 0xFFFF) / (1 << 21))
            length = math.sqrt(sum(((state["pos"][group["heavy"]][c]
                                     - state["pos"][hydrogen][c]) / NM) ** 2 for c in range(3)))
            worst = max(worst, abs(length - d0) / d0)
    return worst


# =============================================================================
# Study
# =============================================================================

def main():
    rng = random.Random(7)
    for force_sigma in (300.0, 1000.0, 3000.0):
        counts = {}
        worst = 0.0
        first = []
        for trial in range(200):
            kinds = [rng.choice("CNO") for _ in range(4)]
            state, topo, bpar, params = build(rng, kinds, force_sigma)
            before = bond_errors(state, topo, len(kinds), bpar)
            for groups in shake.batches(topo, params):
                trace = []
                iterations, largest, capped = shake.shake_batch(state, groups, bpar, params, trace)
                counts[iterations] = counts.get(iterations, 0) + 1
                first.append(before)
            worst = max(worst, bond_errors(state, topo, len(kinds), bpar))
        spread = ", ".join(f"{k}: {counts[k]}" for k in sorted(counts))
        print(f"force sigma {force_sigma:6.0f} kJ/mol/nm  first error up to {max(first):.2e}"
              f"  iterations {{{spread}}}  worst final length error {worst:.2e}")
    print(f"tolerance {params['tol']}  G of O-H {bpar[0] & 0xFFF}")


if __name__ == "__main__":
    main()
