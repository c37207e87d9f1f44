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
    clip: tuple = None


def distance_coefficients(record, a, b):
    width = b - a
    a2 = rne(a * a, 24)
    a3 = rne(a2 * a, 24)
    w2 = rne(width * width, 24)
    w3 = rne(w2 * width, 24)
    widths = [width, w2, w3]

    polynomials = []
    for coordinate in (record.x, record.y, record.r):
        polynomials.append(restrict(power_basis(coordinate), a, a2, a3, widths))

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
    return coefficients


def hull_clip(coefficients):
    """Returns (lo, hi) at scale 2^16, or None when the hull misses zero."""
    if all(c == 0 for c in coefficients):
        return 0, LOCAL_ONE
    candidates = []
    for k, c in enumerate(coefficients):
        if c == 0:
            candidates.append((k, 6))
    for i, ci in enumerate(coefficients):
        if ci <= 0:
            continue
        for j, cj in enumerate(coefficients):
            if cj >= 0:
                continue
            candidates.append((j * ci - i * cj, 6 * (ci - cj)))
    if not candidates:
        return None
    lo = min(floor_div(LOCAL_ONE * n, d) for n, d in candidates)
    hi = max(ceil_div(LOCAL_ONE * n, d) for n, d in candidates)
    return lo, hi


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
    coefficients = distance_coefficients(record, a, b)
    clip = hull_clip(coefficients)
    if clip is None:
        return Step(KIND_DROP, coefficients=coefficients)
    lo, hi = clip
    width = b - a
    lower = a + floor_div(width * lo, LOCAL_ONE)
    upper = a + ceil_div(width * hi, LOCAL_ONE)
    clipped = upper - lower
    if clipped <= (1 << tol):
        return Step(KIND_HIT, t=lower, depth=depth_at(record, lower),
                    coefficients=coefficients, clip=clip)
    if 2 * clipped > width:
        middle = lower + clipped // 2
        return Step(KIND_SPLIT, a=lower, middle=middle, b=upper,
                    coefficients=coefficients, clip=clip)
    return Step(KIND_CONTINUE, a=lower, b=upper, coefficients=coefficients, clip=clip)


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
