Top run 18: run top-17's clock tree through global route, hold and detailed route
================================================================================

Run top-18 takes run top-17's database from its port buffer stage (the
stamps of ``1_synth`` to ``5_ports`` unchanged, commit 868febc's flow)
through the global route, hold and detailed route stages, with ``make
top-route NUM_CORES=4 TOP_TILE_DEP=`` from 01:27. Its clock tree is run
top-17's: the strip registers 59.4 ps after the tile registers at SS and
27.5 ps at FF.

Times::

    stage         start   end     minutes
    global route  01:27   02:11   44
    hold          02:11   02:37   26  (chains 717 s, repair 264 s, mend 313 s)
    route         02:37   04:18   101 (detailed route 90.7 minutes, ten threads,
                                      from 03:57 beside run top-20's route at
                                      the lowest priority)

Global route stage
------------------

No overflow after the router's extra iterations, 20.20% of the resource,
1,203,976 um of wire (the same as run top-17's, whose stage was stopped in
its repair). Before repair, setup -116.7 ps and hold -135.4 ps. Slew
repair: 328 buffers on 223 nets, 20 resized. The setup repair ended at
-27.4 ps, endpoint TNS -112.1 ps on 10 endpoints, and its stage figures
(``6_grt.figures``) read setup -27.4 ps (TNS -0.16 ns), hold -135.4 ps,
SLVT 11.9%, clock latency 1004.8 ps at SS and 666.6 ps at FF.

The worst setup paths (``6_grt_setup.rpt``) are the scan input ports into
the row-0 tiles' scan inputs, timed in ``func`` with the port budget of
half a period::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: tile_c0_r0 (rising edge-triggered flip-flop clocked by clk)
                     1056.2 1056.2   clock network delay (propagated)
                      444.4 1500.7 v input external delay
     1   17.5   51.1   30.8 1531.5 v scan_in[0] (in)
     1   15.8   69.3   52.6 1584.0 v input294/Y (BUFx2_ASAP7_75t_SL)
                75.3   11.3 1595.4 v tile_c0_r0/scan_in[0] (ciu_tile)
                      637.3 1526.2   clock network delay (propagated)
                       68.8 1567.9   library setup time
                             -27.4   slack (VIOLATED)

The port's delay counts from the mean register arrival, which the strip's
late registers raise to 1056.2 ps at SS, while the tile's pin sees the
clock at 637.3 ps. No cell on the path can gain 27 ps; the cause is the
strip's offset from the tiles, which commit d27aaa1 takes up (run top-20).

Hold stage
----------

Port chains (``6_hold_ports.log``): 514 HB4xp67 in the first round and
316 BUFx2 in two more, 830 cells on 257 ports (run top-16: 846). Repair:
1,016 hold buffers on 1,049 endpoints, with the repairer's warning that
not every check came within its margin (RSZ-0064). Mend: 123 buffers in
six rounds; one path, into ``aclk_gate/gate/ENA``, has no pin with setup
room and stays at +5.6 ps. Stage figures (``6_hold.figures``): setup
-27.4 ps (TNS -0.20 ns), hold +5.6 ps at FF, SLVT 11.5%.

Every hold check at FF on the global routes is therefore at +5.6 ps or
more, the paths from ``hit_out_ready`` among them (-6.6 ps in run top-16);
with the skid register that port reaches only the output and skid
registers.

Detailed route
--------------

``make top-route`` on the hold stage's database, on ten threads
(``top_route_threads``), peak 11.9 GB. Markers after each pass (the
router's log, and its report after each pass, ``6_route_drc.rpt-N.rpt``,
counted in 20 um squares with the square at x 260 to 280 um, y 0 to 20 um
named)::

    pass  markers  minutes  at x 260-280, y 0-20 um
    0      24,243   26.2
    1       4,702   31.2     558
    2       3,696   17.8     466
    3         260    9.1      73
    4          32    2.9      29
    5          16    1.8      15
    6           2    0.4       1
    7           2    0.0
    8           0    1.2

