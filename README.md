# stishovite-ciu

stishovite-ciu is the curve intersection unit of a GPU ray-tracing core. It
finds where a ray meets a cubic Bezier hair segment of varying radius, by
Bezier clipping on the squared distance from the ray. `ciu_top` holds a control
strip (admission, four work-list managers with dispatchers, AXI4-Lite
registers, twelve SRAMs) under a 4 x 4 array of one hardened clip tile,
`ciu_tile`. The target is ASAP7 at 1.125 GHz with 16 clip steps every 12
cycles.

<img src="doc/figures/ciu_top_placed.png" width="180" alt="Placed top">

The placed top of run top-24 (commit 96f9a55, on run tile-17's routed
views): sixteen tiles over the 82 um strip, each column's three SRAMs in
one row, 544.3 x 875.9 um. The centre of the strip, placed (run top-24)
and routed after the ECO (run top-25, `make top-picture-strip-routed`):
`doc/figures/ciu_top_strip.png` and `doc/figures/ciu_top_strip_routed.png`.

## Status

The tile of this revision is laid out and signed off (run tile-17, SIGNOFF
PASS against the die-area goals recomputed on it). The top of this
revision is laid out on the routed tile's views, routed to 0 markers and
taken through three ECO rounds on its extracted wires, the rail stage and
a 5 um M8 and M9 mesh (run top-27, commits d774346 and 70675af on run
top-26's database). Its sign-off reads SIGNOFF OPEN: 27 checks pass,
static drop among them (0.98% VDD, 1.53% VSS), and slack and slew are
open: setup -66.3 ps at SS, the scan enable's setup in the shift mode
(-7.711 ns at SS, design review F7), and 30, 12 and 12 pins over the slew
limit at SS, TT and FF. Run top-18, named below for comparison, was built
on the RTL before commit 3f29c4a.

- Clip arithmetic with an error bound (commit 3f29c4a, tile RTL from commit
  54cd2f9): x, y and r are normalized to the 16-bit range, each
  coefficient carries a bound e, and the hull clip keeps every crossing
  within it. Design review finding F1 is mended: `model/f1_rate.py` misses
  none of 12,174 simple roots at T = 0 or T = 10 (20,000 jobs, seed
  20261222), where 76.1% and 11.1% of the jobs lost one before, and the top
  bench's `crossings` run loses none of 123 crossings at either tolerance.
- Hit return (commit abe20b3): a column reads its next record while earlier
  ones wait at `hit_out`. A full unit now sends 1.000 records a cycle (0.667
  before), and both sustained workloads at T = 10 read 16.000 clip steps
  per 12 cycles (13.363 and 15.050 before).
- The rate goal reads the lowest of four workloads, two of them at the
  reset tolerance with ordinary segments (finding F6).
- The scan enable is timed in the shift mode at both levels (F4): the
  routed tile's sign-off times it to every SE pin (setup 1.514 ns at SS,
  hold +10.6 ps at TT), and the top's sign-off fails it (F7, above). The
  top's flow repairs the paths between `clk` and `aclk` with one corner
  loaded (stage `top-cross`, F3); the ECO rounds after the first load one
  corner a session, and run top-27's sign-off finds no miss on them. The
  layout check counts every hold step's cells (F5): 1.05% on the routed
  tile and 1.35% on the routed top.
- Die area: the error bound adds 5,401 cells (91,598 in synthesis). At
  the specification's 54% utilization the tile is 129.492 x 190.620 um
  (24,684 um2; goal 23,650 to 24,900 um2) and the top 544.320 x 875.880 um
  (476,759 um2; goal 458,000 to 484,000 um2), the goals recomputed on the
  tile with the error bound. Sign-off passes both goals (runs tile-17 and
  top-27).
- Top layout, run top-24: the pin gap between column 1's and column 2's
  SRAM rows keeps its rows for the port logic; global placement is kept
  out of it, and each gap pin's port buffer is then set at its pin, so
  that the port chains fill the gap from its foot. The top places at a
  density of 0.60. Run top-22 (gap open to placement: 218 detouring nets,
  -784.1 ps on the global routes) and run top-23 (gap rows cut: the port
  cells packed at its top edge, 16,418 markers after four passes) led to
  it. The global route clears its overflow after 20 passes, and after the
  one-corner stage every global-route figure is met or within 0.05 ps at
  SS and FF, the scan enable's hold included (a new mend at FF,
  `enable_hold_mend`). The detailed route reaches 0 markers after 15
  passes (61.5 minutes on ten threads).
