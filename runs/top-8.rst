Top run 8: early tile views, the manager's slot read in a cycle of its own
==========================================================================

This run takes the top from synthesis to detailed route on views written
from the clock tree database of the tile of run tile-10 (``make
tile-views-early``), while that tile was routed. The stages ran by hand in
a private build folder with the Makefile's commands, six threads a stage.

Early tile views
----------------

The early views read the tile on placement estimates. Their mean register
clock arrival is 263.8 ps at SS and 163.9 ps at FF, against 251.3 ps and
157.0 ps in the routed tile of run tile-9. Their abstract marks every
routing layer up to M6 as occupied over the whole outline, as the routed
tile's does, and it was the same file, byte for byte, when written from the
tile's placed database. A first floorplan and placement ran on views from
the placed tile, whose clock had no tree (1,529.8 ps of arrival at SS), and
were run again on the early views.

First clock tree, with the one-cycle slot read
----------------------------------------------

Commit 08e5984 had moved the column manager's slot-table read behind the
result register, to take the 64-way read off the path from the tile. The
clock tree stage on that netlist read -529.5 ps of setup (placement
estimates, both corners loaded), on ``column2/manager/result_slot_q[1]`` to
``even_word_q[28]``: the read (about 670 ps, most of it in the select's
buffer tree across the 64 slots) and the stack update (about 580 ps) now
shared one cycle, and the result register's gated clock arrived 116 ps
after the update registers' (91.9 ps of it credited back as
reconvergence). The manager now reads the slot in a cycle of its own, with
the result's kind, slot and payload carried alongside: a result takes three
cycles in the manager. The top bench passes with the same figures (16
clip steps per 12 cycles, lone job 77 cycles, result chain 5 cycles).

That clock tree also showed what the FF lead of the SRAMs gives::

    SS  tile pins 679.1 ps (spread 1.5), tile registers 942.9 ps,
        strip registers 961.1 ps, SRAMs 815.0 ps (784.6 to 840.1)
    FF  tile pins 486.4 ps (spread 1.4), tile registers 650.3 ps,
        strip registers 616.2 ps, SRAMs 554.2 ps (529.9 to 569.3)

The same stage with ``-balance_levels`` given to the tree builder gave the
same arrivals to 0.1 ps at every step that it reported, and was stopped.

Placement and clock tree
------------------------

Placed by wire length on the early views, with the three-cycle manager, the
top reads -86.2 ps of setup (TNS -0.26 ns) at SS on placement estimates with
ideal clocks. The clock tree stage gives::

    SS  tile pins 679.2 ps (spread 1.5), tile registers 943.0 ps,
        strip registers 953.1 ps, SRAMs 808.8 ps (780.1 to 836.4)
    FF  tile pins 486.4 ps (spread 1.4), tile registers 650.3 ps,
        strip registers 610.7 ps, SRAMs 551.2 ps (527.5 to 566.2)

The SRAMs lead the strip's registers by 59.5 ps at FF and 144.3 ps at SS.
The strip's registers sit 10.1 ps after the tile registers at SS and
39.6 ps before them at FF. The stage's own figures, with both corners
loaded and the clk-aclk crossings in (they are timed one corner at a time in
sign-off)::

    Figures: 5_cts setup_wns_ps -401.1
    Figures: 5_cts setup_tns_ns -11.45
    Figures: 5_cts hold_wns_ps -404.1
    Figures: 5_cts hold_tns_ns -45.09
    Figures: 5_cts clock_skew_slow_ps 104.2
    Figures: 5_cts clock_skew_fast_ps 54.8
    Figures: 5_cts cells 54947

The worst setup paths are the aclk crossings into the AXI4-Lite read data.

Global route
------------

The global route has no overflow (988,600 um of wire, 15.1% of the
resources in use, 4.0% on M7). Before repair the stage read -198.6 ps of
setup and -86.8 ps of hold, against -336.6 ps and -147.1 ps in run top-7.
Slew repair put in 125 buffers on 70 nets. Setup repair (the stage's new
default, ``TOP_GRT_REPAIR=setup``) started at -237.9 ps over 475 endpoints
and ended at -134.2 ps over 10 endpoints (167 buffers, 357 cells resized),
all at ports: ``scan_out[6]``, and ``axi_clk_en`` into the status
registers. The stage took 12 minutes::

    Figures: 6_grt setup_wns_ps -134.2
    Figures: 6_grt setup_tns_ns -0.75
    Figures: 6_grt hold_wns_ps -109.8
    Figures: 6_grt hold_tns_ns -43.78
    Figures: 6_grt cell_area_um2 8593.7
    Figures: 6_grt clock_latency_slow_ps 935.2
    Figures: 6_grt clock_latency_fast_ps 584.6

The worst hold paths are scan paths in the strip, where a chain passes
between registers whose clocks arrive far apart: ``admission/job_record[123]``
is clocked at 821.0 ps and the next flip-flop of its chain,
``hit_return/hit_out_valid``, at 1,048.9 ps (-109.8 ps). Hold was not
repaired.