Run top-16 stood at 692 after nine passes, every one in the square at x
280 to 300 um behind the old pin band. With the south pins clear of the
M5 strap pairs and the band re-centred at x 263.6 to 298.5 um (commit
e8e561c), the last markers lay in the square at the band's west end, and
the router cleared them by its eighth pass. The route wrote its database with 0 markers,
then fill and the supply check (every supply pin connected).

Final, views and the layout check
---------------------------------

``make -o top-route -o tile-gds -o tile-views top-gds top-views
NUM_CORES=4 TOP_TILE_DEP=``, 04:19 to 04:31. The views' mean register
clock arrival on the extracted parasitics (``views_*.log``): 881.3 ps at
SS, 698.3 ps at TT and 591.0 ps at FF, against 1004.8 ps at SS and
666.6 ps at FF on the global route stage's estimates.

``make check-layout LEVEL=top``: all passed (strip cells and SRAMs fill
54.5% of the strip outside the array and halos, in the band of 49% to 55%;
SLVT 7.2%; hold buffers 0.77% of the cell area; 0 of 65,905 signal nets
without wires; every chain net within 2 um of its straight length, worst
+1.00 um). Its fault case fails on the damaged copy as it must.

Sign-off
--------

``signoff run signoff/ciu_top.toml -j 10 --record --out
build/signoff/ciu_top`` from 04:36, on the signed-off tile's report, beside
run top-20's detailed route at the lowest priority (excerpt in
``top-18-signoff.txt``).

The verdict, 04:36 to 06:44 (7,580 s, the DRC check the longest)::

    SIGNOFF FAIL ciu_top (not signed off): 18 passed; failed: equiv, rtl,
    macros, routing, drc, lvs, levels; open: ir, slack, clocks, electrical

Passed: size, design, structure, crossings, bench, coverage, placement,
gatesim, grid, mutants, power, parasitics, corners, exceptions,
constrained, sdc and goals. Equivalence, RTL, LVS, macros, routing, DRC
(901 of the die's 4,505 windows) and levels pass every item; they fail
only on their pending rows (``ciu_top:equiv``, ``:rtl``, ``:lvs``,
``:macros``, ``:routing``, ``:drc``, ``:levels``), which are removed since,
so the same run on the present pending list would read SIGNOFF OPEN. The
port-register spread passes at every corner (``clk`` within 28.4 ps of
its mean, ``aclk`` within 1.8 ps). Misses:

* Slack: setup -95.1 ps at SS (``admission/alloc_request_q[0]`` to
  ``column0/slots/entry[6].progress_gate/gate_clone_4/ENA``; 421 of 29,195
  endpoints, -9.067 ns in all). Hold -75.1 ps at SS, -64.3 ps at TT and
  -57.1 ps at FF (``column0/dispatcher/work_data_q[46]`` to
  ``registers/clear_limit`` SI, a scan hop from a strip register into an
  AXI4-Lite register; 10, 47 and 186 endpoints), in both modes. The
  global route stage read -27.4 ps and the hold stage +5.6 ps on the same
  netlist: the extracted clock tree is 12% faster than its estimate
  (881.3 against 1004.8 ps at SS), and not in proportion across the tree.
* Electrical: slew over 0.32 ns on 270 pins at SS (worst
  ``hit_return/hold[0].data_q[21]`` D, 0.425 ns), 22 at TT and 52 at FF,
  in both modes.
* Clocks: one clock pin at 62.1 ps of slew at TT against 60 ps
  (``column3/slots/entry[10].steps_q[8]``), in both modes. The port
  register spread passes at every corner.
* IR: VDD static drop 4.93% (34.5 mV, at ``column3/stack_odd_sram``,
  514.5, 29.8 um) against 2%; VSS not computed, because the committed bump
  sources held a row of VSS bumps past the die's top edge (fixed in commit
  c4527ea). ``signoff run signoff/ciu_top.toml --only ir -j 8`` on the
  rewritten sources, 06:51 to 07:13, reads 4.93% on VDD again and 3.59%
  on VSS (25.1 mV at ``column3/stack_even_sram``, 487.8, 29.4 um).