- Top ECO rounds, runs top-25 to top-27: each repairs on the routed top's
  own extraction and routes the top again in full on its guides. The first
  loads SS and FF together; the second and third load one corner a
  session, so that the paths between `clk` and `aclk` are repaired too.
  The strip registers that the tiles' outputs reach are held to 10 ps more
  hold margin, because the tile's view gives those paths more delay than
  the tile's netlist; flat timing meets hold at FF on every crossing (tile
  to strip +8.6 ps in run top-27, -29.7 ps in run top-24). In the first
  two rounds the resizer judged nets by their pin loads (`EST-0027`); the
  third sets its estimate source after reading the extraction, so that it
  sizes on the extracted wires, and reads the extraction before the
  constraints, so that the port budgets take sign-off's mean clock
  arrival. Its route took 30 passes to 0 markers (94 minutes).
- Top power: the bump sources are written from the final database and
  checked against it (`make check-power-sources`); M8 and M9 pairs every
  5 um shorten the 0.032 um M7 straps' runs; and `top-rail-vias` joins the
  first rail above each SRAM's halo, where pdngen's strap ends left no
  via, to the M5 straps (58 VDD rails). Run top-26 had read 2.02% on VDD
  at a clock buffer on such a rail; run top-27 reads 0.98% on VDD and
  1.53% on VSS against the top's 2%.
- Top sign-off of run top-27: SIGNOFF OPEN, 27 checks pass, among them
  DRC, LVS, equivalence, routing, the grid, static drop, the clock checks
  and the die-area goal. Hold is met in both modes at every corner, and so
  is every path between `clk` and `aclk`. Open: setup -66.3 ps at SS in
  the functional mode (46 endpoints), on `hit_return` paths through
  NAND2x1 and INVx1 drivers whose single loads the third round gave a
  BUFx12f of their own at the load; the scan enable in the shift mode
  (F7); slew over 0.32 ns on 30 pins at SS, 12 at TT and 12 at FF, the
  worst 0.533 ns at SS at the input of such a load buffer. The counts are
  under run top-18's listing (270, 22 and 52) at every corner and the FF
  worst is at its 0.356 ns, but the SS worst is above its 0.425 ns.

RTL freeze was declared on commit 25364af's RTL. The RTL changes since are
the per-lane select registers, the registered AXI clock enable and the hit
return's skid register, each with its run report as the reason, and the
clip arithmetic with an error bound and the hit return's read-ahead, with
findings F1 and F2 of the review table as the reason.

