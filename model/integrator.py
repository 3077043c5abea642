# =============================================================================
# integrator.py  Kick and drift pass of one step
# =============================================================================

from fixed import rnd, sat

TYPE_MASK = 0xF


def kick_drift(position, velocity, force, kick, params):
    dv = sat(rnd(force * kick, 20), 32)

    if params["first_step"]:
        v1 = velocity
    else:
        v1 = sat(velocity + dv, 32)

    v2 = sat(rnd(v1 * params["lambda_"], 22), 32)
    v3 = sat(v2 + dv, 32)
    dx = sat(rnd(v3 * params["dt_q"], 24), 32)
    return sat(position + dx, 32), v3


def integrate(state, forces, params):
    for atom in range(params["atom_count"]):
        kind = state["ptag"][atom] & TYPE_MASK
        kick = params["kc"][kind]

        for axis in range(3):
            position, velocity = kick_drift(state["pos"][atom][axis],
                                            state["vel"][atom][axis],
                                            forces[atom][axis], kick, params)
            state["pos"][atom][axis] = position
            state["vel"][atom][axis] = velocity

    return state