Detailed route
--------------

The route ran in one call on ten threads (``top_route_threads``), beside
the tile's route of run tile-10 on twelve (the two together peaked at 41 GB
of the machine's 47), and took the router's 64 passes in 107 minutes, at a
peak of 13.3 GB for the top. It did not converge::

    passes   markers
    0-3      30,555  8,329  7,934  821
    4-10     239 to 93
    11-63    between 90 and 207, ending at 111

All 111 markers lie on M5 within 0.2 um of the south edge of the four tiles
in row 1 (y 296.97 to 297.14 um), between the chain nets that enter those
tiles' south-edge pins (``work_c*_r1``, ``result_c*_r1``, one
``scan_en_c1_r1`` and one ``rst_c1_r1``) and the strip grid's M5 VDD straps,
which run up the channel below and end 0.152 um short of the tile's edge
(at 296.988 um): 57 metal spacing, 27 end-of-line keep-out and 26 shorts on
M5, and one spacing marker on M4. No marker lies at the tiles of the
other rows. Final, the three SPEF files and the GDS
(with the routed tile's GDS and abstract, the SRAMs as black boxes)
followed.

Own checks on the routed top
----------------------------

- ``make check-layout LEVEL=top`` passes: every signal net routed, cells and
  SRAMs fill 40.2% of the area outside the array (at most 52%), SLVT 6.8%
  of cells, no hold buffers (hold was not repaired), pins on their edges,
  tiles unturned, SRAM pin edges facing, channels 5.13 to 5.24 um, no top
  shape on a reserved M7 track, and all 4,872 chain nets within 2 um of
  their straight pin distance (worst +1.09 um). Its fault case
  (``check-layout-fault``) fails as it must, on the planted hold buffers,
  M7 shapes and long chain net.
- ``make check-scan-shift LEVEL=top`` on the final netlists of the top and
  the tile passes: 8 chains of 105,828 flip-flops in all (13,228 or 13,229
  each), every bit out as expected, the inversions as traced.

The tile's layout check also passes on run tile-10 (53.6% of the core,
SLVT 10.4%, hold buffers 1.92% of the cell area).

Sign-off run
------------

``signoff run signoff/ciu_top.toml -j 10 --record`` with run tile-10's
report (excerpt in ``top-8-signoff.txt``) took 76 minutes, most of it in
DRC over 940 windows, and ended in SIGNOFF FAIL: 6 checks pass (lock,
design, bench, coverage, mutants, goals), 12 failed only on pending rows
of earlier runs that no longer fail (gatesim, crossings, placement, grid,
antenna, power, corners, parasitics, sdc, constrained, exceptions, record),
and these misses are open and now stand in ``signoff/pending``:

- slack: setup -72.3 ps at SS (``axi_clk_en`` into the status registers, 82
  endpoints, TNS -1.438 ns); hold -98.5 ps at SS over 1,246 endpoints and
  -88.4 ps at FF over 1,367, on scan paths across the strip's clock spread.
  Hold was not repaired.
- clocks: port-register skew 66.8 ps at SS against 44.4 ps; clock pin slew
  211.7 ps at TT on 111 pins, worst the manager's new slot-read registers
  (``column3/manager/step_slot_q[1]``).
- routing, DRC and LVS: the 111 router markers at the row-1 tiles' south
  edge, seen by DRC as 16 M5.AUX.3 and 18 M5.S.2 markers and by LVS as one
  short of VDD to three chain nets.
- ir: static drop 4.30% on VDD and 3.25% on VSS against 2%, worst at
  column 3's even stack SRAM in the die's south-east corner.
- electrical: slew over 0.32 ns on 65 pins at SS (worst 0.395 ns).
- macros: the tile's abstract differs from the early one that the layout
  was made with.
- equiv and rtl: the eight scan inputs of the row-0 tiles are fed by the
  strip's chain, which the configuration does not yet tell the checks.
- structure: two constant response bits and 24 unread write-data and strobe
  bits, by the interface specification; they are now listed under
  ``[[allow]]``, and a structure-only run passes with them.
- size: 46,040 cells against 45,000. levels: the tile's run does not pass.

Figures: cell area 8,593.7 um2, wire length 855,140 um, power 620.6 mW,
57,112 timed endpoints.

``make flat-timing`` on the routed levels did not link: its own check
counted 368 tiles where 16 are hierarchical, and the tile's SPEF names did
not match the linked instances (34 million annotation warnings in ten
minutes at SS). It was stopped and stands as a failing own check.

Next: stop the strip's M5 straps clear of the tiles' pin edges; balance the
strip's register tree (clock gates behind the slot table) and repair hold;
feed the SRAM corner's grid better; build the top on the routed tile's views
through ``make``; mend flat timing's linking.
