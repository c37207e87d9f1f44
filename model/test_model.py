#!/usr/bin/env python3
"""Reference model checks"""

import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_cases import review_records  # noqa: E402
from ciu_model import (  # noqa: E402
    BERNSTEIN_WEIGHTS, KIND_DROP, KIND_HIT, KIND_SPLIT, ONE, RECORD_END, RECORD_HIT, RECORD_MISS,
    Record, clip_step, distance_coefficients, hull_clip, normal_shift, power_basis, rne, run_job,
)

failures = 0


def expect(name, got, wanted):
    global failures
    if got == wanted:
        print(f"pass  {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got}, expected {wanted}")


def fields(record):
    return {
        "kind": (record >> 8) & 3,
        "last": (record >> 10) & 1,
        "incomplete": (record >> 11) & 1,
        "t": (record >> 12) & (ONE * 2 - 1),
    }


# Check rounding ties and signs
expect("rne 5/2", rne(5, 1), 2)
expect("rne 7/2", rne(7, 1), 4)
expect("rne -5/2", rne(-5, 1), -2)
expect("rne -7/2", rne(-7, 1), -4)
expect("rne 11/8", rne(11, 3), 1)
expect("rne -13/8", rne(-13, 3), -2)

# Check the straight strand against the review's coefficients times 7.5,
# scaled by 4^11 since its widest value 9 takes 5 bits
strand = Record([9, 7, 5, 3], [0] * 4, [0] * 4, [3] * 4, 0, 1)
expect("strand shift", normal_shift(strand), 11)
step = clip_step(strand, 0, ONE, 10)
expect("strand coefficients", step.coefficients, [c << 22 for c in [540, 405, 288, 189, 108, 45, 0]])
expect("strand hit within 2^10 below t = 1", (step.kind, ONE - 1024 <= step.t <= ONE), (KIND_HIT, True))

# Check the shift at the format's edges
def shifted(x, r):
    return normal_shift(Record(x, [0] * 4, [0] * 4, r, 0, 0))


expect("shift of all zero", shifted([0] * 4, [0] * 4), 15)
expect("shift of -32768", shifted([-32768, 0, 0, 0], [0] * 4), 0)
expect("shift of 16384", shifted([16384, 0, 0, 0], [0] * 4), 0)
expect("shift of -16384", shifted([-16384, 0, 0, 0], [0] * 4), 1)
expect("shift of r 4095", shifted([1, 0, 0, 0], [4095, 0, 0, 0]), 3)
expect("shift of -1", shifted([-1, 0, 0, 0], [0] * 4), 15)

# Check the hull clip's candidates and their margins
expect("all zero keeps the interval", hull_clip([0] * 7, 3), (0, 65536))
expect("within the bound keeps the interval", hull_clip([1, 2, 3, 4, 5, 6, 7], 3), (0, 65536))
expect("no sign change past the bound", hull_clip([4, 5, 6, 7, 8, 9, 10], 3), None)
expect("single crossing", hull_clip([600, -600, -600, -600, -600, -600, -600], 3), (5461 - 43, 32768 + 256))
expect("one level point", hull_clip([600, 600, 600, 0, 600, 600, 600], 3), (32768 - 512, 32768 + 512))

# Check the middle strand segment: split into two hits
middle = Record([3, 1, -1, -3], [0] * 4, [0] * 4, [3] * 4, 0, 2)
expect("middle segment splits", clip_step(middle, 0, ONE, 10).kind, KIND_SPLIT)
records = run_job(middle.bits(), 10, 256).records
expect("middle segment records", [(fields(r)["kind"], fields(r)["t"]) for r in records],
       [(RECORD_HIT, 0), (RECORD_HIT, ONE - 256), (RECORD_END, 0)])