The function figures below come from `signoff run --only
lock,design,bench,mutants,coverage` at both levels on the RTL of this
revision, and from `.ci/run` on a clean checkout (see the end of this
section). The layout figures name their runs: tile-17 and top-27 on this
revision; the top of run top-27 is commit 96f9a55's flow to the route,
commits 45f7509's and 049599c's first two ECO rounds (runs top-25 and
top-26), and commits d774346's third round and 70675af's rail stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clip steps per 12 cycles | at least 16 | 16.000, the lowest of four workloads: two at T = 2 and two at T = 10 with step limit 256 and `hit_out_ready` high | top bench, `workload` |
| `hit_out` records per cycle, full unit | one a cycle (interface specification, Rates) | 1.000 (400 in 400 cycles) | top bench, `record_rate` |
| Crossings lost | none | 0 of 123 at T = 0 and 0 of 123 at T = 10 (four named jobs and a random draw, judged by a root finder outside the model); `model/f1_rate.py`: 0 of 12,174 | top bench, `crossings` |
| Work chain, dispatcher to row 3 | at most 6 cycles | 5 | top bench, `workload` (lone jobs and bursts at every frame offset; 2 cycles at row 0 from the schedule, see the verification plan) |
| Result chain, row 3 to strip | at most 6 cycles | 5 | top bench, `workload` (as above) |
| Bit-exact against the model | every record | all top and tile runs pass | `make test` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20 (survivors 0, 7, 16, 26, 90, 96, 97, each with its reason in the verification plan), tile 30 of 30 and 20 of 20 with one set aside (90) | `signoff --only mutants` on this revision |
| Coverage | 90% lines and branches | 100% and 100% at both levels (top 790 lines and 351 branches, tile 405 and 157) | `signoff --only coverage` on this revision |
| Reset to known outputs (R12) | no control output unknown | pass on the RTL of both levels | `make check-reset-x` |
| Scan chains | every chain shifts | tile 4 chains of 1,621 or 1,622 flip-flops through the routed tile of run tile-17, all pass; top 8 chains of 14,335 flip-flops through run top-27's routed top and run tile-17's tiles, all pass | `make check-scan-shift` on runs tile-17 and top-27 |
| Tile cells | planned 87,000, at most 1.5 times | 91,598 in synthesis with the error bound; 86,197 before (run tile-12, where the size check passed) | `make tile-synth` on this revision |
| Top cells | planned 49,000, at most 1.5 times | 52,810 in synthesis with the hit return's holding registers; 50,441 in run top-17, 49,889 in run top-11, where the size check passed | `make top-synth` on this revision |
| Tile setup WNS at SS, placed | about -44 ps for the trial | -11.6 ps (TNS -0.88 ns) with the error bound (run tile-17); -0.4 ps (TNS -0.0004 ns) before it (run tile-12) | runs tile-17, tile-12 |
| Tile setup WNS at SS, clock tree | 0 | -8.5 ps (TNS -0.14 ns), hold +4.4 ps, placement estimates | run tile-17 |
| Tile setup WNS at SS, global route | 0 | -18.2 ps (TNS -0.49 ns), hold +6.0 ps, no overflow | run tile-17 |
| Tile setup WNS at SS, routed | 0 | +8.2 ps (`work_out[221]`), hold +4.9 ps at FF, after the ECO stages; the first route's extraction read -17.1 ps before them | run tile-17, `signoff` |
| Tile static IR drop and power | 1% per rail (the tile's share) | 0.41% VDD, 0.42% VSS; 37.5 mW in the workload at TT | run tile-17, `signoff` |
| Tile register clock spread | at most 50 ps at SS and FF | 20.8 ps at SS and 14.1 ps at FF after the tree, 24.7 and 18.5 ps on the global routes | run tile-17 |
| Hold-buffer area | under 8% | tile 1.05% routed (1,864 buffers, 136.0 um2), top 1.35% routed (1,701 cells, 139.7 um2: 1,165 from the repairs, 513 in port chains, 23 from the mend), every hold step's cells counted | `make check-layout`, runs tile-17 and top-27 |
| Top setup WNS at SS, placed | about -44 ps for the trial | -12.5 ps (TNS -0.37 ns), hold +20.9 ps, on run tile-17's routed views, the pin gap kept for the port logic (run top-23 with its rows cut: -46.5 ps) | run top-24 |
| Tile clock pin spread, top trunk | at most 10 ps | 3.9 ps at SS, 3.6 ps at FF, placement estimates | run top-24 |
| Tile detailed route | no router marker | 0 markers after eight passes (22,876 after the first), 63 minutes on 8 threads; the ECO's full route also 0 (22,849 after the first), 63 minutes; routing and DRC checks pass | run tile-17, `signoff` |
| Tile outline | 23,650 to 24,900 um2 | 129.492 x 190.620 um (24,684 um2) at 54% routed utilization: pass | run tile-17, `signoff` |
| Top outline | 458,000 to 484,000 um2, about 1.6 tall per wide | 544.320 x 875.880 um (476,759 um2, 1.609): pass | runs top-24 and top-27, `signoff` |
| Top global route | no overflow | no overflow after 20 passes with M6 at an adjustment of 0.10; setup -31.0 ps (TNS -0.09 ns) at SS after the stage's repair, on a crossing that the next stage repairs; after the one-corner stage setup -0.0 ps at SS, hold +7.0 ps at SS and +6.0 ps at FF, the scan enable's hold +12.3 and +8.7 ps | run top-24 |
| Top detailed route | no router marker | 0 markers after 15 passes (26,613 after the first), 61.5 minutes on ten threads (run top-24); the third ECO round's full route 0 markers after 30 passes (29,642 after the first), 94 minutes; routing and DRC checks pass | runs top-24 and top-27, `signoff` |
| Top setup and hold at sign-off | 0 | functional mode: setup -66.3 ps at SS (46 of 30,498 endpoints, `hit_return/hold[3].read_q` to `hit_return/hit_out_data[6]`), met at TT and FF, the `aclk` group met; hold met in both modes at every corner; shift mode: the scan enable's setup -7.711 ns at SS, -5.799 ns at TT, -4.641 ns at FF (F7) (run top-25: setup -127.7 ps, hold -3.2 ps at FF and the enable's hold -21.1 ps at FF) | run top-27, `signoff` |
| Top static IR drop | 2% | 0.98% VDD (a strip clock buffer beside column 0's record SRAM), 1.53% VSS (column 3's odd stack SRAM): pass, with the 5 um mesh, the bump sources of the die and the rails above the SRAMs joined (run top-26: 2.02% VDD, run top-24: 6.34% VDD and 4.47% VSS) | run top-27, `signoff` |
| Tile utilization | 54% routed | 54.0% routed | run tile-17, `make check-layout` |
| Top utilization | 52% within 3 points | 51.6% of the strip with the SRAMs placed (run top-24) and 53.4% routed (run top-27), with 885 and 917 um2 of cells in the channels apart | runs top-24 and top-27, `make check-floorplan-top`, `make check-layout` |
| SLVT share | at most 28% | tile 16.1% routed (run tile-17), top 7.0% routed (run top-27) | `make check-layout` |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (run tile-17); top SIGNOFF OPEN, 27 checks passed, open: slack, electrical | runs tile-17, top-27 |
| Flat timing across the hierarchy | setup and hold met, register skew at most 100 ps | setup met at SS (strip to tile +149.8 ps, tile to strip +448.8 ps, tile to tile +256.4 ps); hold met at FF on every crossing (strip to tile +52.3 ps, tile to strip +8.6 ps, tile to tile +30.4 ps; run top-24: tile to strip -29.7 ps); skew 129.7 ps at SS, 58.6 ps at FF | run top-27, `make flat-timing` |
| Hand-off views | every view present and agreeing | pass at both levels; the top views' slack agrees with sign-off's to 0.5 ps in every mode and corner | run top-27, `make handoff` |

