# =============================================================================
# shake.py  SHAKE/RATTLE engine reference model
# =============================================================================

from fixed import disp, rnd, sat

# =============================================================================
# Constants of the arithmetic
# =============================================================================

SCRATCH_ENTRIES = 16
ITERATION_CAP   = 16
G_EXPONENT      = 46
G_MAX           = (1 << 12) - 1
H_SHIFT         = 4
A_SHIFT         = 22
C_SHIFT         = 24
RESIDUAL_MAX    = (1 << 24) - 1

KIND_GROUP      = 2


# =============================================================================
# Topology entries
# =============================================================================

def decode_group(word):
    count = (word >> 36) & 3
    return {
        "kind":      (word >> 62) & 3,
        "heavy":     word & 0x1FF,
        "hydrogens": [(word >> (9 * (k + 1))) & 0x1FF for k in range(count)],
        "params":    [(word >> (38 + 6 * k)) & 0x3F for k in range(count)],
        "end":       (word >> 61) & 1,
    }


def encode_group(heavy, hydrogens, params, end):
    word = (KIND_GROUP << 62) | ((end & 1) << 61) | (len(hydrogens) << 36) | heavy
    for k, (atom, index) in enumerate(zip(hydrogens, params)):
        word |= atom << (9 * (k + 1))
        word |= index << (38 + 6 * k)
    return word


def batches(topo, params):
    batch = []
    atoms = 0
    for n in range(params["group_count"]):
        word = topo[(params["group_base"] + n) & 0xFF]
        group = decode_group(word)

        # unused kinds and empty groups carry nothing
        if group["kind"] != KIND_GROUP or not group["hydrogens"]:
            continue

        # a group that does not fit opens the next batch
        size = 1 + len(group["hydrogens"])
        if atoms + size > SCRATCH_ENTRIES:
            yield batch
            batch = []
            atoms = 0

        batch.append(word)
        atoms += size
        if group["end"]:
            yield batch
            batch = []
            atoms = 0
    if batch:
        yield batch


# =============================================================================
# Host-side parameters
# =============================================================================

def host_d0sq(length_nm):
    return min(0xFFFF, round(length_nm * length_nm * (1 << 21)))


def host_g(d0sq, kc_heavy, kc_hydrogen):
    return min(G_MAX, round((1 << G_EXPONENT) / (d0sq * (kc_heavy + kc_hydrogen))))


def host_bpar(length_nm, kc_heavy, kc_hydrogen):
    d0sq = host_d0sq(length_nm)
    return (d0sq << 12) | host_g(d0sq, kc_heavy, kc_hydrogen)


def host_tolerance(relative, shortest_nm):
    return round(2.0 * relative * shortest_nm * shortest_nm * (1 << 24))


# =============================================================================
# One bond
# =============================================================================

def bond_residual(xi, xj, d0sq):
    r = [disp(xi[c] - xj[c]) for c in range(3)]
    rr = sat(rnd(r[0] * r[0] + r[1] * r[1] + r[2] * r[2], 16), 25)
    return (d0sq << 3) - rr


def bond_update(xi, xj, r_old, d0sq, g, wi, wj):
    s = bond_residual(xi, xj, d0sq)
    h = sat(rnd(s * g, H_SHIFT), 24)
    ai = sat(rnd(h * wi, A_SHIFT), 24)
    aj = sat(rnd(h * wj, A_SHIFT), 24)
    for c in range(3):
        xi[c] = sat(xi[c] + (rnd(ai * r_old[c], C_SHIFT) << 4), 32)
        xj[c] = sat(xj[c] - (rnd(aj * r_old[c], C_SHIFT) << 4), 32)
    return min(abs(s), RESIDUAL_MAX)


# =============================================================================
# Batch
# =============================================================================

def old_position(x, v, dt_q):
    return [sat(x[c] - sat(rnd(v[c] * dt_q, 24), 32), 32) for c in range(3)]


def load_batch(state, groups, bpar, params):
    entries = []
    bonds = []
    for word in groups:
        group = decode_group(word)

        # scratch entries, heavy atom first
        heavy_entry = len(entries)
        for atom in [group["heavy"]] + group["hydrogens"]:
            entries.append({
                "atom":  atom,
                "start": list(state["pos"][atom]),
                "x":     list(state["pos"][atom]),
                "v":     list(state["vel"][atom]),
                "old":   old_position(state["pos"][atom], state["vel"][atom], params["dt_q"]),
                "type":  state["ptag"][atom] & 0xF,
            })

        # bonds of the group in order
        chain = []
        for k, index in enumerate(group["params"]):
            heavy = entries[heavy_entry]
            hydrogen = entries[heavy_entry + 1 + k]
            chain.append({
                "i":     heavy_entry,
                "j":     heavy_entry + 1 + k,
                "r_old": [disp(heavy["old"][c] - hydrogen["old"][c]) for c in range(3)],
                "d0sq":  (bpar[index] >> 12) & 0xFFFF,
                "g":     bpar[index] & 0xFFF,
                "wi":    params["kc"][heavy["type"]],
                "wj":    params["kc"][hydrogen["type"]],
            })
        bonds.append(chain)
    return entries, bonds


def iterate_batch(entries, bonds, tolerance, trace=None):
    iterations = 0
    largest = 0
    converged = False
    while iterations < ITERATION_CAP and not converged:
        iterations += 1
        largest = 0

        # Gauss-Seidel, group by group
        for chain in bonds:
            for bond in chain:
                residual = bond_update(entries[bond["i"]]["x"], entries[bond["j"]]["x"],
                                       bond["r_old"], bond["d0sq"], bond["g"],
                                       bond["wi"], bond["wj"])
                largest = max(largest, residual)
        if trace is not None:
            trace.append(largest)
        converged = largest < tolerance
    return iterations, largest, not converged


def store_batch(state, entries, params):
    for entry in entries:
        velocity = []
        for c in range(3):
            moved = sat(entry["x"][c] - entry["start"][c], 24)
            velocity.append(sat(entry["v"][c] + sat(rnd(moved * params["inv_dt"], 8), 32), 32))
        state["pos"][entry["atom"]] = list(entry["x"])
        state["vel"][entry["atom"]] = velocity


def shake_batch(state, groups, bpar, params, trace=None):
    entries, bonds = load_batch(state, groups, bpar, params)
    iterations, largest, capped = iterate_batch(entries, bonds, params["tol"], trace)
    store_batch(state, entries, params)
    return iterations, largest, capped


def shake_all(state, topo, bpar, params):
    total = 0
    residuals = []
    capped_any = False
    for groups in batches(topo, params):
        iterations, largest, capped = shake_batch(state, groups, bpar, params)
        total += iterations
        residuals.append(largest)
        capped_any = capped_any or capped
    return total, residuals, capped_any
