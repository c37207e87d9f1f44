# stishovite-ciu

stishovite-ciu is the curve intersection unit of a GPU ray-tracing core. It
finds where a ray meets a cubic Bezier hair segment of varying radius, by
Bezier clipping on the squared distance from the ray. `ciu_top` holds a control
strip (admission, four work-list managers with dispatchers, AXI4-Lite
registers, twelve SRAMs) under a 4 x 4 array of one hardened clip tile,
`ciu_tile`. The target is ASAP7 at 1.125 GHz with 16 clip steps every 12
cycles.

<img src="doc/figures/ciu_top_placed.png" width="180" alt="Placed top">

The placed top of run top-11 (commit 34d9302's floorplan, on early views of
run tile-12's tile): sixteen tiles over the 82 um strip, each column's
three SRAMs in one row, 527.0 x 845.6 um.

## Status

This revision changes the RTL, the constraints and the flow, and neither
level has been laid out with them yet, so neither is signed off. The layout
figures below come from runs on the RTL before commit 3f29c4a, where the
tile was signed off (run tile-16) and the top routed but not signed off
(runs top-18 and top-20).

- Clip arithmetic with an error bound (commit 3f29c4a, tile RTL from commit
  54cd2f9): x, y and r are normalized to the 16-bit range, each
  coefficient carries a bound e, and the hull clip keeps every crossing
  within it. Design review finding F1 is mended: `model/f1_rate.py` misses
  none of 12,174 simple roots at T = 0 or T = 10 (20,000 jobs, seed
  20261222), where 76.1% and 11.1% of the jobs lost one before, and the top
  bench's `crossings` run loses none of 123 crossings at either tolerance.
  The tile grows to 91,598 cells in synthesis (86,197 before), which at
  54% utilization gives a die of 24,684 um2, over the die-area goal of
  23,300 um2.
- Hit return (commit abe20b3): a column reads its next record while earlier
  ones wait at `hit_out`. A full unit now sends 1.000 records a cycle (0.667
  before), and both sustained workloads at T = 10 read 16.000 clip steps
  per 12 cycles (13.363 and 15.050 before). The top grows to 52,810 cells
  in synthesis.
- The rate goal reads the lowest of four workloads, two of them at the
  reset tolerance with ordinary segments (finding F6).
- The scan enable is timed in the shift mode at both levels (F4), the top's
  flow repairs the paths between `clk` and `aclk` with one corner loaded
  (stage `top-cross`, F3), and the layout check counts every hold step's
  cells (F5). None of these has run on a layout yet.

The last layout results, on the previous RTL:

- Tile: SIGNOFF PASS in a whole `signoff` run (run tile-16), setup +5.7 ps
  at SS and hold +5.4 ps at FF.
- Top: routed to 0 markers (run top-18, and run top-20 with the lower-node
  clock tap). Sign-off of run top-18 left open setup -95.1 ps at SS, hold
  -75.1 ps at SS and -57.1 ps at FF on a scan hop from `clk` into an
  `aclk` register (a path that the flow's repair had left out, F3), slew on
  270 pins at SS, one clock pin at 62.1 ps of slew at TT, and a static drop
  of 4.93% on VDD and 3.59% on VSS.
- Flat timing (run top-18): every crossing meets setup, tile-to-strip hold
  misses by up to 26.6 ps at FF, and the skew over all registers is
  246.4 ps at SS against 100 ps.

RTL freeze was declared on commit 25364af's RTL. The RTL changes since are
the per-lane select registers, the registered AXI clock enable and the hit
return's skid register, each with its run report as the reason, and the
clip arithmetic with an error bound and the hit return's read-ahead, with
findings F1 and F2 of the review table as the reason.

The function figures below come from `signoff run --only
lock,design,bench,mutants,coverage` at both levels on the RTL of this
revision, and from `.ci/run` on a clean checkout (see the end of this
section). The layout figures name their runs, all on the previous RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clip steps per 12 cycles | at least 16 | 16.000, the lowest of four workloads: two at T = 2 and two at T = 10 with step limit 256 and `hit_out_ready` high | top bench, `workload` |
| `hit_out` records per cycle, full unit | one a cycle (interface specification, Rates) | 1.000 (400 in 400 cycles) | top bench, `record_rate` |
| Crossings lost | none | 0 of 123 at T = 0 and 0 of 123 at T = 10 (four named jobs and a random draw, judged by a root finder outside the model); `model/f1_rate.py`: 0 of 12,174 | top bench, `crossings` |
| Work chain, dispatcher to row 3 | at most 6 cycles | 5 | top bench, `workload` (lone jobs and bursts at every frame offset; 2 cycles at row 0 from the schedule, see the verification plan) |
| Result chain, row 3 to strip | at most 6 cycles | 5 | top bench, `workload` (as above) |
| Bit-exact against the model | every record | all top and tile runs pass | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20 (survivors 0, 7, 16, 26, 90, 96, 97), tile 30 of 30 and 20 of 20 with one set aside (90) | `signoff --only mutants` on this revision |
| Coverage | 90% lines and branches | 100% and 100% at both levels (top 790 lines and 351 branches, tile 405 and 157) | `signoff --only coverage` on this revision |
| Reset to known outputs (R12) | no control output unknown | pass on the RTL of both levels | `make check-reset-x` |
| Scan chains | every chain shifts | top 8 chains of 105,828 flip-flops in all through the routed top and tiles, all pass; tile 4 chains (run tile-4) | `make check-scan-shift` on run top-8 |
| Tile cells | planned 87,000, at most 1.5 times | 91,598 in synthesis with the error bound; 86,197 before (run tile-12, where the size check passed) | `make tile-synth` on this revision |
| Top cells | planned 49,000, at most 1.5 times | 52,810 in synthesis with the hit return's holding registers; 50,441 in run top-17, 49,889 in run top-11, where the size check passed | `make top-synth` on this revision |
| Tile setup WNS at SS, placed | about -44 ps for the trial | -11.6 ps (TNS -0.88 ns) with the error bound (run tile-17); -0.4 ps (TNS -0.0004 ns) before it (run tile-12) | runs tile-17, tile-12 |
| Tile setup WNS at SS, clock tree | 0 | -9.2 ps (TNS -0.13 ns), hold +3.5 ps, placement estimates | run tile-14 |
| Tile setup WNS at SS, global route | 0 | -6.2 ps (TNS -0.11 ns), hold +6.0 ps, no overflow, resistance-aware layers; -22.2 ps on the default layers (run tile-14) | run tile-15 |
| Tile setup WNS at SS, routed | 0 | +5.7 ps, hold +5.4 ps at FF, after the ECO stages; run tile-15 without them read -0.3 ps inside and -8.6 ps at the outputs | run tile-16, `signoff` |
| Tile static IR drop and power | | 0.41%; 34.9 mW in the workload | run tile-16, `signoff` |
| Tile register clock spread | at most 50 ps at SS and FF | 16.4 ps at SS and 15.3 ps at FF after the tree (placement estimates), 23.0 and 20.4 ps on the global routes | run tile-15 |
| Hold-buffer area | under 8% | 1.79% (tile, after the tree, counted before the check took the port chain and mend cells) | `make check-layout`, run tile-6 |
| Top setup WNS at SS, placed | about -44 ps for the trial | -10.2 ps (TNS -17.5 ps), on run tile-15's routed views | run top-15 |
| Tile clock pin spread, top trunk | at most 10 ps | 5.9 ps at SS, 5.1 ps at FF, placement estimates | run top-15 |
| Tile detailed route | no router marker | 0 markers after seven passes (20,954 after the first), 112 minutes on 12 threads beside other runs; the ECO's full route also 0 after seven (15,028 after the first), 114 minutes; routing and DRC checks pass | runs tile-15, tile-16, `signoff` |
| Tile outline | 22,150 to 23,300 um2 | 125.442 x 184.140 um (23,099 um2), from the netlist | run tile-12 |
| Top outline | 428,000 to 452,000 um2, about 1.6 tall per wide | 527.040 x 845.640 um (445,686 um2, 1.605) | run top-11, floorplan |
| Top global route | no overflow | no overflow (20.20%); setup -27.4 ps after repair, at the scan input ports into the row-0 tiles; hold -135.4 ps, +5.6 ps after the hold stage (run top-18); setup -20.8 ps and hold +6.0 ps with the lower-node tap (run top-20) | runs top-18, top-20 |
| Top detailed route | no router marker | 0 markers after nine passes (24,243 after the first), 91 minutes on ten threads; the routing check passes | run top-18, `signoff` |
| Top setup and hold at sign-off | 0 | setup -95.1 ps at SS (421 endpoints), hold -75.1 ps at SS, -64.3 ps at TT and -57.1 ps at FF (10, 47 and 186 endpoints) | run top-18, `signoff` |
| Top static IR drop | 2% | 4.93% VDD, 3.59% VSS (VSS from the IR check alone, on the rewritten bump sources), both at column 3's stack SRAMs in the south-east corner; 4.30% and 3.25% in run top-8 | run top-18, `signoff` |
| Tile utilization | 54% routed | 53.5% routed | run tile-8, `signoff` |
| Top utilization | 52% within 3 points | 52.3% of the strip by its own cells, placed, with 846 um2 of cells in the channels apart | run top-11, `make check-layout` |
| SLVT share | at most 28% | tile 11.2% after the tree (run tile-14), top 12.8% after the hold stage (run top-15) | stage reports |
| Sign-off | SIGNOFF PASS at both levels | not laid out on this revision; on the previous RTL tile SIGNOFF PASS, top SIGNOFF FAIL with 4 open (ir, slack, clocks, electrical) | runs tile-16, top-18 |

`.ci/run` on a clean clone of commit 0812859 with an empty HOME passed its 9
steps in 703 s, beside the tile's clock tree stage of run tile-17. Its
mutant draw is the one given above.

## What is closed and what is open

Closed:

- Specification (with its size split, clock skew budget, clip arithmetic
  with its error bound, and accuracy), interface specification (with the
  rates), multiplier schedule, floorplan derivation and the design review
  table with R1 to R13, S1 to S3, V1 to V4, W1 to W12 and F1 to F6.
- Bit-exact reference model and generated cases, RTL of both levels at full
  size with `MULTIPLIERS` = 6, both self-checking testbenches, mutants and
  coverage in CI, SDC for both levels and both modes.
- Finding F1: no simple root is lost to rounding (model, tile and top
  bench), and the specification states where a hit can lie.
- The rate: 16 clip steps per 12 cycles on every workload of the top bench,
  including two at the reset tolerance, and one `hit_out` record a cycle
  from a full unit (RTL simulation).
- Both chain latencies measured at five cycles in the sustained workload.
- The own sign-off scripts: the four-state reset simulation, the scan shift
  simulation, the layout check (now with the hold-cell fault case), flat
  timing across the hierarchy and the hand-off check, each with fault cases
  that fail as required.

Open (each stands in `signoff/pending` with its figure, or in the review
table):

- Layout of this revision at both levels, and with it sign-off, flat
  timing, the IR map and the hold-buffer share from a routed top. The
  tile's placement with the error bound reads setup -11.6 ps at SS (run
  tile-17, against -0.4 ps in run tile-12); the new logic adds 6.3% to its
  cells, so at
  54% utilization the die (24,684 um2) exceeds the die-area goal
  (23,300 um2), and either the utilization must rise to about 57% or the
  cells must shrink.
- The constraint and flow changes of findings F3 and F4 (one-corner repair
  of the paths between `clk` and `aclk`, the scan enable timed in the
  shift mode) have run on synthesized netlists and small test cases only.
- On the previous RTL's top: setup -95.1 ps at SS, hold -75.1 ps at SS
  and -57.1 ps at FF, slew on 270 pins at SS, one clock pin over the slew
  limit at TT, and 4.93% static drop on VDD and 3.59% on VSS; flat timing's
  tile-to-strip hold (-26.6 ps at FF) and skew (246.4 ps at SS). The
  extracted clock tree departed from the global route stage's estimate.
- The hand-off check passed on run top-18 although the top's plain shift
  SDC timed `aclk` without the latency of `clk` up to its gate (shift hold
  -679.5 ps at SS against -75.1 ps in sign-off); the check does not compare
  slack. The shift SDC of this revision no longer holds the gate's enable
  by case analysis, which the next hand-off check must show.
- The tile's ECO routes the tile again in full (114 minutes in run
  tile-16); a route of the changed nets alone diverged three times.
