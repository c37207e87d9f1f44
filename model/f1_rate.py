#!/usr/bin/env python3
"""Simple roots lost or found, and the offset of their hits"""

import argparse
import os
import pathlib
import random
import sys
import time

# Keep numpy on one thread, because its 6 x 6 eigenvalue problems gain nothing from more
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy  # noqa: E402
from numpy.polynomial import Polynomial  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ciu_model import ONE, RECORD_HIT, Record, run_job  # noqa: E402
from gen_cases import random_record, review_records  # noqa: E402

SPREADS = [60, 400, 3000, 20000]
STEP_LIMIT = 1023

# Roots this close to 0 or 1 are left out, because the neighboring segment
# may own them.
EDGE = 2.0 ** -12

# A root counts as simple when every other root of D, complex ones included,
# is at least this far away. Tangent and grazing rays fail this test.
ISOLATION = 2.0 ** -6

# A hit this close to a simple root finds it. The window is half the
# isolation, so one hit can never stand for two roots.
WINDOW = 2.0 ** -7


def bezier(points):
    t = Polynomial([0, 1])
    s = 1 - t
    return points[0] * s**3 + 3 * points[1] * s**2 * t + 3 * points[2] * s * t**2 + points[3] * t**3


def simple_roots(record):
    """Simple roots of x^2 + y^2 - r^2 inside (0, 1), in floating point."""
    x, y, r = (bezier([float(v) for v in values]) for values in (record.x, record.y, record.r))
    distance = (x * x + y * y - r * r).trim()
    if distance.degree() < 1:
        return []
    roots = distance.roots()
    found = []
    for index, root in enumerate(roots):
        if abs(root.imag) > 1e-9 or not EDGE < root.real < 1 - EDGE:
            continue
        others = numpy.delete(roots, index)
        if len(others) and numpy.min(numpy.abs(others - root)) < ISOLATION:
            continue
        found.append(float(root.real))
    return found


def model_hits(record, tolerance):
    result = run_job(record.bits(), tolerance, STEP_LIMIT)
    hits = []
    for value in result.records:
        if (value >> 8) & 3 == RECORD_HIT:
            hits.append(((value >> 12) & (2 * ONE - 1)) / ONE)
    incomplete = bool((result.records[-1] >> 11) & 1)
    return hits, incomplete, result.steps


def check_job(record, tolerance):
    """Returns the simple roots, the roots missed, the worst offset of a found root in ulp, and the flag."""
    roots = simple_roots(record)
    if not roots:
        return roots, [], 0, False
    hits, incomplete, _ = model_hits(record, tolerance)
    missed = []
    worst = 0
    for root in roots:
        near = [hit for hit in hits if abs(hit - root) <= WINDOW]
        if not near:
            missed.append(root)
            continue
        worst = max(worst, min(abs(hit - root) for hit in near) * ONE)
        hit_counts.append(len(near))
        above.extend(hit for hit in near if (hit - root) * ONE > 1)
    return roots, missed, worst, incomplete


# Hits near each found root, and hits more than one ulp above their root
hit_counts = []
above = []


def describe(record):
    return (f"x {tuple(record.x)}, y {tuple(record.y)}, z {tuple(record.z)}, "
            f"r {tuple(record.r)}, exponent {record.exponent}")


def show_case(record, tolerance):
    roots, missed, worst, incomplete = check_job(record, tolerance)
    hits, _, steps = model_hits(record, tolerance)
    print(f"case: {describe(record)}")
    print(f"  job_in_data {record.bits():064x}")
    print(f"  T = {tolerance}: {steps} steps, incomplete {int(incomplete)}")
    print(f"  simple roots: {[f'{root:.9f}' for root in roots]}")
    print(f"  model hits:   {[f'{hit:.9f}' for hit in hits]}")
    print(f"  missed:       {[f'{root:.9f}' for root in missed]}")
    return len(missed)


