from dataclasses import dataclass

from .fixed import ANGLE_WIDTH, ATAN_Q, CORDIC_WIDTH, ITERATIONS, wrap

# two's complement wrap at CORDIC_WIDTH, written out for the lane loop
_OFFSET = 1 << (CORDIC_WIDTH - 1)
_MASK = (1 << CORDIC_WIDTH) - 1

# Operands below 2^21 per component stay under 2^21 * sqrt(2) * 1.647 < 2^23
# through all 16 micro-rotations, so the lane loop can skip the wrap.
_NO_WRAP = 1 << (CORDIC_WIDTH - 3)


@dataclass(frozen=True)
class Directions:
    """A rotation as the lanes see it: an optional quarter turn, then 16 signs."""

    fold: int
    signs: tuple

    def inverse(self):
        return Directions(-self.fold, tuple(-s for s in self.signs))


def micro(x, y, i, sign):
    xs = x >> i
    ys = y >> i
    if sign > 0:
        return wrap(x - ys, CORDIC_WIDTH), wrap(y + xs, CORDIC_WIDTH)
    return wrap(x + ys, CORDIC_WIDTH), wrap(y - xs, CORDIC_WIDTH)


def quarter_turn(x, y, fold):
    # fold -1 turns clockwise, +1 counterclockwise; both are exact
    if fold < 0:
        return y, wrap(-x, CORDIC_WIDTH)
    if fold > 0:
        return wrap(-y, CORDIC_WIDTH), x
    return x, y


def vector_phase(x, y):
    """Vectoring with the quadrant fold. Returns (magnitude times gain, directions)."""
    fold = 0
    if x < 0:
        fold = -1 if y >= 0 else 1
    x, y = quarter_turn(x, y, fold)
    signs = []
    for i in range(ITERATIONS):
        sign = 1 if y < 0 else -1
        signs.append(sign)
        x, y = micro(x, y, i, sign)
    return x, Directions(fold, tuple(signs))


def vector_angle(x, y):
    """Vectoring of a first-quadrant operand. Returns (magnitude times gain, angle)."""
    z = 0
    for i in range(ITERATIONS):
        sign = 1 if y < 0 else -1
        z = wrap(z - sign * ATAN_Q[i], ANGLE_WIDTH)
        x, y = micro(x, y, i, sign)
    return x, z


def recode(angle):
    """Direction signs of a rotation by angle, from the angle path alone."""
    z = angle
    signs = []
    for i in range(ITERATIONS):
        sign = 1 if z >= 0 else -1
        signs.append(sign)
        z = wrap(z - sign * ATAN_Q[i], ANGLE_WIDTH)
    return Directions(0, tuple(signs))


def rotate(x, y, directions):
    """One lane pass: quarter turn, then 16 micro-rotations. Output carries the gain."""
    x, y = quarter_turn(x, y, directions.fold)
    if -_NO_WRAP < x < _NO_WRAP and -_NO_WRAP < y < _NO_WRAP:
        for i, sign in enumerate(directions.signs):
            if sign > 0:
                x, y = x - (y >> i), y + (x >> i)
            else:
                x, y = x + (y >> i), y - (x >> i)
        return x, y
    for i, sign in enumerate(directions.signs):
        if sign > 0:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        x = ((x + _OFFSET) & _MASK) - _OFFSET
        y = ((y + _OFFSET) & _MASK) - _OFFSET
    return x, y
