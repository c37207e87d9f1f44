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

The tile is signed off: run tile-16 (commit 4db0ae7's flow, make-built from
run tile-15's routed tile through the ECO stages) gives SIGNOFF PASS in a
whole `signoff` run, with setup +5.7 ps at SS and hold +5.4 ps at FF. The
top is not signed off. Its last whole `signoff` run is still run top-8
(SIGNOFF FAIL), and no top of the redrawn strip has finished its detailed
route.

- Top hold stage (run top-16, commit 5534caa): the port chains now start
  with the kit's hold buffer, 846 cells on 257 ports where run top-15 used
  2,454, and a mend after the repair delays the branches that have setup
  room. Hold went from -19.2 ps to -6.6 ps at FF on the global routes.
- Top detailed route (run top-16): 692 markers after nine passes, against
  6,321 after six in run top-15, and every one behind the south pin band
  at x 288 to 294 um. There the rows are full, the port chains stand, and
  the pins under the strip grid's M5 strap pairs have no straight way
  north. It was stopped as not converging.
- Commit e8e561c takes the next step at the causes: the south pins stand
  clear of the strap pairs, the chains take fewer cells, and the hit
  return gets a skid register so that `hit_out_ready` no longer feeds its
  round robin (the setup path that left no room for that port's hold
  delay). Commit 868febc keeps the column base reset registers apart,
  which flat synthesis had merged into one flip-flop for the whole strip.
  The top bench, coverage and mutants pass on both.
- Run top-17 builds them from synthesis on the signed-off tile's views.
  Its placement reads -28.5 ps, and its floorplan check and an early
  `signoff` run pass. Its clock tree stage leaves the strip registers
  56.9 ps after the tile registers at SS (18.5 ps in run top-15), and its
  global route stage's setup repair, which started from -116.7 ps on 589
  endpoints, was still running when the session ended.

RTL freeze was declared on commit 25364af's RTL. Three RTL changes since,
the per-lane select registers, the registered AXI clock enable and the hit
return's skid register, each have their run report as the reason. The figures below were measured on the
commits and runs named beside them. The bench, mutant and coverage figures
come from `.ci/run` (`make test`) on a clean checkout of commit 868febc
with an empty HOME (9 steps pass in 809 s, beside a top clock tree stage);
later commits change only records and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clip steps per 12 cycles | at least 16 | 16.000 | top bench, `workload` |
| Work chain, dispatcher to row 3 | at most 6 cycles | 5 | top bench, `workload` (derived, see the verification plan) |
| Result chain, row 3 to strip | at most 6 cycles | 5 | top bench, `workload` (derived) |
| Bit-exact against the model | every record | all top and tile runs pass | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, tile 30 of 30 and 19 of 20 with one set aside (survivor 109); survivors and their reasons in the verification plan | `make test` on 868febc |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `make test` |
| Reset to known outputs (R12) | no control output unknown | pass on the RTL of both levels | `make check-reset-x` |
| Scan chains | every chain shifts | top 8 chains of 105,828 flip-flops in all through the routed top and tiles, all pass; tile 4 chains (run tile-4) | `make check-scan-shift` on run top-8 |
| Tile cells | planned 87,000, at most 1.5 times | 86,197 in synthesis; size check passes | run tile-12, `signoff --only size` |
| Top cells | planned 49,000, at most 1.5 times | 50,441 in synthesis with the skid register and kept reset stages (run top-17); 49,889 in run top-11, where the size check passed | runs top-17, top-11 (`signoff --only size`) |
| Tile setup WNS at SS, placed | about -44 ps for the trial | -0.4 ps (TNS -0.0004 ns) | run tile-12 |
| Tile setup WNS at SS, clock tree | 0 | -9.2 ps (TNS -0.13 ns), hold +3.5 ps, placement estimates | run tile-14 |
| Tile setup WNS at SS, global route | 0 | -6.2 ps (TNS -0.11 ns), hold +6.0 ps, no overflow, resistance-aware layers; -22.2 ps on the default layers (run tile-14) | run tile-15 |
| Tile setup WNS at SS, routed | 0 | +5.7 ps, hold +5.4 ps at FF, after the ECO stages; run tile-15 without them read -0.3 ps inside and -8.6 ps at the outputs | run tile-16, `signoff` |
| Tile static IR drop and power | | 0.41%; 34.9 mW in the workload | run tile-16, `signoff` |
| Tile register clock spread | at most 50 ps at SS and FF | 16.4 ps at SS and 15.3 ps at FF after the tree (placement estimates), 23.0 and 20.4 ps on the global routes | run tile-15 |
| Hold-buffer area | under 8% | 1.79% (tile, after the tree) | `make check-layout`, run tile-6 |
| Top setup WNS at SS, placed | about -44 ps for the trial | -10.2 ps (TNS -17.5 ps), on run tile-15's routed views | run top-15 |
| Tile clock pin spread, top trunk | at most 10 ps | 5.9 ps at SS, 5.1 ps at FF, placement estimates | run top-15 |
| Tile detailed route | no router marker | 0 markers after seven passes (20,954 after the first), 112 minutes on 12 threads beside other runs; the ECO's full route also 0 after seven (15,028 after the first), 114 minutes; routing and DRC checks pass | runs tile-15, tile-16, `signoff` |
| Tile outline | 22,150 to 23,300 um2 | 125.442 x 184.140 um (23,099 um2), from the netlist | run tile-12 |
| Top outline | 428,000 to 452,000 um2, about 1.6 tall per wide | 527.040 x 845.640 um (445,686 um2, 1.605) | run top-11, floorplan |
| Top global route | no overflow | no overflow; setup +1.0 ps after repair; hold -133.7 ps, -6.6 ps after the hold stage (the paths from `hit_out_ready`; -19.3 ps in run top-15) | runs top-15, top-16 |
| Top detailed route | no router marker | 692 markers after nine passes, stopped, all behind the south pin band (run top-16); 6,321 after six (run top-15); 111 after 64 passes on the old strip (run top-8) | runs top-16, top-15, top-8 |
| Top setup and hold at sign-off | 0 | setup -72.3 ps at SS (82 endpoints), hold -98.5 ps at SS and -88.4 ps at FF (over 1,200 endpoints each), hold not repaired | run top-8, `signoff` |
| Top static IR drop | 2% | 4.30% VDD, 3.25% VSS; power 620.6 mW | run top-8, `signoff` |
| Tile utilization | 54% routed | 53.5% routed | run tile-8, `signoff` |
| Top utilization | 52% within 3 points | 52.3% of the strip by its own cells, placed, with 846 um2 of cells in the channels apart | run top-11, `make check-layout` |
| SLVT share | at most 28% | tile 11.2% after the tree (run tile-14), top 12.8% after the hold stage (run top-15) | stage reports |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF FAIL, 6 pass, 12 failed on stale pending rows, 13 open (run top-8, the last top through sign-off) | runs tile-16, top-8 |

## What is closed and what is open

Closed:

- Specification (with its size split, clock skew budget and limitations),
  interface specification, multiplier schedule, floorplan derivation and
  the design review table with R1 to R13, S1 to S3, V1 to V4, W1 to W12 and
  F1.
- Bit-exact reference model and generated cases, RTL of both levels at full
  size with `MULTIPLIERS` = 6, both self-checking testbenches, mutants and
  coverage in CI, SDC for both levels and both modes.
- Size at both levels against the revised planned sizes (86,197 and 49,889
  cells), and the die-area windows: the tile of run tile-12 and the top of
  run top-11's floorplan lie inside their goals.
- The tile: SIGNOFF PASS in a whole `signoff` run (run tile-16), through
  detailed route, the ECO stages (a full route on the guides, then
  threshold swaps that keep every wire), GDS and views; setup +5.7 ps at
  SS, hold +5.4 ps at FF, 0 router and DRC markers, static drop 0.41%.
- The own sign-off scripts: the four-state reset simulation, the scan shift
  simulation, the layout check (with the strip utilization's new fault
  case), flat timing across the hierarchy and the hand-off check, each with
  fault cases that fail as required.

Open (each stands in `signoff/pending` with its figure, or in the review
table):

- The top is not routed: run top-16's detailed route stood at 692
  markers after nine passes and was stopped, every one behind the south
  pin band. Commit e8e561c's pin band and chains are built by run top-17,
  not yet routed. The last routed top is run top-8 (111 markers; setup,
  hold, 4.30% static drop, port skew and clock pin slew missed at
  sign-off).
- Top hold: -6.6 ps at FF on the global routes after the hold stage (run
  top-16), on the paths from `hit_out_ready` into the hit return's round
  robin. The skid register of commit e8e561c takes the port off those
  paths; no layout of it has been timed yet.
- Runs top-15 and top-16 were built on run tile-15's views, not on the
  signed-off tile's (the abstract is the same line for line; the Liberty
  views differ by the ECO). Run top-17 is built on the signed-off tile's
  views.
