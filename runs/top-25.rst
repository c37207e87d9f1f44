Top run 25: ECO on the extracted wires, the bump sources of the die, and a 5 um mesh
=====================================================================================

Run top-25 takes run top-24's routed top (``6_route.odb``, commit 96f9a55's
flow on run tile-17's views) through the ECO stages of commit 45f7509:
``make -o top-route -o tile-gds -o tile-views top-eco-grt NUM_CORES=4
TOP_TILE_DEP=`` from about 15:00, ``top-eco`` from 15:19 and ``top-gds
top-views`` (``top-mesh``, final, GDS and views) from 16:40, then sign-off
from 16:49.

Why
---

Sign-off of run top-24 read three figures worse than those listed before
this revision (run top-18):

- static drop 6.34% on VDD and 4.47% on VSS (run top-18: 4.93% and
  3.59%);
- 710 pins over the slew limit at SS, 173 at TT and 248 at FF, and one
  over its capacitance limit (run top-18: 270, 22 and 52, none);
- tile-to-strip hold at FF in flat timing -29.7 ps (run top-18: -26.6 ps).

Static drop: the causes
-----------------------

The committed bump sources (``signoff/ciu_top.power.toml``) had been
written for a smaller die than run top-24's 544.320 x 875.880 um: the VDD
bump column at x = 525 um (17 bumps) and the VSS row at y = 850 um (10
bumps) were missing. ``scripts/power_sources.tcl`` on run top-24's grid
gives 81 more lines. With those sources, ``signoff run signoff/ciu_top.toml
--only ir`` on run top-24's final database read (1,004 s)::

    fail drop/VDD: 3.1174 % (at most 2), 21.8 mV at clock_sram_column3 (502.47, 52.65)
    fail drop/VSS: 4.4673 % (at most 2), 31.3 mV at column3/stack_odd_sram/memory (531.8, 29.424)

VDD fell below run top-18's figure; VSS did not change. The VSS bumps stand
at (50 + 50 i, 50 + 50 j) um, so one row crosses the strip (y = 50 um)
against VDD's two (25 and 75 um), and the east column ends at x = 500 um.
Column 3's odd stack SRAM, which moved 17.3 um east with the wider tile,
lies 31.8 um past that column (run top-18: 14.5 um); its node read
31.3 mV, the even stack SRAM beside it 24.9 mV (run top-18's worst was
25.1 mV at the even stack SRAM). The grid's M7 straps, 0.032 um wide on the
free tracks, carry 12.5 ohm/um at sign-off's 0.401 ohm a square, and a
strap's run from an M8 pair (20 um pitch) reached 10 um.

``flow/scripts/top_mesh.tcl`` adds M8 and M9 pairs between the grid's, as
the grid's are drawn and joined. On copies of run top-24's final database
(``-D build=`` a private folder), the IR check read:

=======================================  ==========  ==========  ==============================
Copy of run top-24's final database      VDD         VSS         worst
=======================================  ==========  ==========  ==============================
sources of its own die                   3.12%       4.47%       strip clock buffer; SRAM
M8 pairs every 5 um over the strip       2.99%       2.95%       tile_c1_r3; tile_c0_r1
M8 pairs every 5 um over the die         2.19%       2.51%       strip clock buffer; SRAM
M8 and M9 pairs every 5 um               1.98%       1.53%       clkbuf_1_1_1_clk_strip; SRAM
=======================================  ==========  ==========  ==============================

The last adds the M9 pairs as pins of their nets, and its sources were
written from that copy's grid (a 16 um pad covers three VDD or four VSS
straps of its net). The stage adds both.

``make check-power-sources`` (new) writes the sources of the final
database and compares them with the committed file. On run top-24's final
database and the old file it failed::

    Sources: FAIL, ciu_top.power.toml differs from the sources of this grid and die: 81 lines missing, 0 lines not in the grid's

and it passes on run top-25's final database and the file written from it.
It is a step of ``make signoff``, ahead of the top's sign-off.

ECO on the extracted wires (``top-eco-grt``)
-------------------------------------------

