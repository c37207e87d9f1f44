# stishovite-ciu

stishovite-ciu is the curve intersection unit of a GPU ray-tracing core. It
finds where a ray meets a cubic Bezier hair segment of varying radius, by
Bezier clipping on the squared distance from the ray. `ciu_top` holds a control
strip (admission, four work-list managers with dispatchers, AXI4-Lite
registers, twelve SRAMs) under a 4 x 4 array of one hardened clip tile,
`ciu_tile`. The target is ASAP7 at 1.125 GHz with 16 clip steps every 12
cycles.

<img src="doc/figures/ciu_top_placed.png" width="180" alt="Placed top">

The top placed once (run top-1, with stand-in scan chains): sixteen tiles over
the strip with its twelve SRAMs, 524 x 838 um.

## Status

This is a trial netlist: both levels are synthesized at full size and placed
once, and nothing is signed off. The figures below were measured on the
commits and runs named beside them (run records in `runs/`); the bench and
mutant figures come from `make test` on commit 6cec236.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clip steps per 12 cycles | at least 16 | 16.000 | top bench, `workload` |
| Work chain, dispatcher to row 3 | at most 6 cycles | 5 | top bench, `workload` (derived, see the verification plan) |
| Result chain, row 3 to strip | at most 6 cycles | 5 | top bench, `workload` (derived) |
| Bit-exact against the model | every record | all top and tile runs pass | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | pass at both levels | `make test` |
| Coverage | 90% lines and branches | pass at both levels | `signoff --only coverage` on commits c42a8f8 (tile) and 04c29dc (top), not rerun since |
| Tile cells | about 26,000 | about 77,800 without buffers and ties | flow synthesis (2af8012: 75,178, then about 2,600 more in the hull) |
| Top cells | about 15,000 | 49,071 standard cells | flow synthesis (run top-pdn-4) |
| Tile setup WNS at SS, placed | about -44 ps for this trial | -130.0 ps (TNS -34.6 ns) | run tile-4, RTL of commit 2af8012 |
| Tile setup WNS at SS, ideal wires | | -93.5 ps (TNS -1.26 ns) | flow synthesis of commit 6cec236 |
| Top setup WNS at SS, placed | about -44 ps for this trial | -384.4 ps, `hit_out_ready` to the status counters | run top-1, stand-in scan chains |
| Tile utilization | 54% routed | 51.8% placed, taps aside (run tile-4) | placement report |
| Top utilization | 52% | 46.2% placed (run top-1) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 28% | 0% (tile, run tile-3) | `scripts/check_floorplan.tcl` |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed layout | |

## What is closed and what is open

Closed:

- Specification, interface specification, multiplier schedule, floorplan
  derivation and the design review table with R1 to R13, the second review's
  S1 to S3 and the project's own finding F1.
- Bit-exact reference model and generated cases, RTL of both levels at full
  size, both self-checking testbenches (all runs pass, with mutants and
  coverage in CI), SDC for both levels and both modes, the flow through
  placement with content-hash stamps, and the floorplan and scan check.

Open (each stands in `signoff/pending` with its figure):

- Timing: the placed tile misses 888.888 ps by 130 ps (run tile-4; the next
  commit removed its worst path), and the placed top by 384 ps on
  `hit_out_ready` into the 32-bit status counters, which need a register
  between the handshake and the count.
- Top scan: the committed flow stops the top at `check_setup` until the
  top's chains (strip flip-flops into each column) are stitched.
- Size: the tile is about three times and the strip about three times their
  planned cell counts, so the tile outline is 124 x 181 um instead of
  73 x 97 um. `MULTIPLIERS` is 6: 4 cannot reach 16 steps per 12 cycles, and
  8 adds multipliers and a second divider to a tile that is already over.
- Finding F1: at the smallest tolerance a poorly normalized segment can lose a
  root (design review).
- Scan stitching of the top, clock trees, routing, GDS and every sign-off
  check that needs a routed layout; the four-state reset simulation and the
  scan shift simulation.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only
its SIGNOFF PASS counts as signed off), Yosys, OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | The test run that CI makes (`.ci/run` calls it); about 32 minutes on 15 cores |
| `make tile-place`, `make top-place` | Each level's flow through placement (the top stops at `check_setup` until its scan chains are stitched) |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed levels to the floorplan and scan targets |
| `python3 model/gen_cases.py`, then `python3 tests/gen_bench_cases.py` | Regenerate the committed test cases from the reference model |

## Documents

The documents in `doc/` are the specification (with the multiplier schedule
and Floorplan and clocking), the interface specification, the design review,
the verification plan and the integration notes. Run records are in `runs/`.