- The clock tree stage's setup repair runs about 40 minutes and its hold
  repair about 25; `-max_iterations` caps each phase of the repair, not
  the whole repair.
- The tile's ECO routes the tile again in full (114 minutes in run
  tile-16). A route of the changed nets alone diverged for the third time
  (run tile-16: 0 markers at 20% of its first pass, 925,682 at 30%), with
  every kept wire in the database and matching the netlist and the
  placement; the cause inside the router is not found.
- The top's clock, on run tile-15's routed views (run top-15's clock tree
  stage, placement estimates): strip registers at 968.7 ps against the
  tile registers' 950.2 ps at SS (640.9 and 648.2 ps at FF), the SRAMs 51
  to 58 ps ahead of the strip registers at SS; 51.1 ps of skew at SS and
  38.2 ps at FF on the global routes. The port registers' spread (review
  V3) needs a routed top. The hit return's move at the clock tree stage would
  be better as a region or an RTL register stage, and the reset lines as
  per-column reset registers kept through synthesis.
- Flat timing over all four columns at SS and FF, with its fault cases in
  the present form, needs a routed top.
- The top's IR map (where the 4.30% builds up) needs a routed top's
  sign-off run; W9's missing vias above the record SRAMs are not fixed.
- Review findings W7 (a status read path across the strip) and W11 (no hold
  repair on the held nets between tiles) are open.
