Top run 24: the pin gap kept for the port logic
===============================================

Run top-24 repeats run top-23 on the same synthesis (its stamp matched) and
run tile-17's routed views, with the flow of commit 96f9a55:

- The pin gap between column 1's and column 2's SRAM rows has its rows
  again. Global placement sees a hard blockage over it (x 272.592 to
  310.624 um, y 2.160 to 57.440 um), which is lifted when it ends; each
  port buffer of the 332 gap pins is then set at its pin, so that the
  legalizer, the repair buffers on those nets and the port hold chains fill
  the gap from its foot (``flow/scripts/top_place.tcl``).
- The top's global placement density is 0.60 (the tile's 0.68).
- At FF, the one-corner stage mends what the repairer leaves on the scan
  enable's fan-out (``enable_hold_mend``, ``flow/scripts/hold_mend.tcl``),
  and the enable's figure reads the worst of both path groups.

``make top-cross NUM_CORES=4 TOP_TILE_DEP=`` from 08:44, then ``make
top-route NUM_CORES=4 TOP_TILE_DEP=`` from 09:50.

Why
---

A probe of run top-23's databases measured the cells' share of the rows in
bins of 10 x 5.4 um over the strip's middle (x 200 to 360 um). In the band
just above the pin gap (x 280 to 300 um, y 59.4 to 70.2 um) the bins held
61 to 81% after placement and 91 to 101% after the one-corner stage. In the
box x 272 to 311 um, y 57 to 70 um, 470 of the 2,861 cells (taps
included) were port hold cells and 167 port buffers: with the gap's rows cut, every gap pin's buffer
and chain had stood at the gap's top edge, among the admission's, the hit
return's and column 2's cells. Run top-23's detailed route kept 98.7% of
its markers around that spot.

Placement
---------

The gap's blockage was in force during global placement, and then::

    Placement: pin gap from x 272.592 to 310.624 um, y 2.160 to 57.440 um, blocked for global placement
    Placement: 332 port buffers of 332 pins in the pin gap set at their pins

Timing repair started from -238.1 ps (1,509 endpoints; run top-23 -400.9 ps,
932 endpoints). The stage's figures::

    Place: setup_wns_ps -12.5
    Place: setup_tns_ps -369.0
    Place: hold_wns_ps 20.9
    Place: cell_area_um2 9579.2

Run top-23 read -46.5 ps. In the same bins as above, the band now holds at
most 68% of its rows in cells, and the gap's rows at most 69%, in its lower
half where the port chains will stand. ``make check-floorplan-top`` passes
every item: strip cells of 8,694 um2 and the SRAMs fill 51.6% of the
39,805 um2 outside the array and the SRAM halos, with 885 um2 of cells in
the channels.

Clock tree
----------

::

    Clock: slow tile pins 728.7 ps (spread 3.9 ps), tile registers 1000.7 ps, strip registers 1010.5 ps, SRAMs 946.0 ps (930.3 to 964.2 ps)
    Clock: fast tile pins 512.7 ps (spread 3.6 ps), tile registers 682.6 ps, strip registers 660.8 ps, SRAMs 626.0 ps (612.9 to 642.7 ps)

The stage's one-corner figures, before any hold repair:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -112.9 ps     +85.8 ps
Setup TNS              -20.95 ns     0
Hold WNS               -133.8 ps     -83.8 ps
clk-aclk setup         -0.7 ps       +238.9 ps
clk-aclk hold          -12.0 ps      -16.4 ps
Scan enable hold       -131.7 ps     -82.1 ps
=====================  ============  ============

The worst setup paths run from ``job_in_valid`` and ``hit_out_ready``
through their port buffers, now at the gap's foot, to the clock gates of
the admission and the hit return; the global route stage repairs them.

Global route
------------

With M6 at 0.10, the router cleared its overflow after 20 extra passes, in
10 minutes::

    M6             1860000        415278           22.33%             0 /  0 /  0
    Total         10283518       1825212           17.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1207848 um

Before repair, setup read -90.6 ps and hold -129.9 ps. Slew repair put 485
buffers on 276 nets; the timing repair started from -208.7 ps (543
endpoints, ``hit_return/hit_out_data[0]``) and ended at -2.6 ps (one
endpoint). The stage's figures (each corner alone):

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -31.0 ps      +130.6 ps
Setup TNS              -0.09 ns      0
Hold WNS               -132.8 ps     -81.8 ps
clk-aclk setup         -31.0 ps      +277.3 ps
clk-aclk hold          -15.9 ps      -18.6 ps
Scan enable hold       -133.0 ps     -79.3 ps
=====================  ============  ============