def self_check():
    """The root of root_on_half must be found, and a hit moved past the window must count as a miss."""
    global model_hits
    record = dict(review_records())["root_on_half"]
    wide = check_job(record, 10)
    narrow = check_job(record, 0)
    one_root = len(wide[0]) == 1 and abs(wide[0][0] - 0.5) < 1e-9
    found = one_root and not wide[1] and not narrow[1]
    plain_hits = model_hits

    def moved_hits(record, tolerance):
        hits, incomplete, steps = plain_hits(record, tolerance)
        return [hit + 2 * WINDOW for hit in hits], incomplete, steps

    model_hits = moved_hits
    try:
        moved_missed = len(check_job(record, 10)[1]) == 1
    finally:
        model_hits = plain_hits
    ok = found and moved_missed
    print(f"self-check root_on_half: root at 0.5 {one_root}, found at T = 0 and 10 {found}, "
          f"counted missed with its hit moved {moved_missed}: {'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("--jobs", type=int, default=20000)
    parser.add_argument("--tolerance", type=int, default=0)
    parser.add_argument("--isolation", type=int, default=6, help="isolation bound 2^-N, window 2^-(N+1)")
    parser.add_argument("--record", help="one job_in_data word in hex, checked alone")
    args = parser.parse_args()

    global ISOLATION, WINDOW
    ISOLATION = 2.0 ** -args.isolation
    WINDOW = ISOLATION / 2

    # check one job alone
    if args.record:
        missed = show_case(Record.from_bits(int(args.record, 16)), args.tolerance)
        print(f"jobs with a simple root missed: {int(missed > 0)} of 1")
        return 1 if missed else 0

    if not self_check():
        return 1

    # draw jobs as the case generator does
    rng = random.Random(args.seed)
    start = time.time()
    tally = {spread: [0, 0] for spread in SPREADS}
    rooted = failing = incomplete_jobs = roots_total = roots_missed = 0
    worst = 0
    first_failure = None
    for count in range(args.jobs):
        if count and count % 2000 == 0:
            print(f"  {count} jobs drawn, {rooted} with a simple root, {failing} failing, "
                  f"{time.time() - start:.0f} s")
        spread = rng.choice(SPREADS)
        record = random_record(rng, count % 256, [spread])
        roots, missed, offset, incomplete = check_job(record, args.tolerance)
        if not roots:
            continue
        if incomplete:
            incomplete_jobs += 1
            continue
        rooted += 1
        roots_total += len(roots)
        roots_missed += len(missed)
        worst = max(worst, offset)
        tally[spread][0] += 1
        tally[spread][1] += len(missed) > 0
        if missed:
            failing += 1
            first_failure = first_failure or record

    # report the rate
    print(f"seed {args.seed}, {args.jobs} jobs drawn at T = {args.tolerance}, step limit {STEP_LIMIT}, "
          f"isolation 2^-{args.isolation}")
    print(f"jobs with a simple root and a complete run: {rooted} "
          f"({incomplete_jobs} incomplete runs left out)")
    for spread, (jobs, failed) in tally.items():
        rate = failed / jobs if jobs else 0
        print(f"  spread {spread:5d}: {failed} of {jobs} jobs miss a simple root ({100 * rate:.2f}%)")
    print(f"simple roots missed: {roots_missed} of {roots_total}")
    print(f"largest offset of a found root: {worst:.0f} ulp")
    if hit_counts:
        print(f"hits near a found root: {sum(hit_counts) / len(hit_counts):.2f} on average, at most {max(hit_counts)}; "
              f"more than one ulp above the root: {len(above)}")
    rate = failing / max(rooted, 1)
    margin = 1.96 * (rate * (1 - rate) / max(rooted, 1)) ** 0.5
    print(f"F1 rate: {failing} of {rooted} jobs, {100 * rate:.2f}% +- {100 * margin:.2f}% (95%)")
    if first_failure:
        show_case(first_failure, args.tolerance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