- The whole-run wall time of `make signoff` (review V4) has not been
  measured in one clean serial run.
- Surviving mutants: top 13, 27, 28, 90, 96 and tile 90, 109 in the present
  draw (tile 90 was set aside in the run on 868febc). None changes
  anything that the specifications define, so no test written from them
  can catch one; the verification plan gives each reason from its diff
  and a side-by-side comparison with the unmutated RTL over every bench
  run, made on the RTL before the skid register. The skid register's own
  survivor, a misread round-robin pointer bit (top 14), is caught since
  the round-robin trials start from every column.
- Finding F1: a simple root is lost in 11.1% of random jobs at the reset
  tolerance T = 10 and in 76.1% at T = 0 (`model/f1_rate.py`, 20,000 jobs,
  seed 20261222; the specification's Limitations). It has no fix.

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command; only
its SIGNOFF PASS counts as signed off), Yosys, OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make test` | The test run that CI makes (`.ci/run` calls it); about 15 minutes on 15 cores |
| `make tile-gds`, `make tile-views` | The tile through clock tree, routing, the ECO stages and GDS, and its views for the top |
| `make tile-gds TILE_FINAL_FROM=route` | The same without the tile's ECO stages: the final stage takes the first route |
| `make tile-views-early` | Views from the tile's clock tree database on placement estimates, for a first pass at the top |
| `make top-gds` | The top through clock tree, routing and GDS, with the tile's GDS merged |
| `make top-grt TILE_VIEWS_DIR=build/ciu_tile/views_early TOP_TILE_DEP=` | The top on the tile's early views, before the tile is routed |
| `make handoff`, `make handoff-fault` | The hand-off views of both levels and their check, and the check's fault cases |
| `make signoff` | Every level to GDS, `signoff` at each level and the project's own scripts |
| `make check-reset-x`, `make check-scan-shift`, `make check-layout`, `make flat-timing` | The project's own sign-off scripts, each with a `-fault` target |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed levels to the floorplan and scan targets |
| `python3 model/gen_cases.py`, then `python3 tests/gen_bench_cases.py` | Regenerate the committed test cases from the reference model |

## Documents

The documents in `doc/` are the specification (with the multiplier schedule
and Floorplan and clocking), the interface specification, the design review,
the verification plan and the integration notes. Run records are in `runs/`.