``flow/scripts/top_eco.tcl`` loads SS and FF, extracts the routed top with
the platform's rules and reads the SPEF for both corners. The paths between
``clk`` and ``aclk`` are left out, as in every two-corner stage. Its log:

::

    ECO: extracted wires, setup -72.3 ps, hold -38.7 ps, 782 slew and 0 capacitance violations
    ECO: 388 strip registers reached by the tiles' outputs, worst hold -38.7 ps, -48.7 ps with the extra margin
    ECO: after the slew and capacitance repair, setup -71.7 ps, hold -48.7 ps, 58 slew and 0 capacitance violations
    ECO: after the setup repair, setup 8.2 ps, hold -48.7 ps, 44 slew and 0 capacitance violations
    ECO: after the hold repair, setup 6.5 ps, hold 6.0 ps, 44 slew and 0 capacitance violations
    ECO: strip registers reached by the tiles' outputs, worst hold 6.0 ps with the extra margin
    ECO: 59360 unchanged cells held in place
    ECO: 1408 cells changed, 2252 nets to route again

The extracted figures equal sign-off's of run top-24 (setup -72.3 ps, hold
-38.7 ps). The slew repair (15% margin, 10% on capacitance, the scan enable
free) put 359 buffers on 360 nets and resized 135 cells; 450 tie cells gave
each tie load its own. The setup repair (8 ps margin) resized 221 cells, 156
of them threshold swaps, and cloned 4. The hold repair put 295 buffers on
367 endpoints. The 388 strip registers that the tiles' outputs reach had
10 ps more hold uncertainty on their clock pins, and the stage checked that
the worst hold there moved by exactly 10 ps (the pin's uncertainty takes
the clock's place).

Detailed route (``top-eco``)
----------------------------

Every signal wire was taken off and the top routed again on the guides, on
ten threads: 0 markers after 17 passes, 70.4 minutes, peak 11.3 GB::

    pass     0      1      2      3    4    5    6    7    8    9   10  11  12  13  14  15  16
    markers  21,678 6,511  5,786  1,303 692 413  359  222  189  156  118 8   7   3   3   3   0

Beside it, the same database routed with the changed nets alone (every
other wire kept, ``TOP_ECO_REROUTE=changed``) stood at 347,812 markers at
10% of its first pass and was stopped, as the tile's changed-net routes had
done three times (run tile-9).

Mesh, final and views
---------------------

``top-mesh`` added 258 M8 straps with 58,824 via arrays and 156 M9 straps,
each a pin of its net, with 26,988 via arrays. ``make top-power-sources``
then wrote the sources from the final database (187 VDD bumps on 1,683
points, 170 VSS bumps on 2,040), and ``make check-power-sources`` passed.

``make check-layout LEVEL=top`` passes every item: strip cells of
9,383 um2 and the SRAMs fill 53.3% of the strip, SLVT is 7.0% of 96,389
cells, and 1,616 hold cells take 133.1 um2, 1.29% of the cell area (1,080
from the repairs, 513 in port chains, 23 from the mends).

Flat timing
-----------

``make flat-timing NUM_CORES=2``:

================  ==========  ==========  ==========  ==========
SS, setup         column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +205.2 ps   +246.6 ps   +179.3 ps   +240.7 ps
tile to strip     +521.2 ps   +511.8 ps   +445.0 ps   +515.1 ps
tile to tile      +265.2 ps   +261.9 ps   +263.1 ps   +264.2 ps
================  ==========  ==========  ==========  ==========

================  ==========  ==========  ==========  ==========
FF, hold          column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +55.7 ps    +55.3 ps    +53.7 ps    +55.7 ps
tile to strip     +9.4 ps     +10.1 ps    +11.3 ps    +9.9 ps
tile to tile      +34.6 ps    +33.4 ps    +35.4 ps    +36.4 ps
================  ==========  ==========  ==========  ==========

Hold is met at FF on every crossing; tile to strip read -29.7 ps on run
top-24. The register skew over every register reads 127.1 ps at SS (from
869.8 ps at a tile register to 996.9 ps at ``registers/tolerance[0]``,
behind the ``aclk`` gate) against 100 ps, and 57.3 ps at FF; the script
fails on the skew at SS alone.

``make check-scan-shift LEVEL=top`` on the final netlists of this top and
of run tile-17's tile: eight chains of 14,335 flip-flops (114,680, every one
in the netlist), each output inverted, 28,734 shift cycles; every bit came
out as expected.

