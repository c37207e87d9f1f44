Top run 7: routed tile views, SRAMs on the strip's tree, detailed route
========================================================================

This run takes the top from its floorplan again with the views of the
routed tile of run 8 (mean register clock arrival 251.4 ps at SS and
157.1 ps at FF, against 297.6 ps and 171.2 ps in the preliminary views of
runs 4 to 6), the same synthesized netlist as run 6, and two changes to the
flow. It ran in a private build folder, four threads a stage.

Placement
---------

The first placement split the tie fan-out before global placement, as
the placement stage did since run 6. The global placement then ended at
1.21 million um of wire, against 0.70 million in run 6, setup read
-274.8 ps (TNS -57.1 ns) against -114.3 ps, and 2,246 more buffers came in
repair. Its global route was still clearing overflow after 17 extra
iterations (run 6 had none after 9 minutes), and was stopped. The stage now
splits the tie fan-out after global placement. Placed again, the top came
to 702,739 um of wire, the same as run 6 (702,179 um), with these figures::

    Place: setup_wns_ps -109.2
    Place: setup_tns_ps -201.6
    Place: cell_area_um2 8874.0
    Place: cells 87070

Clock tree
----------

The strip's registers reach the tile registers (pin arrival plus the tile's
own insertion delay) with 3 delay buffers. Each column's SRAMs now hang on
the strip's own tree: the stage walks the clock path of the column
manager's address register up towards the root, above any clock gate, and
takes the latest node that lets the SRAMs arrive 60 ps ahead of the strip's
mean at SS (``top_sram_lead``), with a delay buffer ahead of the column's
buffer where they would arrive more than half a buffer early::

    SS  tile pins 668.9 ps (spread 1.4), tile registers 920.3 ps,
        strip registers 927.4 ps, SRAMs 868.4 ps (838.8 to 886.4)
    FF  tile pins 476.8 ps (spread 1.2), tile registers 633.9 ps,
        strip registers 597.1 ps, SRAMs 587.3 ps (560.7 to 601.8)

The SRAMs lead the strip's registers by 59.0 ps at SS and 9.8 ps at FF. In
run 6 their own chain of 15 delay buffers from the feed led by 49.4 ps at SS,
but at FF the SRAM of column 2 was clocked 61 ps after the manager's
address register that writes it, and its address inputs missed hold by up
to 140 ps at global route. The strip registers' arrivals spread over about
150 ps at SS on placement estimates (830 to 983 ps), which is where most of
the top's hold repair goes.

Global route
------------

The global route has no overflow, in 7.2 minutes. Before repair it read
-336.6 ps setup and -147.1 ps hold, with both corners loaded and the clk-aclk
crossings left out. ``repair_design`` buffered 98 nets for slew. Setup repair
(a first attempt of the stage) took the top from -300.1 ps to -246.8 ps
(worst endpoint ``scan_out[7]``, 284 buffers, 3,578 cells resized), and the
hold repair that followed, with setup allowed to suffer, started at 3,407
endpoints and -153.8 ps (``column2/stack_even_sram/memory/wd_in[49]``) and
had made no step when it was stopped, at least 10 minutes later. As in run
6, the stage did not end.

For a first routed top, whose misses the sign-off run is to measure, the
stage was run again with ``TOP_GRT_REPAIR=design``: global route and slew
repair only, no setup or hold repair.
Its database reads, with both corners loaded::

    Figures: 6_grt setup_wns_ps -300.1
    Figures: 6_grt setup_tns_ns -44.41
    Figures: 6_grt hold_wns_ps -153.8
    Figures: 6_grt hold_tns_ns -52.00
    Figures: 6_grt cell_area_um2 8413.9
    Figures: 6_grt cells 54150
    Figures: 6_grt clock_latency_slow_ps 901.8
    Figures: 6_grt clock_skew_slow_ps 101.2
    Figures: 6_grt clock_skew_fast_ps 79.3

(cells and area without taps; the register clock spread, 101.2 ps at SS,
is over the strip's registers.)

Detailed route
--------------

The detailed route stopped at once, in pin access: ``DRT-0418`` (no pins on
the routing grid) on the pins of every column's odd stack SRAM, and
``DRT-0255`` (maze route failure) on ``column0`` ``odd_rd[20]``. The gap
between the stack SRAMs, 14.04 um, put the odd SRAM's M4 pins half a track
off their tracks. Commit 823469a sets the gap to 14.16 um, snaps each
SRAM's y to 2.16 um, and stops the floorplan on any SRAM pin off its M4
tracks (the check found 556 of 3,196 pins off their tracks on this run's
floorplan, and none on the new one: die 530.496 x 862.920 um). The run was
not routed again; it reached no final database, GDS or sign-off run.
