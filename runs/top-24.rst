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
