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

Nothing is signed off. The last whole `signoff` runs are still run tile-10
(SIGNOFF OPEN on slack and electrical) and run top-8 (SIGNOFF FAIL); both
predate the changes below, which have been through placement and the
clock tree but not yet through a routed level.

This pass changed the design at the causes that runs tile-10 and top-8
named:

- Tile RTL: each multiplier registers its own operand selects (96
  flip-flops where 32 served three lanes). Placed setup went from -14.5 ps
  to -0.4 ps at SS (run tile-12). The bench, mutants and coverage pass on
  the new RTL.
- Top RTL: the AXI clock enable is registered at its pin for the status
  registers (-72.3 ps in run top-8).
- Tile clock tree: the clock gates' subtrees are balanced with delay
  buffers, which took the register spread from 62.6 to 28.6 ps at SS and
  from 34.6 to 22.5 ps at FF on placement estimates (run tile-12), inside
  the specification's 50 ps. The setup repair after the tree is still long
  (over 80 minutes): the tree builder's gate tree and register tree share
  only the clock pin, so that no reconvergence credit falls on 330 ps of
  latency.
- Top floorplan: each column's SRAMs stand in one row, the strip is 82 um,
  the die 527.0 x 845.6 um (445,686 um2, 1.605 tall per wide, inside the
  goal of 428,000 to 452,000 um2), and the layout check holds the strip's
  own cells to 52% within 3 points (52.3%, run top-11 placed). A reviewer who read
  only the requirements and the new floorplan found twelve faults (review
  table W1 to W12); six are fixed, and the others are listed there.
- Top clock tree: the strip's 536 clock gate groups are balanced (group
  means from 1,162 to 1,244 ps became 1,232 to 1,257 ps at SS), the SRAMs'
  60 ps lead is set at SS, and the strip taps the trunk as high as its
  735 ps deep tree allows (the feed's repeater at the strip's top). On run
  top-11's tree at SS the strip's registers sit 5.4 ps after the tile
  registers' mean and the SRAMs 55 ps ahead; at FF the strip leads the tiles
  by 27 ps. These are placement estimates on early tile views, and the SRAM
lead is measured against the strip's registers.
- The tile's scan enable is repaired on the global routes too, the top's
  abstract leaves the GPU's M7 tracks open, and `make handoff` builds and
  checks the hand-off views (tried on clock tree databases only).

Runs at the time of writing (records in `runs/`): run tile-12 was in its
clock tree stage's setup repair (-21.8 ps after 3,150 iterations), and run
top-11, on early views written from run tile-12's clock tree before repair,
in its global route's setup repair. That route has no overflow, but its
setup starts at -398.9 ps over 3,220 endpoints (TNS -289 ns), in the hit
return's input registers and on the reset into the row-0 tiles of column 3:
with each column's SRAMs in one row, the strip's paths from the outer
columns to its centre are the longest, and this floorplan does not yet
close them. The tile's
detailed route, the top's detailed route, flat timing over all four
columns, the ECO stage's incremental form and the release run have not run.