The worst setup path is a crossing, ``hit_return/slot_freed`` to
``registers/s_axi_rdata[31]``, which the two-corner repair leaves to the
one-corner stage. Run top-23 read -102.9 ps (TNS -0.48 ns) here. On the
guides, 72 signal nets have more than three times their half-perimeter plus
60 um (run top-23's hold stage database, by the same count: 92), the
longest 367 um; they are spread over the strip, no 20 um square holding
more than six. The densest bins of the band above the SRAM row hold 73%;
one bin at the mouth of the passage between column 1's stack SRAMs holds
99% of its few rows.

Hold
----

The port chains (178 s) put 513 hold buffers (HB4xp67) on 257 ports; after
them the worst port's hold read -39.8 ps, and the ports still short had no
setup slack for more delay (the stage names ``axi_clk_en`` and
``hit_out_ready``). The repair, with the scan enable freed, started from
-92.8 ps at ``column0/dispatcher/work_data_q[2]`` SE (694 endpoints) and
inserted 58 buffers (RSZ-0064), and the mend put 12 more. The stage's
figures, each corner alone:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -68.9 ps      +83.9 ps
Setup TNS              -0.31 ns      0
Hold WNS               -15.9 ps      -18.6 ps
clk-aclk setup         -31.0 ps      +277.3 ps
clk-aclk hold          -15.9 ps      -18.6 ps
Scan enable hold       -137.7 ps     -80.5 ps
=====================  ============  ============

The hold misses left, apart from the enable, are the crossings, which this
two-corner stage does not time.

One-corner repair (``top-cross``)
---------------------------------

FF alone, hold repair with the scan enable freed: from -80.5 ps at
``registers/s_axi_bvalid`` SE (47 endpoints), where it stood for its first
iterations as in run top-23; it ended at -37.1 ps on
``admission/job_tolerance[3]`` SE (RSZ-0064), and the enable mend then put 11 buffers in five rounds,
ahead of 36 SE pins on one net among others. SS alone, setup repair from
-68.9 ps (11 endpoints) to 0 with 18 cells resized and 4 buffers, no hold
miss, and no mend. The stage's figures, each corner alone:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -0.0 ps       +117.3 ps
Setup TNS              -0.00 ns      0
Hold WNS               +7.0 ps       +6.0 ps
clk-aclk setup         -0.0 ps       +277.3 ps
clk-aclk hold          +37.9 ps      +6.5 ps
Scan enable hold       +12.3 ps      +8.7 ps
=====================  ============  ============

Every figure of the global routes is met or within 0.05 ps, the scan
enable included, for the first time on this revision (run top-23: enable
-15.8 ps at FF).

After the stage, the box x 272 to 311 um, y 57 to 70 um holds 1,265 cells
and no port cell; the gap below it holds 2,721 cells (taps included), 512
of them port hold cells and 336 port buffers.

Detailed route
--------------

``make top-route`` from 09:50 on ten threads (``top_route_threads``), peak
11.9 GB; the detailed route took 61.5 minutes. Markers after each pass
(the router's log)::

    pass  markers  minutes
    0      26,613   15.5
    1       6,268   17.6
    2       5,253    9.5
    3         749    6.1
    4         415    2.5
    5         361    2.1
    6         259    2.1
    7         197    1.4
    8         170    1.4
    9         107    0.7
    10        102    0.9
    11          5    0.6
    12          4    0.1
    13          4    0.0
    14          0    1.0

After pass 2 the markers lay over the band above the SRAM row, the most at
x 320 to 340 um, y 60 to 80 um (751, above column 2's record SRAM) and
x 240 to 260 um, y 40 to 60 um (538, the passage between column 1's stack
SRAMs); after pass 6, 72 in each of those two squares. Run top-23 stood at
16,418 after pass 3, 98.7% of them around the gap's top; run top-18 cleared
at pass 8. The route wrote its database with 0 markers, then fill and the
supply check (every supply pin connected).

Final, views and the layout check
---------------------------------

A first ``make top-gds top-views NUM_CORES=4 TOP_TILE_DEP=`` wrote the
final database and its SPEFs (10:59), and then began to build the tile
again from synthesis, since the tile's stamps record its commands with
eight threads; it was stopped during the tile's placement. The tile's
synthesized netlist, final database and GDS kept the content that run
tile-17's sign-off report names (their SHA-256 sums match), but its
floorplan, grid and placement stamps now stand for a rerun with four
threads. ``make -o top-route -o tile-gds -o tile-views top-gds top-views
NUM_CORES=4 TOP_TILE_DEP=`` then wrote the GDS and the views (11:09).

``make check-floorplan-top`` passes every item on the placed top (above).
``make check-layout LEVEL=top`` on the routed top passes every item: strip
cells of 9,320 um2 and the SRAMs fill 53.2% of the strip, 901 um2 of cells
stand in the channels, SLVT is 6.9% of 95,631 cells, and 1,222 hold cells
take 104.4 um2, 1.02% of the cell area (686 from the repair, 513 in port
chains, 23 from the mends). ``make check-layout-fault LEVEL=top`` and
``make check-layout-hold-fault LEVEL=top`` each fail their damaged copy as
required.

Scan shift
----------

``make check-scan-shift LEVEL=top`` on the final netlists of this top and of
run tile-17's tile: eight chains of 14,335 flip-flops (114,680, every one in
the netlist), each output inverted, 28,734 shift cycles; every bit came out
as expected (Verilator, 361 s to build, 129 s to simulate).

Sign-off
--------

``signoff run signoff/ciu_top.toml -j 10 --record`` from 11:10 to 12:33
(``top-24-signoff.txt``), with the die-area row taken out of
``signoff/pending`` before the run::

    SIGNOFF FAIL ciu_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

The clocks check failed only on its stale pending row (clock pin slew
54.6 ps at TT against 60 ps, every port register within its spread), and
that row is removed since. DRC, LVS, equivalence, routing, the grid and the
goals pass; the die area of 476,759 um2 lies inside 458,000 to 484,000 um2.
No path between ``clk`` and ``aclk`` misses: the ``aclk`` group's worst
setup is +0.3 ps at SS and its worst hold +6.9 ps at FF.

- Setup in the functional mode: -72.3 ps at SS, 392 endpoints, from
  ``column0/manager/update_slot[1]`` to a slot's clock gate through an
  AND3x1 that drives 25.3 fF at 391 ps of slew. The global routes had read
  -0.0 ps; the extracted loads are larger than the stage's estimates, and
  710 pins exceed the 0.32 ns slew limit at SS.
- Hold: -38.7 ps at SS, -26.7 ps at TT and -22.0 ps at FF, from
  ``tile_c2_r0/result_out[76]`` to ``column2/manager/result_kind_q[1]`` D,
  in both modes.
- Shift-mode setup of the scan enable, timed at the top for the first time:
  -7.756 ns at SS, -5.877 ns at TT and -4.731 ns at FF, at
  ``tile_c3_r3/scan_en_in`` (4,117 endpoints at SS). From the port buffer,
  31 buffers in a line, most driving 48 to 105 loads, take 4.2 ns at SS to
  column 3's row-0 tile, and the enable then passes through three tiles'
  ``scan_en_in`` to ``scan_en_out`` arcs of 1.64 to 1.68 ns each. The line
  is the slew repair's buffering of the enable's fan-out; the flow's setup
  repair holds the enable by case analysis and never saw it. Design review
  F7.
- Static drop 6.34% on VDD and 4.47% on VSS at column 3's odd stack SRAM,
  against 2% (run top-18: 4.93% and 3.59%).

Flat timing
-----------

``make flat-timing NUM_CORES=2`` (one column a session, its tiles from
their netlist and SPEF):

================  ==========  ==========  ==========  ==========
SS, setup         column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +209.2 ps   +211.7 ps   +110.4 ps   +237.0 ps
tile to strip     +518.5 ps   +513.4 ps   +453.7 ps   +514.4 ps
tile to tile      +260.4 ps   +260.5 ps   +263.6 ps   +264.3 ps
================  ==========  ==========  ==========  ==========

================  ==========  ==========  ==========  ==========
FF, hold          column 0    column 1    column 2    column 3
================  ==========  ==========  ==========  ==========
strip to tile     +54.4 ps    +55.6 ps    +58.4 ps    +56.7 ps
tile to strip     -13.3 ps    -13.1 ps    -29.7 ps    -18.2 ps
                  (7 loads)   (6)         (7)         (9)
tile to tile      +32.8 ps    +32.7 ps    +35.8 ps    +36.4 ps
================  ==========  ==========  ==========  ==========

The register skew over every register reads 129.8 ps at SS (from 863.9 ps
at a tile register to 993.7 ps at ``registers/tolerance[0]``, behind the
``aclk`` gate) against 100 ps, and 58.9 ps at FF. Run top-18 read 246.4 ps
at SS.

Hand-off
--------

``make -o tile-gds -o tile-views -o top-gds -o top-views handoff
NUM_CORES=2`` first failed on the top's abstract: its M7 obstruction covers
50.0% of the outline, the share that ``views.tcl`` leaves when it opens the
GPU's tracks, and the check required more than 50% on every layer. The
check now holds M7 at the top to that share and requires every owned track
to be free of obstruction; ``make handoff-fault`` gained a copy whose
abstract blocks all of M7, which fails with all 2,835 tracks covered. Then
``make handoff-check`` passed (``Handoff check: PASS, ciu_tile ciu_top``),
and ``make handoff-fault`` caught all three damaged copies. The top views'
slack equals sign-off's in every mode and corner to 0.6 ps (shift setup
-7,755.7 ps at SS, functional hold -22.0 ps at FF).
