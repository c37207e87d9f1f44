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
top is routed but not signed off.

- Run top-18 (commit 868febc's flow, run top-17's database from its port
  buffers on) routed the top to 0 markers in nine passes, 91 minutes on
  ten threads; run top-16 had stood at 692 behind the old pin band. The
  south pins clear of the M5 strap pairs and the shorter port chains of
  commit e8e561c took the markers away. Hold after the hold stage was
  +5.6 ps at FF on the global routes.
- Its whole `signoff` run reads SIGNOFF FAIL only on pending rows that
  its own checks show stale (equivalence, RTL, LVS, macros, routing, DRC
  and levels pass every item, and the rows are removed since); size,
  bench, mutants, coverage, gatesim, grid, power and the constraint checks
  pass, and the port-register spread passes at every corner. Open: setup -95.1 ps at SS into the column 0 slots' gate
  clones, hold -75.1 ps at SS and -57.1 ps at FF on a scan hop into an
  AXI4-Lite register, slew on 270 pins at SS, one clock pin at 62.1 ps of
  slew at TT, and a static drop of 4.93% on VDD and 3.59% on VSS. The extracted clock tree
  is 12% faster than the global route stage's estimate (881.3 against
  1004.8 ps at SS), and not in proportion across the tree, so the stage's
  -27.4 ps and +5.6 ps did not hold.
- Flat timing ran over all four columns at SS and FF for the first time:
  every crossing meets setup, every tile-to-tile and strip-to-tile path
  meets hold, tile-to-strip hold misses by up to 26.6 ps at FF, and the
  skew over all registers is 246.4 ps at SS against 100 ps, from the tile
  registers to the AXI4-Lite registers behind the `aclk` gate.
- Clock tree (commit d27aaa1, run top-20): the strip's head is a third
  buffer of the trunk's lower node and the strip balances to the 95th
  percentile of its leaves, which puts the strip registers 27.1 ps after
  the tile registers at SS and 1.7 ps ahead at FF (run top-17: 59.4 and
  27.5 ps after). Its global route stage reads setup -20.8 ps and its hold
  stage hold +6.0 ps; it routed to 0 markers in five passes and has its
  final, GDS and views, but has not been through sign-off.

RTL freeze was declared on commit 25364af's RTL. Three RTL changes since,
the per-lane select registers, the registered AXI clock enable and the hit
return's skid register, each have their run report as the reason. The figures below were measured on the
commits and runs named beside them. The bench, mutant and coverage figures
come from `.ci/run` (`make test`) on a clean checkout of commit 868febc
with an empty HOME (9 steps pass in 809 s, beside a top clock tree stage);
the same run on commit c4527ea passed its 9 steps in 1,001 s, beside the
top's sign-off run and a detailed route.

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
| Top global route | no overflow | no overflow (20.20%); setup -27.4 ps after repair, at the scan input ports into the row-0 tiles; hold -135.4 ps, +5.6 ps after the hold stage (run top-18); setup -20.8 ps and hold +6.0 ps with the lower-node tap (run top-20) | runs top-18, top-20 |
| Top detailed route | no router marker | 0 markers after nine passes (24,243 after the first), 91 minutes on ten threads; the routing check passes | run top-18, `signoff` |
| Top setup and hold at sign-off | 0 | setup -95.1 ps at SS (421 endpoints), hold -75.1 ps at SS, -64.3 ps at TT and -57.1 ps at FF (10, 47 and 186 endpoints) | run top-18, `signoff` |
| Top static IR drop | 2% | 4.93% VDD, 3.59% VSS (VSS from the IR check alone, on the rewritten bump sources), both at column 3's stack SRAMs in the south-east corner; 4.30% and 3.25% in run top-8 | run top-18, `signoff` |
| Tile utilization | 54% routed | 53.5% routed | run tile-8, `signoff` |
| Top utilization | 52% within 3 points | 52.3% of the strip by its own cells, placed, with 846 um2 of cells in the channels apart | run top-11, `make check-layout` |
| SLVT share | at most 28% | tile 11.2% after the tree (run tile-14), top 12.8% after the hold stage (run top-15) | stage reports |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF FAIL, 18 pass, 7 failed only on stale pending rows (removed since), 4 open: ir, slack, clocks, electrical | runs tile-16, top-18 |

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
- The top's detailed route: 0 markers in nine passes (run top-18) and in
  five (run top-20); routing, DRC, LVS, equivalence, RTL and macro checks
  pass at sign-off (run top-18), as do the layout check and the
  port-register spread.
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

- The top is routed (run top-18, 0 markers) but not signed off: setup
  -95.1 ps at SS, hold -75.1 ps at SS and -57.1 ps at FF, slew on 270 pins
  at SS, one clock pin over the slew limit at TT, and 4.93% static drop on
  VDD and 3.59% on VSS. The extracted clock tree departs from the global route stage's
  estimate, so the stage's timing did not hold; the estimate's wire
  parasitics against the extraction are the next thing to read.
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
- The top's clock (run top-20's clock tree stage, placement estimates):
  strip registers 27.1 ps after the tile registers at SS and 1.7 ps ahead
  at FF, with the latest leaf nets up to 19.9 ps past the balance target
  and about 19 ps past the tile registers' band at SS. The port registers'
  spread (review V3) passed at every corner in run top-18's sign-off. The
  hit return's move at the clock tree stage would be better as a region or
  an RTL register stage.
- Flat timing (run top-18): tile-to-strip hold misses by up to 26.6 ps at
  FF, and the skew over all registers is 246.4 ps at SS and 150.4 ps at FF
  against 100 ps, from the tile registers to the AXI4-Lite registers
  behind the `aclk` gate.
- The top's IR map (where the 4.93% builds up) is not drawn; W9's missing
  vias above the record SRAMs are not fixed.
- Run top-20 (the lower-node tap) is routed to 0 markers with its final,
  GDS and views, in a build folder outside the checkout; it has not been
  through sign-off.
- Review findings W7 and W11 are measured on run top-18: the status read
  path meets setup at sign-off (+55.8 ps at SS, the aclk group's worst),
  and every tile-to-tile hop meets hold at FF in flat timing (+20.4 ps at
  worst). Both rest on a top that is not signed off.
- The hand-off views (run top-18, `make handoff`): the check passes at
  both levels, but the top's plain `shift` SDC times `aclk` from the gate's
  output without the latency of `clk` up to it, so its shift hold reads
  -679.5 ps at SS against -75.1 ps in sign-off; the check does not compare
  slack and did not see it.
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