Flat timing
-----------

``make flat-timing NUM_CORES=2`` from 04:42, the first run over all four
columns at both corners (``build/checks/flat_timing_*.log``; each column
flat on the tile netlist, the other twelve tiles on their views, with the
extracted parasitics of both levels):

================  ==========  ==========  ==========  ==========
SS, setup         column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +142.5 ps   +162.9 ps   +115.4 ps   +158.7 ps
tile to strip     +422.1 ps   +511.3 ps   +495.8 ps   +489.9 ps
tile to tile      +242.6 ps   +242.4 ps   +240.3 ps   +242.2 ps
register skew     243.6 ps    244.4 ps    246.4 ps    245.9 ps
================  ==========  ==========  ==========  ==========

================  ==========  ==========  ==========  ==========
FF, hold          column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +106.3 ps   +102.3 ps   +93.9 ps    +98.8 ps
tile to strip     -19.9 ps    -26.6 ps    -14.4 ps    -17.7 ps
                  (67 loads)  (77)        (19)        (60)
tile to tile      +21.7 ps    +21.7 ps    +20.4 ps    +21.7 ps
register skew     148.7 ps    149.2 ps    150.4 ps    150.1 ps
================  ==========  ==========  ==========  ==========

Every tile-to-tile path meets setup and hold (review W11). The skew check
fails at both corners: the earliest registers are tile registers (840.3 ps
at SS, 486.5 ps at FF) and the latest the AXI4-Lite registers behind the
``aclk`` gate (``registers/step_limit[8]``, 1086.7 ps at SS and 636.9 ps at
FF). ``make flat-timing-fault`` then passed: a run without parasitics and the
injected setup and hold faults each fail as they must (the setup fault
read -622.5 ps on a tile-to-tile path). The tile-to-strip hold misses end
at the column managers' result
registers, whose clocks come late on this tree (the strip's mean 59.4 ps
after the tile registers at SS and 27.5 ps at FF in its clock tree stage,
on placement estimates).

Hand-off
--------

``make -o tile-gds -o tile-views -o top-gds -o top-views handoff
NUM_CORES=2`` from 06:20 to 06:58: ``Handoff check: PASS, ciu_tile
ciu_top``. The check times each level's plain SDC on its views at every
mode and corner and requires a report with setup and hold paths; it does
not judge the slack. The top's ``func`` figures agree with the sign-off
run (SS setup -95.1 ps, hold -75.1 ps; TT hold -64.3 ps; FF hold
-57.1 ps), but its ``shift`` hold does not: -679.5 ps at SS, -552.0 ps at
TT and -476.8 ps at FF, against -75.1, -64.3 and -57.1 ps in sign-off. The
worst path (``build/handoff_check/ciu_top_shift_SS.log``) runs from
``registers/enable``, clocked by ``aclk`` with a clock network delay of
57.5 ps, to ``admission/job_in_ready`` on ``clk`` at 981.2 ps: the plain
``shift`` SDC times ``aclk`` from the gate's output without the latency of
``clk`` up to the gate. The plain shift SDC is therefore wrong for the
top, and the hand-off check does not see it; both are open.

Later reading
-------------

The worst hold path of this sign-off, ``column0/dispatcher/work_data_q[46]``
(``clk``) to the SI pin of ``registers/clear_limit`` (``aclk``), crosses the
two clocks. The global route and hold stages had set false paths between
``clk`` and ``aclk`` (``exclude_mixed_corner_crossings``), and no stage
repaired those paths with one corner loaded, so the hold stage's +5.6 ps
never counted this path. The clock tree's departure from its estimate is not
the cause of this miss. Commit 1bd8d14 adds the one-corner stage
``top-cross`` and per-corner figures to every stage (review finding F3).