# Check the closing record of a miss
miss = Record([9000, 9000, 9000, 9000], [0] * 4, [0] * 4, [10] * 4, 0, 3)
expect("far segment drops", clip_step(miss, 0, ONE, 10).kind, KIND_DROP)
closing = fields(run_job(miss.bits(), 10, 256).records[-1])
expect("miss closing record", (closing["kind"], closing["last"], closing["incomplete"]), (RECORD_MISS, 1, 0))

# Check that a polynomial zero everywhere gives one hit at once
flat = Record([3072] * 4, [0] * 4, [0] * 4, [3072] * 4, 0, 4)
result = run_job(flat.bits(), 10, 256)
expect("flat hits at t = 0 in one step", ([(fields(r)["kind"], fields(r)["t"]) for r in result.records], result.steps),
       ([(RECORD_HIT, 0), (RECORD_END, 0)], 1))

# Check a split from level 7: the upper half is dropped and the job is flagged
winding = dict(review_records())["winding_overflow"]
result = run_job(winding.bits(), 0, 1023)
closing = fields(result.records[-1])
expect("winding segment overflows within 64 steps", (result.overflow, result.limited, result.steps <= 64),
       (True, False, True))
expect("winding segment never passes eight levels", result.max_depth, 8)
expect("winding closing record", (closing["kind"], closing["last"], closing["incomplete"]), (RECORD_END, 1, 1))

# Check the step limit at exactly the steps that a job takes
steps = run_job(middle.bits(), 10, 1023).steps
exact = fields(run_job(middle.bits(), 10, steps).records[-1])
short = fields(run_job(middle.bits(), 10, steps - 1).records[-1])
expect("limit of exactly the steps taken", (exact["kind"], exact["incomplete"]), (RECORD_END, 0))
expect("limit one short", short["incomplete"], 1)

# Check a one-step limit ends with an incomplete record
one = run_job(middle.bits(), 10, 1)
expect("limit of one step", [(fields(r)["kind"], fields(r)["incomplete"]) for r in one.records],
       [(RECORD_MISS, 1)])

# Check the coefficients against exact arithmetic on random steps, at
# every depth and at the format's extreme values
def exact_coefficients(record, a, b):
    start = Fraction(a, ONE)
    width = Fraction(b - a, ONE)
    shift = normal_shift(record)
    power = [Fraction(0)] * 7
    for sign, coordinate in zip((1, 1, -1), (record.x, record.y, record.r)):
        p = power_basis([value << shift for value in coordinate])
        taylor = [p[0] + p[1] * start + p[2] * start**2 + p[3] * start**3,
                  p[1] + 2 * p[2] * start + 3 * p[3] * start**2,
                  p[2] + 3 * p[3] * start,
                  p[3]]
        local = [taylor[k] * width**k for k in range(4)]
        for i in range(4):
            for j in range(4):
                power[i + j] += sign * local[i] * local[j]
    return [Fraction(15, 2) * sum(Fraction(w, 60) * power[k] for k, w in enumerate(weights))
            for weights in BERNSTEIN_WEIGHTS]


rng = random.Random(20261226)
worst = Fraction(0)
for count in range(400):
    extreme = count % 5 == 0
    values = [-32768, 32767, 0] if extreme else list(range(-rng.choice([60, 3000, 32768]), 3000))
    record = Record([rng.choice(values) for _ in range(4)], [rng.choice(values) for _ in range(4)], [0] * 4,
                    [rng.choice([0, 4095]) if extreme else rng.randint(0, 4095) for _ in range(4)], 0, 0)
    width = max(1, ONE >> rng.randint(0, 24))
    a = rng.randint(0, ONE - width)
    got, bound = distance_coefficients(record, a, a + width)
    exact = exact_coefficients(record, a, a + width)
    worst = max(worst, max(abs(g - e) for g, e in zip(got, exact)) / bound)
expect(f"coefficient error within the bound on 400 steps (worst {float(worst):.3f} of it)", worst <= 1, True)

print(f"model checks: {failures} failed")
sys.exit(1 if failures else 0)
