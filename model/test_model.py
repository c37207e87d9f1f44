#!/usr/bin/env python3
"""Reference model checks"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ciu_model import (  # noqa: E402
    KIND_DROP, KIND_HIT, KIND_SPLIT, ONE, RECORD_END, RECORD_HIT, RECORD_MISS,
    Record, clip_step, hull_clip, rne, run_job,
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

# Check the straight strand against the review's coefficients times 7.5
strand = Record([9, 7, 5, 3], [0] * 4, [0] * 4, [3] * 4, 0, 1)
step = clip_step(strand, 0, ONE, 10)
expect("strand coefficients", step.coefficients, [540, 405, 288, 189, 108, 45, 0])
expect("strand hit at t = 1", (step.kind, step.t), (KIND_HIT, ONE))

# Check the hull clip's candidates
expect("all zero keeps the interval", hull_clip([0] * 7), (0, 65536))
expect("no sign change", hull_clip([1, 2, 3, 4, 5, 6, 7]), None)
expect("single crossing", hull_clip([6, -6, -6, -6, -6, -6, -6]), (5461, 32768))

# Check the middle strand segment: split into two hits
middle = Record([3, 1, -1, -3], [0] * 4, [0] * 4, [3] * 4, 0, 2)
expect("middle segment splits", clip_step(middle, 0, ONE, 10).kind, KIND_SPLIT)
records = run_job(middle.bits(), 10, 256).records
expect("middle segment records", [(fields(r)["kind"], fields(r)["t"]) for r in records],
       [(RECORD_HIT, 0), (RECORD_HIT, ONE), (RECORD_END, 0)])

# Check the closing record of a miss
miss = Record([9000, 9000, 9000, 9000], [0] * 4, [0] * 4, [10] * 4, 0, 3)
expect("far segment drops", clip_step(miss, 0, ONE, 10).kind, KIND_DROP)
closing = fields(run_job(miss.bits(), 10, 256).records[-1])
expect("miss closing record", (closing["kind"], closing["last"], closing["incomplete"]), (RECORD_MISS, 1, 0))

# Check overflow and the step limit on a polynomial that is zero everywhere
flat = Record([3072] * 4, [0] * 4, [0] * 4, [3072] * 4, 0, 4)
result = run_job(flat.bits(), 10, 256)
expect("flat overflows", result.overflow, True)
expect("flat reaches the limit", (result.limited, result.steps), (True, 256))
expect("flat never passes eight levels", result.max_depth <= 8, True)
expect("flat closing record", [fields(result.records[-1])[key] for key in ("kind", "last", "incomplete")],
       [RECORD_END, 1, 1])
expect("flat at T = 24", [fields(r)["kind"] for r in run_job(flat.bits(), 24, 256).records],
       [RECORD_HIT, RECORD_END])
expect("hits never flagged", all(fields(r)["last"] == 0 for r in result.records[:-1]), True)

# Check a one-step limit ends with an incomplete record
one = run_job(middle.bits(), 10, 1)
expect("limit of one step", [(fields(r)["kind"], fields(r)["incomplete"]) for r in one.records],
       [(RECORD_MISS, 1)])

print(f"model checks: {failures} failed")
sys.exit(1 if failures else 0)