`.ci/run` on a clean clone of commit cc7528c with an empty HOME passed its 9
steps in 869 s. Its mutant draw is the one given above. Later commits
change only documents.

## What is closed and what is open

Closed:

- Specification (with its size split, clock skew budget, clip arithmetic
  with its error bound, and accuracy), interface specification (with the
  rates), multiplier schedule, floorplan derivation and the design review
  table with R1 to R13, S1 to S3, V1 to V4, W1 to W12 and F1 to F7.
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
  that fail as required; on this revision all run on the routed levels
  (runs tile-17 and top-27), where flat timing fails on the register skew
  (open, below). The check of the committed bump sources against the final
  grid (`make check-power-sources`) failed on run top-24's stale sources
  and passes on runs top-25 and top-27.

Closed on the tile of this revision (run tile-17): routing to 0 markers,
timing in both modes at every corner with the scan enable timed in the
shift mode, the power grid and static drop, DRC, LVS, equivalence, the
layout check and the scan shift simulation, and its die-area goal. Its
sign-off is SIGNOFF PASS.

Closed on the top of this revision (run top-27): routing to 0 markers, DRC,
LVS, equivalence, the grid, static drop (0.98% VDD, 1.53% VSS), the clock
checks, the die-area goal, hold in both modes at every corner and every
path between `clk` and `aclk` at sign-off, the layout check (hold cells
1.35%), the scan shift simulation, setup at SS and hold at FF across the
hierarchy in flat timing, and the hand-off check.

Open (each stands in `signoff/pending` with its figure, or in the review
table):

- The top's sign-off (run top-27), slack: setup -66.3 ps at SS in the
  functional mode (46 endpoints). The worst path runs from
  `hit_return/hold[3].read_q` through `_59471_`, a NAND2x1 that drives
  26.9 fF to `eco3_split6175`, a BUFx12f that the third ECO round put at
  the NAND's single load (`split_slow_loads`): the NAND's output reads
  446 ps of slew. On placement estimates the round had read -23.1 ps.
