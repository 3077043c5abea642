# =============================================================================
# fixed.py  Fixed-point primitives of the reference model
# =============================================================================


def rnd(x, n):
    if n <= 0:
        return x << (-n)
    half = 1 << (n - 1)
    if x >= 0:
        return (x + half) >> n
    return -((-x + half) >> n)


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def usat(x, width):
    return max(0, min((1 << width) - 1, x))


def disp(difference):
    return sat(rnd(difference, 4), 24)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)
