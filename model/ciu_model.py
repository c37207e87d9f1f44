"""Reference model of the curve intersection unit"""

from dataclasses import dataclass, field

ONE = 1 << 24
LOCAL_ONE = 1 << 16
STACK_LEVELS = 8

KIND_DROP = 0
KIND_CONTINUE = 1
KIND_SPLIT = 2
KIND_HIT = 3

RECORD_HIT = 0
RECORD_MISS = 1
RECORD_END = 2

BERNSTEIN_WEIGHTS = [
    [60],
    [60, 10],
    [60, 20, 4],
    [60, 30, 12, 3],
    [60, 40, 24, 12, 4],
    [60, 50, 40, 30, 20, 10],
    [60, 60, 60, 60, 60, 60, 60],
]


def rne(value, shift):
    """value / 2^shift rounded to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def floor_div(numerator, denominator):
    return numerator // denominator


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def check_width(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise OverflowError(f"{name} = {value} does not fit {width} bits")
    return value


@dataclass
class Record:
    x: list
    y: list
    z: list
    r: list
    exponent: int
    tag: int

    def bits(self):
        value = 0
        for point in range(4):
            base = 60 * point
            value |= (self.x[point] & 0xFFFF) << base
            value |= (self.y[point] & 0xFFFF) << (base + 16)
            value |= (self.z[point] & 0xFFFF) << (base + 32)
            value |= (self.r[point] & 0xFFF) << (base + 48)
        value |= (self.exponent & 0xFF) << 240
        value |= (self.tag & 0xFF) << 248
        return value

    @classmethod
    def from_bits(cls, value):
        x, y, z, r = [], [], [], []
        for point in range(4):
            base = 60 * point
            x.append(signed(value >> base, 16))
            y.append(signed(value >> (base + 16), 16))
            z.append(signed(value >> (base + 32), 16))
            r.append((value >> (base + 48)) & 0xFFF)
        return cls(x, y, z, r, (value >> 240) & 0xFF, (value >> 248) & 0xFF)


def power_basis(c):
    return [
        c[0],
        3 * (c[1] - c[0]),
        3 * (c[0] - 2 * c[1] + c[2]),
        c[3] - c[0] + 3 * (c[1] - c[2]),
    ]


def restrict(p, a, a2, a3, widths):
    """Taylor shift to a and scaling by powers of the width, scale 2^7."""
    m1 = p[1] * a
    m2 = p[2] * a
    m3 = p[3] * a
    n2 = p[2] * a2
    n3 = p[3] * a2
    o3 = p[3] * a3
    taylor = [
        p[0] * ONE + m1 + n2 + o3,
        p[1] * ONE + 2 * m2 + 3 * n3,
        p[2] * ONE + 3 * m3,
        p[3] * ONE,
    ]
    q = [check_width(rne(value, 17), 27, "q") for value in taylor]
    scaled = [q[0]]
    for k in range(1, 4):
        scaled.append(check_width(rne(q[k] * widths[k - 1], 24), 27, "X"))
    return scaled


@dataclass
class Step:
    kind: int
    a: int = 0
    middle: int = 0
    b: int = 0
    t: int = 0
    depth: int = 0
    coefficients: list = field(default_factory=list)
    bound: int = 0
    clip: tuple = None


def normal_shift(record):
    """Left shift that brings the widest of x, y and r to the 16-bit range."""
    width = 1
    for value in record.x + record.y + record.r:
        width = max(width, (value if value >= 0 else ~value).bit_length() + 1)
    return 16 - width


def error_factor(bases):
    """K: each restricted coefficient is within K 2^-8 of its exact value."""
    largest_p2 = max(abs(p[2]) for p in bases)
    largest_p3 = max(abs(p[3]) for p in bases)
    return 6 + ceil_div(largest_p2 + 5 * largest_p3, 1 << 16)


def distance_coefficients(record, a, b):
    """The coefficients c_0 .. c_6 and their error bound e."""
    width = b - a
    a2 = rne(a * a, 24)
    a3 = rne(a2 * a, 24)
    w2 = rne(width * width, 24)
    w3 = rne(w2 * width, 24)
    widths = [width, w2, w3]

    shift = normal_shift(record)
    bases = [power_basis([value << shift for value in coordinate])
             for coordinate in (record.x, record.y, record.r)]
    polynomials = [restrict(p, a, a2, a3, widths) for p in bases]

    signs = (1, 1, -1)
    power = [0] * 7
    for sign, values in zip(signs, polynomials):
        for i in range(4):
            for j in range(i, 4):
                weight = 1 if i == j else 2
                power[i + j] += sign * weight * values[i] * values[j]

    coefficients = []
    for i in range(7):
        total = sum(w * power[k] for k, w in enumerate(BERNSTEIN_WEIGHTS[i]))
        coefficients.append(check_width(rne(total, 17), 36, "c"))

    magnitude = sum(abs(value) for values in polynomials for value in values)
    bound = ((magnitude * error_factor(bases)) >> 11) + 3
    return coefficients, bound


# floor and ceil of 65536 k / 6
SIXTH_FLOOR = [floor_div(LOCAL_ONE * k, 6) for k in range(7)]
SIXTH_CEIL = [ceil_div(LOCAL_ONE * k, 6) for k in range(7)]


def margin(span, shift):
    """ceil(SIXTH_CEIL[span] / 2^shift), or SIXTH_CEIL[span] when shift <= 0."""
    if shift <= 0:
        return SIXTH_CEIL[span]
    return ceil_div(SIXTH_CEIL[span], 1 << shift)


def hull_clip(coefficients, bound):
    """Returns (lo, hi) at scale 2^16, or None when no coefficient can reach zero."""
    positive = [k for k, c in enumerate(coefficients) if c > bound]
    negative = [k for k, c in enumerate(coefficients) if c < -bound]
    level = [k for k, c in enumerate(coefficients) if -bound <= c <= bound]
    if not level and not (positive and negative):
        return None
    scale = (bound - 1).bit_length()
    lows = []
    highs = []
    for z in level:
        lows.append(SIXTH_FLOOR[z])
        highs.append(SIXTH_CEIL[z])
        for k in positive + negative:
            reach = margin(abs(z - k), (abs(coefficients[k]) - bound).bit_length() - 2 - scale)
            if k < z:
                lows.append(max(SIXTH_FLOOR[z] - reach, SIXTH_FLOOR[k]))
            else:
                highs.append(min(SIXTH_CEIL[z] + reach, SIXTH_CEIL[k]))
    for i in positive:
        for j in negative:
            numerator = j * coefficients[i] - i * coefficients[j]
            denominator = 6 * (coefficients[i] - coefficients[j])
            reach = margin(abs(j - i), (coefficients[i] - coefficients[j]).bit_length() - 1 - scale)
            lows.append(max(floor_div(LOCAL_ONE * numerator, denominator) - reach, SIXTH_FLOOR[min(i, j)]))
            highs.append(min(ceil_div(LOCAL_ONE * numerator, denominator) + reach, SIXTH_CEIL[max(i, j)]))
    return min(lows), max(highs)


def depth_at(record, t):
    pz = power_basis(record.z)
    h2 = check_width(pz[2] * 128 + rne(pz[3] * t, 17), 27, "h2")
    h1 = check_width(pz[1] * 128 + rne(h2 * t, 24), 27, "h1")
    return check_width(pz[0] * 1024 + rne(h1 * t, 21), 27, "depth")


def clip_step(record, a, b, tol):
    """One clip step on [a, b] with tolerance 2^tol ulp."""
    if isinstance(record, int):
        record = Record.from_bits(record)
    assert 0 <= a <= b <= ONE and 0 <= tol <= 24
    coefficients, bound = distance_coefficients(record, a, b)
    clip = hull_clip(coefficients, bound)
    if clip is None:
        return Step(KIND_DROP, coefficients=coefficients, bound=bound)
    lo, hi = clip
    width = b - a
    lower = a + floor_div(width * lo, LOCAL_ONE)
    upper = a + ceil_div(width * hi, LOCAL_ONE)
    clipped = upper - lower
    flat = all(abs(c) <= 2 * bound for c in coefficients)
    if flat or clipped <= (1 << tol):
        return Step(KIND_HIT, t=lower, depth=depth_at(record, lower),
                    coefficients=coefficients, bound=bound, clip=clip)
    if 2 * clipped > width:
        middle = lower + clipped // 2
        return Step(KIND_SPLIT, a=lower, middle=middle, b=upper,
                    coefficients=coefficients, bound=bound, clip=clip)
    return Step(KIND_CONTINUE, a=lower, b=upper, coefficients=coefficients, bound=bound, clip=clip)


def result_payload(step):
    if step.kind == KIND_CONTINUE:
        return step.a | (step.b << 25)
    if step.kind == KIND_SPLIT:
        return step.a | (step.middle << 25) | (step.b << 50)
    if step.kind == KIND_HIT:
        return step.t | ((step.depth & ((1 << 27) - 1)) << 25)
    return 0


def work_item(record_bits, a, b, tol, slot=0, hop=0):
    value = record_bits & ((1 << 248) - 1)
    value |= a << 248
    value |= b << 273
    value |= tol << 298
    value |= slot << 303
    value |= hop << 309
    value |= 1 << 311
    return value


def result_item(step, slot=0, credits=0):
    value = result_payload(step)
    value |= step.kind << 75
    value |= slot << 77
    value |= 1 << 83
    value |= credits << 84
    return value


def hit_record(tag, kind, last=0, incomplete=0, t=0, depth=0, exponent=0):
    value = tag & 0xFF
    value |= kind << 8
    value |= last << 10
    value |= incomplete << 11
    value |= t << 12
    value |= (depth & ((1 << 27) - 1)) << 37
    value |= (exponent & 0xFF) << 64
    return value


@dataclass
class JobResult:
    records: list
    steps: int
    overflow: bool
    limited: bool
    max_depth: int


def run_job(record_bits, tol, step_limit, trace=None):
    """All records of one job, in the order that they leave."""
    record = Record.from_bits(record_bits)
    stack = [(0, ONE)]
    steps_left = step_limit
    records = []
    found = False
    overflow = False
    limited = False
    steps = 0
    max_depth = 1

    while stack:
        if steps_left == 0:
            stack.clear()
            limited = True
            break
        a, b = stack.pop()
        level = len(stack)
        steps_left -= 1
        steps += 1
        step = clip_step(record, a, b, tol)
        if trace is not None:
            trace.append((a, b, step))
        if step.kind == KIND_CONTINUE:
            stack.append((step.a, step.b))
        elif step.kind == KIND_SPLIT:
            if level == STACK_LEVELS - 1:
                stack.append((step.a, step.middle))
                overflow = True
            else:
                stack.append((step.middle, step.b))
                stack.append((step.a, step.middle))
        elif step.kind == KIND_HIT:
            found = True
            records.append(hit_record(record.tag, RECORD_HIT, t=step.t,
                                      depth=step.depth, exponent=record.exponent))
        max_depth = max(max_depth, len(stack))

    kind = RECORD_END if found else RECORD_MISS
    records.append(hit_record(record.tag, kind, last=1,
                              incomplete=int(overflow or limited),
                              exponent=record.exponent))
    return JobResult(records, steps, overflow, limited, max_depth)
