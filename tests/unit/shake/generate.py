#!/usr/bin/env python3
# =============================================================================
# generate.py  Vectors of the shake_engine unit bench
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import shake                              # noqa: E402
from convergence import (DT_PS, LENGTH, MASS, NM, TYPE, cross, hydrogen_directions,  # noqa: E402
                         kick_coefficient, step)

# =============================================================================
# Image layout, one 128-bit word a line
# =============================================================================

PARAMS    = 0
POS_IN    = 64
VEL_IN    = 576
TOPO      = 1088
BPAR      = 1344
POS_OUT   = 1408
VEL_OUT   = 1920
RESIDUALS = 2432
WORDS     = 2944

HYDROGENS = {"C": 3, "N": 2, "O": 1}


# =============================================================================
# Cases
# =============================================================================

def empty_case(rng):
    kc = [rng.randrange(1 << 16, 1 << 20) for _ in range(16)]
    for name, index in TYPE.items():
        kc[index] = kick_coefficient(MASS[name])
    state = {"pos": [], "vel": [], "ptag": [], "vspare": []}
    for atom in range(512):
        state["pos"].append([rng.randrange(-(1 << 26), 1 << 26) for _ in range(3)])
        state["vel"].append([rng.randrange(-(1 << 25), 1 << 25) for _ in range(3)])
        state["ptag"].append(rng.randrange(4, 16) | (atom << 4) | (rng.randrange(512) << 13)
                             | (rng.randrange(1 << 10) << 22))
        state["vspare"].append(rng.randrange(1 << 32))
    params = {
        "dt_q": round(DT_PS * NM), "inv_dt": round(256 / DT_PS), "kc": kc,
        "tol": shake.host_tolerance(1e-4, LENGTH["O"]), "group_base": 0, "group_count": 0,
    }
    return {"state": state, "topo": [0] * 256, "bpar": [0] * 64, "params": params,
            "free": rng.sample(range(512), 512)}


def place_group(case, rng, heavy, force_sigma, stretch=0.0):
    state = case["state"]
    count = HYDROGENS[heavy]
    atoms = [case["free"].pop() for _ in range(1 + count)]
    centre = [rng.uniform(-3.0, 3.0) for _ in range(3)]
    directions = hydrogen_directions(count, rng)
    places = [centre] + [[centre[c] + (LENGTH[heavy] + stretch) * d[c] for c in range(3)]
                         for d in directions]
    names = [heavy] + ["H"] * count

    spin = [rng.gauss(0, 15.0) for _ in range(3)]
    drift = [rng.gauss(0, 0.5) for _ in range(3)]
    for atom, name, place in zip(atoms, names, places):
        arm = [place[c] - centre[c] for c in range(3)]
        turn = cross(spin, arm)
        velocity = [drift[c] + turn[c] for c in range(3)]
        force = [rng.gauss(0, force_sigma) for _ in range(3)]
        x, v = step(place, velocity, force, case["params"]["kc"][TYPE[name]])
        state["pos"][atom] = x
        state["vel"][atom] = v
        state["ptag"][atom] = (state["ptag"][atom] & ~0xF) | TYPE[name]

    index = rng.randrange(64)
    case["bpar"][index] = shake.host_bpar(LENGTH[heavy], case["params"]["kc"][TYPE[heavy]],
                                          case["params"]["kc"][TYPE["H"]])
    return atoms[0], atoms[1:], [index] * count


def build(rng, layout, force_sigma=1000.0, base=0, skips=0, stretch=0.0):
    case = empty_case(rng)
    words = []
    for batch in layout:
        for n, heavy in enumerate(batch):
            heavy_atom, hydrogens, indices = place_group(case, rng, heavy, force_sigma, stretch)
            words.append(shake.encode_group(heavy_atom, hydrogens, indices, n == len(batch) - 1))
            for _ in range(skips):
                kind = rng.choice([0, 1, 2, 3])
                word = (kind << 62) | rng.randrange(1 << 62)
                if kind == 2:
                    word &= ~(3 << 36)
                words.append(word)
    for n, word in enumerate(words):
        case["topo"][(base + n) & 0xFF] = word
    case["params"]["group_base"] = base
    case["params"]["group_count"] = len(words)
    return case