Sign-off
--------

``signoff run signoff/ciu_top.toml -j 10 --record`` from 16:49 to 18:13
(``top-25-signoff.txt``), with the ``ciu_top:ir`` row taken out of
``signoff/pending`` before the run::

    SIGNOFF OPEN ciu_top (not signed off): 27 passed; open: slack, electrical

- Static drop: 1.9916% on VDD (13.9 mV at ``clkbuf_1_1_1_clk_strip``,
  333.9, 57.5 um) and 1.5344% on VSS (10.7 mV at column 3's odd stack
  SRAM), both within 2%. DRC passes with the mesh, and so do LVS, routing,
  the grid, the clock checks and the goals. Power in the workload reads
  704.5 mW at TT.
- Setup in the functional mode: -127.7 ps at SS, 78 of 30,498 endpoints,
  -2.732 ns in all, from ``hit_out_ready`` through its port buffer, two
  BUFx2 hold buffers that the ECO put in (98 and 84 ps), an AND3x4 and an
  AND2x4 that drives 46.0 fF to ``status/hit_event_q`` D (239 ps of slew
  there). The ECO had read +6.5 ps over every endpoint before its route;
  the full route and the extraction of the nets that it changed lost at
  least 134 ps on this path. The ``aclk`` group reads -3.4 ps
  (``hit_return/slot_freed`` to ``registers/s_axi_rdata[23]``): the
  two-corner ECO leaves the paths between ``clk`` and ``aclk`` out, and run
  top-24 had read +0.3 ps there.
- Hold in the functional mode: met at SS and TT, -3.2 ps at FF on two SI
  pins in column 2's slots (run top-24: -38.7, -26.7 and -22.0 ps).
- Shift mode: the scan enable's setup -7.670 ns at SS, -5.763 ns at TT and
  -4.604 ns at FF (F7), and its hold -12.8 ps at TT and -21.1 ps at FF into
  the AXI4-Lite registers' SE pins (4 and 13 endpoints), which are clocked
  by ``aclk``: those paths too are left out by the two-corner ECO.
- Slew: 54 pins over 0.32 ns at SS, 49 at TT and 91 at FF, in both modes.
  The worst, 0.520 ns at SS and 0.550 ns at FF, are the inputs of
  ``clone5598`` and ``clone5599``, two BUFx8 clones that the ECO's setup
  repair put on one net after its slew repair had run, then the D pins of
  ``column0/slots/entry[*].tolerance_q[3]``. No pin is over its
  capacitance limit.

Against the figures listed before this revision (run top-18), the drop
(1.99% and 1.53% against 4.93% and 3.59%) and tile-to-strip hold in flat
timing (+9.4 ps against -26.6 ps) are better and no capacitance miss
remains; the slew count at SS is lower (54 against 270), but the counts at
TT and FF (49 and 91 against 22 and 52) and the worst slew (0.550 ns
against 0.425 ns) are higher.

Hand-off
--------

``make -o tile-gds -o tile-views -o top-gds -o top-views handoff
NUM_CORES=2`` passed (``Handoff check: PASS, ciu_tile ciu_top``). The top
views' slack agrees with sign-off's in every mode and corner to 0.8 ps
(functional setup -127.4 ps at SS against -127.7 ps, shift hold -12.0 ps
at TT against -12.8 ps).

Next
----

A second ECO round (``top-eco2-grt``, ``top-eco2``) loads one corner a
session, so that the crossings and the enable's paths into the ``aclk``
registers are repaired, runs the slew repair again after the setup repair,
and is routed once more in full.
