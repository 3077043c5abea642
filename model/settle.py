# =============================================================================
# settle.py  Bit-exact SETTLE model of rigid three-site water
# =============================================================================

import math

from fixed import disp, rnd, sat, usat
from gen_rsqrt_table import SEED_BITS, table

# =============================================================================
# Root unit
# =============================================================================

ROOT_INPUT_BITS = 44
MANTISSA_BITS = 24
ROOT_BIAS = 24
SEEDS = table()

RSQRT = 0
SQRT = 1


def root_mantissa(value):
    leading = ROOT_INPUT_BITS - value.bit_length()
    half_shift = leading >> 1
    mantissa = (value << (2 * half_shift)) >> (ROOT_INPUT_BITS - MANTISSA_BITS)
    if mantissa >> (MANTISSA_BITS - 1):
        index = mantissa >> 15
    else:
        index = (mantissa >> 14) - 256
    seed = (1 << SEED_BITS) + SEEDS[index]
    guess = rnd(mantissa * seed, 13)
    check = rnd(guess * seed, 13)
    step = 3 * (1 << 24) + ROOT_BIAS - check
    return half_shift, seed, guess, step


def root(value, mode, scale, width):
    """mode RSQRT gives 2^scale / sqrt(value), SQRT gives 2^scale * sqrt(value)"""
    if value <= 0:
        return 0 if mode == SQRT else (1 << width) - 1
    half_shift, seed, guess, step = root_mantissa(value)
    if mode == SQRT:
        result = rnd(guess * step, 25)
        shift = 2 + half_shift - scale
    else:
        result = rnd(seed * step, 14)
        shift = 46 - scale - half_shift
    if shift > 0:
        result = rnd(result, shift)
    else:
        result = result << (-shift)
    return usat(result, width)


# =============================================================================
# Parameters
# =============================================================================

def settle_params(d_oh, d_hh, m_o, m_h):
    """SETTLE_P0..P5 from bond lengths in nm and masses in amu"""
    rc = d_hh / 2.0
    height = math.sqrt(d_oh * d_oh - rc * rc)
    total = m_o + 2.0 * m_h
    ra = 2.0 * m_h * height / total
    rb = height - ra
    return [
        int(round(ra * 2**24)),
        int(round(rb * 2**24)),
        int(round(rc * 2**24)),
        int(round(m_h / total * 2**18)),
        int(round(2**12 / ra)),
        int(round(2**16 / d_hh)),
    ]


# =============================================================================
# Water solution
# =============================================================================

def cross(a, b, shift, width=22):
    return [sat(rnd(a[1] * b[2] - a[2] * b[1], shift), width),
            sat(rnd(a[2] * b[0] - a[0] * b[2], shift), width),
            sat(rnd(a[0] * b[1] - a[1] * b[0], shift), width)]


def project(axis, vector):
    return sat(rnd(sum(axis[k] * vector[k] for k in range(3)), 15), 22)