def hazard_layouts():
    layouts = [["C"]]
    layouts += [["C"] + ["O"] * m for m in range(1, 7)]
    layouts += [["O"] * n for n in range(1, 9)]
    layouts += [["N"] * k for k in range(2, 6)]
    layouts += [["C", "C", "C", "C"], ["N", "C", "O", "O"]]
    return layouts


def cases(seed):
    rng = random.Random(seed)
    made = []

    # plain group order, stated load
    made.append(("stated", build(rng, [["C", "C", "C", "C"]] * 8)))

    # groups of every size
    made.append(("mixed", build(rng, [[rng.choice("CNO") for _ in range(4)] for _ in range(6)])))

    # hazards at every distance
    made.append(("hazard", build(rng, hazard_layouts(), force_sigma=3000.0)))

    # iteration cap
    capped = build(rng, [["C", "O"], ["N", "N"]])
    capped["params"]["tol"] = 0
    made.append(("capped", capped))

    # batches split by size, skipped entries, wrap of the region
    split = build(rng, [["C", "C", "C", "N", "O", "C"]], base=250, skips=1)
    made.append(("split", split))

    # stretched bonds and extreme parameters
    extreme = build(rng, [["C", "O"], ["N"]], force_sigma=50000.0, stretch=0.6)
    extreme["params"]["inv_dt"] = (1 << 24) - 1
    extreme["params"]["dt_q"] = 0xFFFF
    extreme["params"]["tol"] = 1 << 20
    made.append(("extreme", extreme))

    # no group at all
    empty = build(rng, [])
    empty["params"]["group_count"] = 3
    empty["topo"][0] = 1 << 62
    made.append(("empty", empty))
    return made


# =============================================================================
# Images
# =============================================================================

def pos_word(state, atom):
    x = state["pos"][atom]
    return ((state["ptag"][atom] & 0xFFFFFFFF) << 96) | sum((x[c] & 0xFFFFFFFF) << (32 * c) for c in range(3))


def vel_word(state, atom):
    v = state["vel"][atom]
    return ((state["vspare"][atom] & 0xFFFFFFFF) << 96) | sum((v[c] & 0xFFFFFFFF) << (32 * c) for c in range(3))


def image(case):
    state = case["state"]
    params = case["params"]
    words = [0] * WORDS
    words[PARAMS + 0] = params["group_base"]
    words[PARAMS + 1] = params["group_count"]
    words[PARAMS + 2] = params["tol"]
    words[PARAMS + 3] = params["dt_q"]
    words[PARAMS + 4] = params["inv_dt"]
    for t in range(16):
        words[PARAMS + 16 + t] = params["kc"][t]
    for atom in range(512):
        words[POS_IN + atom] = pos_word(state, atom)
        words[VEL_IN + atom] = vel_word(state, atom)
    for n in range(256):
        words[TOPO + n] = case["topo"][n]
    for n in range(64):
        words[BPAR + n] = case["bpar"][n]

    iterations, residuals, capped = shake.shake_all(state, case["topo"], case["bpar"], params)

    words[PARAMS + 5] = iterations
    words[PARAMS + 6] = int(capped)
    words[PARAMS + 7] = len(residuals)
    for atom in range(512):
        words[POS_OUT + atom] = pos_word(state, atom)
        words[VEL_OUT + atom] = vel_word(state, atom)
    for n, value in enumerate(residuals):
        words[RESIDUALS + n] = value
    return words, iterations, len(residuals), capped


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    made = cases(seed)
    for n, (name, case) in enumerate(made):
        words, iterations, batches, capped = image(case)
        with open(os.path.join(folder, f"case_{n}.hex"), "w") as out:
            for word in words:
                out.write(f"{word:032x}\n")
        print(f"case {n} {name:8s} batches {batches:3d} iterations {iterations:4d} capped {int(capped)}")
    with open(os.path.join(folder, "cases.txt"), "w") as out:
        out.write(f"{len(made)}\n")


if __name__ == "__main__":
    main()
