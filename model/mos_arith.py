# ============================================================================
# mos_arith.py    Fixed-point fetch, projection and test
# ============================================================================

from typing import NamedTuple, Optional, Sequence

STAT_MAX = (1 << 24) - 1
DENOM_LOW = 1 << 26
DENOM_HIGH = 1 << 28
BAND_REACH = 5

# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------


def rhu(value: int, shift: int) -> int:
    return (value + (1 << (shift - 1))) >> shift


def sat10(value: int) -> int:
    return max(-512, min(511, value))


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Pixel fields
# ----------------------------------------------------------------------------


class Pixel(NamedTuple):
    disparity: int
    flow_x: int
    flow_y: int


def unpack_pixel(word: int) -> Pixel:
    return Pixel(word & 0xFF,
                 to_signed(word >> 8, 11),
                 to_signed(word >> 19, 11))


def pack_pixel(disparity: int, flow_x: int, flow_y: int) -> int:
    if not 0 <= disparity <= 255:
        raise ValueError(f"disparity {disparity} outside U7.1")
    if not -1024 <= flow_x <= 1023 or not -1024 <= flow_y <= 1023:
        raise ValueError(f"flow ({flow_x}, {flow_y}) outside S9.2")
    return disparity | (flow_x & 0x7FF) << 8 | (flow_y & 0x7FF) << 19


# ----------------------------------------------------------------------------
# Fetch
# ----------------------------------------------------------------------------

FETCH_OK = "ok"
FETCH_BAND = "band"
FETCH_IMAGE = "image"


class Fetch(NamedTuple):
    status: str
    x: int
    y: int


def fetch_position(x: int, y: int, flow_x: int, flow_y: int,
                   width: int, height: int) -> Fetch:
    offset_y = rhu(flow_y, 2)
    prior_x = x + rhu(flow_x, 2)
    prior_y = y + offset_y
    if offset_y < -BAND_REACH or offset_y > BAND_REACH:
        return Fetch(FETCH_BAND, prior_x, prior_y)
    if not (0 <= prior_x < width and 0 <= prior_y < height):
        return Fetch(FETCH_IMAGE, prior_x, prior_y)
    return Fetch(FETCH_OK, prior_x, prior_y)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def seed_value(index: int) -> int:
    q = 257 + 2 * index
    return ((1 << 20) + q) // (2 * q)


SEED = tuple(seed_value(index) for index in range(128))


class Reciprocal(NamedTuple):
    shift: int
    mantissa: int
    index: int
    seed: int
    product: int
    correction: int
    value: int


def reciprocal(denominator: int) -> Reciprocal:
    shift = 1 if denominator < (1 << 27) else 0
    mantissa = (denominator << shift) >> 11
    index = (mantissa >> 9) & 127
    seed = SEED[index]
    product = rhu(mantissa * seed, 7)
    correction = (1 << 21) - product
    value = rhu(seed * correction, 14)
    return Reciprocal(shift, mantissa, index, seed, product, correction, value)


# ----------------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------------


class Projection(NamedTuple):
    valid: bool
    sums: tuple
    recip: Optional[Reciprocal]
    x_hat: int
    y_hat: int
    d_hat: int


def dot_products(coefs: Sequence[int], x: int, y: int, disparity: int) -> tuple:
    return tuple(2 * coefs[4 * j] * x
                 + 2 * coefs[4 * j + 1] * y
                 + coefs[4 * j + 2] * disparity
                 + 2048 * coefs[4 * j + 3]
                 for j in range(3))


def project(coefs: Sequence[int], x: int, y: int, disparity: int) -> Projection:
    sums = dot_products(coefs, x, y, disparity)
    if not DENOM_LOW <= sums[2] < DENOM_HIGH:
        return Projection(False, sums, None, 0, 0, 0)

    recip = reciprocal(sums[2])
    scale = recip.value
    a_x = rhu(sums[0], 13)
    a_y = rhu(sums[1], 13)
    x_hat = rhu(a_x * scale, 19 - recip.shift)
    y_hat = rhu(a_y * scale, 19 - recip.shift)
    d_hat = rhu(disparity * scale, 16 - recip.shift)
    return Projection(True, sums, recip, x_hat, y_hat, d_hat)


# ----------------------------------------------------------------------------
# Test statistic
# ----------------------------------------------------------------------------


class Residuals(NamedTuple):
    rx: int
    ry: int
    rd: int
    flow_energy: int
    disparity_energy: int
    statistic: int


def test_statistic(x: int, y: int, pixel: Pixel, prior_disparity: int,
                   projection: Projection, weight: int) -> Residuals:
    rx = sat10(4 * x + pixel.flow_x - projection.x_hat)
    ry = sat10(4 * y + pixel.flow_y - projection.y_hat)
    rd = sat10(2 * prior_disparity - projection.d_hat)
    flow_energy = rx * rx + ry * ry
    disparity_energy = rd * rd
    weight_flow = weight & 0xFFFF
    weight_disp = (weight >> 16) & 0xFFFF
    total = rhu(weight_flow * flow_energy, 8) + rhu(weight_disp * disparity_energy, 8)
    return Residuals(rx, ry, rd, flow_energy, disparity_energy, min(total, STAT_MAX))