- The top's sign-off (run top-27), slew: 30 pins over 0.32 ns at SS, 12 at
  TT and 12 at FF, no capacitance miss. 21 of the 30 at SS are the inputs
  of such single-load buffers or their drivers (worst
  `eco3_split6167/A`, 0.533 ns at SS, 0.382 ns at TT); at FF the worst is
  `clone5598/A` (0.356 ns). The counts are under run top-18's listing
  (270, 22 and 52) and the FF worst is at its 0.356 ns, but the SS worst
  is above its 0.425 ns. Swapping the 17 drivers of the pins over the
  limit at SS to their SLVT flavour, which keeps every wire, read 15 pins
  over at SS, the worst 0.407 ns, and setup -39.2 ps in a timing session
  on run top-27's extraction, with FF hold and slew unchanged; it is not
  built.
- The scan enable in the shift mode (design review F7): setup -7.711 ns at
  SS at the row-3 tiles (run top-27). The top's fan-out is a line of 31 buffers (4.2 ns)
  that the slew repair built, and the enable passes through three tiles in
  series (1.64 to 1.68 ns each). A mend needs a tree at the top and an
  enable that reaches each tile row directly, or a faster pass-through in
  the tile; it changes the top's RTL and flow or the tile's layout.
- Flat timing (run top-27): a register skew of 129.7 ps at SS against
  100 ps, from the tile registers to the AXI4-Lite registers behind the
  `aclk` gate.
- The hand-off check does not compare the views' slack with sign-off's; on
  run top-27 they agree to 0.5 ps.
- The tile's build stamps: a top target run without `-o tile-gds -o
  tile-views` and with four threads started the tile's build again
  (stopped in placement); the tile's netlist, database and GDS are those
  that its sign-off report names, but its floorplan, grid and placement
  stamps stand for a four-thread rerun, and `make tile-gds` at eight
  threads will build the tile again from synthesis.
- The tile's ECO routes the tile again in full (63 minutes in run
  tile-17), and the top's too (94 minutes in run top-27): a route of
  the changed nets alone diverged three times on the tile and once on the
  top (347,812 markers at 10% of its first pass). Each full route moves
  every wire, so figures of nets that an ECO round leaves alone change
  too.
- The whole-run wall time of `make signoff` (review V4) has not been
  measured in one clean serial run.
- The top's mutant draw catches 26 of 30, at the check's bar. The seven
  survivors (0, 7, 16, 26, 90, 96, 97) each have a reason in the
  verification plan; those of 0, 26 and 96, in the tile's hull, were proved
  with Yosys and SymbiYosys outside the repository, and the proofs are not
  part of it. The tile's own draw catches every mutant that it draws.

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
| `make top-gds` | The top through clock tree, the one-corner repair stage `top-cross`, routing, the ECO and mesh stages and GDS, with the tile's GDS merged |
| `make top-gds` (its stages `top-eco-grt`, `top-eco`, `top-eco2-grt`, `top-eco2`, `top-eco3-grt`, `top-rail-vias`, `top-eco3`, `top-mesh`) | The routed top's ECO rounds: slew, capacitance, setup and hold repaired on its extraction, first with both corners loaded, then one corner a session (FF, then SS), the third with the resizer sizing on the extracted wires; each round routed again in full on the guides, the last after the rails above the SRAMs are joined to the M5 straps; then the M8 and M9 mesh on a 5 um pitch. `TOP_MESH_FROM=eco2` leaves the third round out (run top-26), `TOP_MESH_FROM=eco` the second too (run top-25), `TOP_FINAL_FROM=route` all of them |
| `make top-grt TILE_VIEWS_DIR=build/ciu_tile/views_early TOP_TILE_DEP=` | The top on the tile's early views, before the tile is routed |
| `make handoff`, `make handoff-fault` | The hand-off views of both levels and their check, and the check's fault cases |
| `make signoff` | Every level to GDS, `signoff` at each level and the project's own scripts |
| `make check-reset-x`, `make check-scan-shift`, `make check-layout`, `make flat-timing` | The project's own sign-off scripts, each with a `-fault` target (the layout check also `check-layout-hold-fault`) |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed levels to the floorplan and scan targets |
| `make top-power-sources`, `make check-power-sources` | Write the top's bump sources for sign-off from its final grid and die, and check that the committed ones are those |
| `python3 model/gen_cases.py`, then `python3 tests/gen_bench_cases.py` | Regenerate the committed test cases from the reference model |

## Documents

The documents in `doc/` are the specification (with the multiplier schedule
and Floorplan and clocking), the interface specification, the design review,
the verification plan and the integration notes. Run records are in `runs/`.