def settle_core(b0, c0, b1, c1, settle_p, trace=None):
    """Corrections of O, H1, H2 (displacement units) from 24-bit displacements"""
    ra, rb, rc, wh, inv_ra, inv_dhh = [word & 0x3FFFFF for word in settle_p]
    wh &= 0x1FFFF

    # in-water vectors
    b0 = [sat(v, 20) for v in b0]
    c0 = [sat(v, 20) for v in c0]
    b1 = [sat(v, 20) for v in b1]
    c1 = [sat(v, 20) for v in c1]
    s = [sat(b1[k] + c1[k], 20) for k in range(3)]

    # frame
    z = cross(b0, c0, 17, 18)
    x = cross(z, s, 17, 18)
    rz = root(sum(v * v for v in z), RSQRT, 36, 21)
    rx = root(sum(v * v for v in x), RSQRT, 36, 21)
    zn = [sat(rnd(v * rz, 19), 18) for v in z]
    xn = [sat(rnd(v * rx, 19), 18) for v in x]
    yn = cross(zn, xn, 17, 18)

    # projection
    xb0, yb0 = project(xn, b0), project(yn, b0)
    xc0, yc0 = project(xn, c0), project(yn, c0)
    pb1 = [project(xn, b1), project(yn, b1), project(zn, b1)]
    pc1 = [project(xn, c1), project(yn, c1), project(zn, c1)]
    a1 = [sat(-rnd(sat(pb1[k] + pc1[k], 22) * wh, 18), 22) for k in range(3)]
    b1d = [sat(pb1[k] + a1[k], 22) for k in range(3)]
    c1d = [sat(pc1[k] + a1[k], 22) for k in range(3)]

    # tilt angles
    sphi = sat(rnd(a1[2] * inv_ra, 14), 22)
    sphi2 = sat(rnd(sphi * sphi, 20), 22)
    tphi = max(0, (1 << 20) - sphi2)
    cphi = root(tphi, SQRT, 10, 22)
    secphi = root(tphi, RSQRT, 30, 22)
    upsi = sat(rnd(sat(b1d[2] - c1d[2], 22) * inv_dhh, 18), 22)
    spsi = sat(rnd(upsi * secphi, 20), 22)
    spsi2 = sat(rnd(spsi * spsi, 20), 22)
    tpsi = max(0, (1 << 20) - spsi2)
    cpsi = root(tpsi, SQRT, 10, 22)

    # canonical positions
    ya2 = sat(rnd(cphi * ra, 22), 22)
    xb2 = sat(-rnd(cpsi * rc, 22), 22)
    t1 = sat(-rnd(cphi * rb, 22), 22)
    spp = sat(rnd(spsi * sphi, 20), 22)
    t2 = sat(rnd(spp * rc, 22), 22)
    yb2 = sat(t1 - t2, 22)
    yc2 = sat(t1 + t2, 22)

    # rotation in the plane
    alpha = sat(rnd(xb2 * (xb0 - xc0) + yb0 * yb2 + yc0 * yc2, 18), 22)
    beta = sat(rnd(xb2 * (yc0 - yb0) + xb0 * yb2 + xc0 * yc2, 18), 22)
    gamma = sat(rnd(xb0 * b1d[1] - b1d[0] * yb0 + xc0 * c1d[1] - c1d[0] * yc0, 18), 22)
    r2 = alpha * alpha + beta * beta
    d2 = max(0, r2 - gamma * gamma)
    root_d2 = root(d2, SQRT, 0, 21)
    inv_r = root(r2, RSQRT, 40, 21)
    inv_r2 = sat(rnd(inv_r * inv_r, 20), 22)
    cos_num = sat(rnd(root_d2 * alpha + gamma * beta, 21), 22)
    sin_num = sat(rnd(gamma * alpha - root_d2 * beta, 21), 22)
    cth = sat(rnd(cos_num * inv_r2, 19), 22)
    sth = sat(rnd(sin_num * inv_r2, 19), 22)

    # rotated positions
    xa3 = sat(-rnd(ya2 * sth, 20), 22)
    ya3 = sat(rnd(ya2 * cth, 20), 22)
    xb3 = sat(rnd(xb2 * cth - yb2 * sth, 20), 22)
    yb3 = sat(rnd(xb2 * sth + yb2 * cth, 20), 22)
    xc3 = sat(rnd(-xb2 * cth - yc2 * sth, 20), 22)
    yc3 = sat(rnd(-xb2 * sth + yc2 * cth, 20), 22)

    # corrections back to the laboratory frame
    shifts = [(sat(xa3 - a1[0], 18), sat(ya3 - a1[1], 18)),
              (sat(xb3 - b1d[0], 18), sat(yb3 - b1d[1], 18)),
              (sat(xc3 - c1d[0], 18), sat(yc3 - c1d[1], 18))]
    result = [[sat(rnd(xn[k] * kx + yn[k] * ky, 19), 18) for k in range(3)]
              for kx, ky in shifts]

    if trace is not None:
        trace.update(locals())
    return result


def old_position(x, v, dt_q):
    return [sat(x[k] - sat(rnd(v[k] * dt_q, 24), 32), 32) for k in range(3)]


def settle_water(state, o, h1, h2, params):
    """Constrain one water in place: positions and velocities of O, H1, H2"""
    dt_q = params["dt_q"]
    inv_dt = params["inv_dt"]
    atoms = (o, h1, h2)
    pos = [list(state["pos"][a]) for a in atoms]
    vel = [list(state["vel"][a]) for a in atoms]

    old = [old_position(pos[i], vel[i], dt_q) for i in range(3)]
    b0 = [disp(old[1][k] - old[0][k]) for k in range(3)]
    c0 = [disp(old[2][k] - old[0][k]) for k in range(3)]
    b1 = [disp(pos[1][k] - pos[0][k]) for k in range(3)]
    c1 = [disp(pos[2][k] - pos[0][k]) for k in range(3)]
    corrections = settle_core(b0, c0, b1, c1, params["settle_p"])

    for i, atom in enumerate(atoms):
        new_pos = [sat(pos[i][k] + (corrections[i][k] << 4), 32) for k in range(3)]
        new_vel = [sat(vel[i][k] + sat(rnd(sat(new_pos[k] - pos[i][k], 24) * inv_dt, 8), 32), 32)
                   for k in range(3)]
        state["pos"][atom] = new_pos
        state["vel"][atom] = new_vel


def settle_all(state, topo, params):
    """Every water entry from water_base, in order; other kinds are skipped"""
    for i in range(params["water_count"]):
        entry = topo[(params["water_base"] + i) & 0xFF]
        if (entry >> 62) & 3 != 1:
            continue
        o = entry & 0x1FF
        h1 = (entry >> 9) & 0x1FF
        h2 = (entry >> 18) & 0x1FF
        settle_water(state, o, h1, h2, params)