- The whole-run wall time of `make signoff` (review V4) has not been
  measured in one clean serial run.
- Surviving mutants in this revision's top draw: 7 (`record_ce` stuck at 1,
  which only adds unused reads), 16 (a constant bit of the dispatcher's
  picker), 90 (`s_axi_arvalid` stuck at 1 in the read take) and 97
  (`!discard` stuck at 1 in a split's second stack write), whose reasons
  the verification plan gives, and 0, 26 and 96 in the tile's hull (two
  carry terms of prefix adds in the clip's bounds, and the held `found`
  bit inverted), which are new with the error bound and have no reason or
  better test yet. The count of 26 of 30 sits at the check's bar. The
  tile's own draw catches every mutant that it draws.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only
its SIGNOFF PASS counts as signed off), Yosys, OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | The test run that CI makes (`.ci/run` calls it); about 10 to 15 minutes on 15 cores |
| `make tile-gds`, `make tile-views` | The tile through clock tree, routing, the ECO stages and GDS, and its views for the top |
| `make tile-gds TILE_FINAL_FROM=route` | The same without the tile's ECO stages: the final stage takes the first route |
| `make tile-views-early` | Views from the tile's clock tree database on placement estimates, for a first pass at the top |
| `make top-gds` | The top through clock tree, the one-corner repair stage `top-cross`, routing and GDS, with the tile's GDS merged |
| `make top-eco-fast top-eco`, then `make top-gds TOP_FINAL_FROM=eco` | One-corner repair of the routed top (hold at FF, then setup and hold at SS), each with a full route |
| `make top-grt TILE_VIEWS_DIR=build/ciu_tile/views_early TOP_TILE_DEP=` | The top on the tile's early views, before the tile is routed |
| `make handoff`, `make handoff-fault` | The hand-off views of both levels and their check, and the check's fault cases |
| `make signoff` | Every level to GDS, `signoff` at each level and the project's own scripts |
| `make check-reset-x`, `make check-scan-shift`, `make check-layout`, `make flat-timing` | The project's own sign-off scripts, each with a `-fault` target (the layout check also `check-layout-hold-fault`) |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed levels to the floorplan and scan targets |
| `python3 model/gen_cases.py`, then `python3 tests/gen_bench_cases.py` | Regenerate the committed test cases from the reference model |

## Documents

The documents in `doc/` are the specification (with the multiplier schedule
and Floorplan and clocking), the interface specification, the design review,
the verification plan and the integration notes. Run records are in `runs/`.