RTL freeze was declared on commit 25364af's RTL. Two RTL changes since, the
per-lane select registers and the registered AXI clock enable, each have
their run report as the reason. The figures below were measured on the
commits and runs named beside them. The bench, mutant and coverage figures
come from `.ci/run` (`make test`) on clean checkouts of commits dc64b92 and
3ee1fb3 with an empty HOME (9 steps pass, in 1,270 s and 1,093 s, on a
machine loaded with two flow runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clip steps per 12 cycles | at least 16 | 16.000 | top bench, `workload` |
| Work chain, dispatcher to row 3 | at most 6 cycles | 5 | top bench, `workload` (derived, see the verification plan) |
| Result chain, row 3 to strip | at most 6 cycles | 5 | top bench, `workload` (derived) |
| Bit-exact against the model | every record | all top and tile runs pass | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20, tile 30 of 30 and 18 of 20; survivors and their reasons in the verification plan | `make test` on dc64b92 and 3ee1fb3 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `make test` |
| Reset to known outputs (R12) | no control output unknown | pass on the RTL of both levels | `make check-reset-x` |
| Scan chains | every chain shifts | top 8 chains of 105,828 flip-flops in all through the routed top and tiles, all pass; tile 4 chains (run tile-4) | `make check-scan-shift` on run top-8 |
| Tile cells | planned 87,000, at most 1.5 times | 86,197 in synthesis; size check passes | run tile-12, `signoff --only size` |
| Top cells | planned 49,000, at most 1.5 times | 49,889 in synthesis; size check passes | run top-11, `signoff --only size` |
| Tile setup WNS at SS, placed | about -44 ps for the trial | -0.4 ps (TNS -0.0004 ns) | run tile-12 |
| Tile setup WNS at SS, clock tree | 0 | -11.4 ps (TNS -0.81 ns), hold +4.5 ps at FF | run tile-6 |
| Tile setup WNS at SS, global route | 0 | -15.6 ps (TNS -0.37 ns), hold +6.0 ps at FF, no overflow | run tile-6 |
| Tile setup WNS at SS, routed | 0 | -29.0 ps at the outputs and -19.5 ps inside (TNS -0.62 ns), hold +1.0 ps at FF, without the ECO; -50.5 ps after the ECO's full reroute in run tile-9 | run tile-10, `signoff` |
| Tile static IR drop and power | | 0.47% (run tile-8); 32.79 mW in the workload | runs tile-8, tile-10, `signoff` |
| Tile register clock spread | at most 50 ps at SS and FF | 28.6 ps at SS and 22.5 ps at FF after the tree, placement estimates; not yet measured routed | run tile-12 |
| Hold-buffer area | under 8% | 1.79% (tile, after the tree) | `make check-layout`, run tile-6 |
| Top setup WNS at SS, placed | about -44 ps for the trial | +3.8 ps (tile of run 4); -122.0 ps placed by wire length with the tile of run 6 | runs top-3, top-4 |
| Tile clock pin spread, top trunk | at most 10 ps | 3.8 ps at SS, 3.2 ps at FF, placement estimates | run top-11 |
| Tile detailed route | no router marker | 0 markers in one call of five passes (60 minutes); routing and DRC checks pass | run tile-10, `signoff` |
| Tile outline | 22,150 to 23,300 um2 | 125.442 x 184.140 um (23,099 um2), from the netlist | run tile-12 |
| Top outline | 428,000 to 452,000 um2, about 1.6 tall per wide | 527.040 x 845.640 um (445,686 um2, 1.605) | run top-11, floorplan |
| Top global route | no overflow | no overflow (5,694 before the stack SRAMs were parted); setup -134.2 ps after repair, hold -109.8 ps not repaired | runs top-5, top-8 |
| Top detailed route | no router marker | 111 markers after 64 passes (107 minutes), all on M5 at the row-1 tiles' south edge | run top-8 |
| Top setup and hold at sign-off | 0 | setup -72.3 ps at SS (82 endpoints), hold -98.5 ps at SS and -88.4 ps at FF (over 1,200 endpoints each), hold not repaired | run top-8, `signoff` |
| Top static IR drop | 2% | 4.30% VDD, 3.25% VSS; power 620.6 mW | run top-8, `signoff` |
| Tile utilization | 54% routed | 53.5% routed | run tile-8, `signoff` |
| Top utilization | 52% within 3 points | 52.3% of the strip by its own cells, placed, with 846 um2 of cells in the channels apart | run top-11, `make check-layout` |
| SLVT share | at most 28% | tile 9.8% at global route (run tile-6), top 4.0% placed (run top-3) | stage reports |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF OPEN, 25 checks pass, slack and electrical open; top: SIGNOFF FAIL, 6 pass, 12 failed on stale pending rows, 13 open | runs tile-10, top-8 |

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
- The tile through detailed route, GDS, views and a whole `signoff` run
  (run tile-10, before this pass's changes): 25 checks pass, among them
  equivalence, structure, gate-level simulation, crossings, placement,
  grid, routing (0 markers), IR drop, power, DRC, LVS, parasitics, clocks
  and the constraint checks.
- The own sign-off scripts: the four-state reset simulation, the scan shift
  simulation, the layout check (with the strip utilization's new fault
  case), flat timing across the hierarchy and the hand-off check, each with
  fault cases that fail as required.

Open (each stands in `signoff/pending` with its figure, or in the review
table):

- No level has been routed since this pass's changes. Run tile-10's misses
  (setup -19.5 ps inside and -29.0 ps at the outputs, 14 scan-enable pins
  over the slew limit at FF) and run top-8's (setup, hold not repaired,
  4.30% static drop, port skew 66.8 ps, clock pin slew, 111 router markers)
  stand until routed runs show them closed.
- The tile's setup repair after the tree takes over 80 minutes, because the
  gate tree and the register tree share only the clock pin; a tree in which
  they share their upper levels has not been built.
- The tile's ECO stage routes the tile again in full. A route of the
  changed nets alone diverged in run tile-9 (over 900,000 markers on wires
  it had kept), and its cause has not been found.
- The top's hold repair at global route runs for the first time in run
  top-11 on the balanced strip tree; its outcome is not known yet.
- Flat timing over all four columns at SS and FF, with its fault cases in
  the present form, needs a routed top.
- The top's IR map (where the 4.30% builds up) needs a routed top's
  sign-off run; W9's missing vias above the record SRAMs are not fixed.
- Review findings W7 (a status read path across the strip) and W11 (no hold
  repair on the held nets between tiles) are open.
- The whole-run wall time of `make signoff` (review V4) has not been
  measured in one clean serial run.
- Surviving mutants: top 13, 27, 28, 90, 96 and tile 90, 109 in the present
  draw. None changes anything that the specifications define, so no test
  written from them can catch one; the verification plan gives each
  reason from its diff and a side-by-side comparison with the unmutated
  RTL over every bench run.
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
| `make tile-gds`, `make tile-views` | The tile through clock tree, routing and GDS, and its views for the top |
| `make tile-gds TILE_FINAL_FROM=route` | The same without the tile's ECO stage: the final stage takes the first route |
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
