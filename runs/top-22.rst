Top run 22: the top over the routed tile of run tile-17
=======================================================

The top of this revision on the routed views of run tile-17, with the
floorplan of commit 6d94341 (the row pitch and M5 offset of run top-21, and
the rows under each SRAM row cut): ``make top-cross NUM_CORES=4
TOP_TILE_DEP=`` from 22:42, and again from 22:58 after the change below.
Synthesis matched run top-21's stamp.

Placement
---------

A first attempt, with a hard placement blockage over the band under the
SRAM rows in place of the cut rows, stopped in the placement's legality
check, because the taps already stood in the blocked rows::

    [WARNING DPL-0004] Placed in rows check failed (176).
    [ERROR DPL-0033] detailed placement checks failed.

With the rows cut (16 rows under each SRAM row), the top places legally::

    Place: setup_wns_ps 1.2
    Place: hold_wns_ps 12.0
    Place: cell_area_um2 9638.9
    Place: cells 91677

``scripts/check_floorplan.tcl`` on the placed top passes every item: strip
cells of 8,760 um2 and the SRAMs fill 51.8% of the 39,805 um2 outside the
array and the SRAM halos, with 879 um2 of cells in the channels, and the
channels between tiles are 5.29 to 6.48 um. ``doc/figures/ciu_top_placed.png``
is this placement.

Clock tree
----------

::

    Clock: tile insertion delay 272.0 ps at SS, 169.9 ps at FF
    Clock: 1051 balance buffers, strip leaf means 961.6 to 992.8 ps at slow
    Clock: slow tile pins 728.4 ps (spread 3.9 ps), tile registers 1000.4 ps, strip registers 1003.1 ps, SRAMs 933.5 ps (921.2 to 944.9 ps)
    Clock: fast tile pins 512.6 ps (spread 3.6 ps), tile registers 682.5 ps, strip registers 656.5 ps, SRAMs 618.3 ps (607.1 to 628.9 ps)

The strip registers stand 2.7 ps after the tile registers at SS and 26.0 ps
before them at FF. The stage's one-corner figures, before any hold repair:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -111.5 ps     +88.3 ps
Hold WNS               -129.0 ps     -79.7 ps
clk-aclk setup         -6.5 ps       +191.4 ps
clk-aclk hold          -7.6 ps       -16.3 ps
Scan enable hold       -91.9 ps      -68.0 ps
=====================  ============  ============

Global route
------------

The global route stage (from 23:24) again ran its extra passes to clear
overflow. A probe on the same clock tree database, with the stage's layer
settings and three passes, read::

    M2             1448312        286795           19.80%             5 /  0 / 567
    M4             1786173        401491           22.48%             5 /  1 / 672
    M6             1390598        325010           23.37%             4 /  0 / 1132
    Total          9814753       1955036           19.92%            16 / 13 / 2792

1,280 of the 2,231 overflows in its report lie at x = 300 to 320 um and
y = 0 to 20 um, 270 more just west of them. That is the east end of the
south pin band (x = 274.4 to 309.3 um), in the gap between column 1's and
column 2's SRAM rows. The nets there are those of a wide AND-OR
multiplexer of the top level (OA211 and AND4 cells whose select nets each
reach a dozen cells spread over 30 um), with the hit return's, and the
cells sit at y = 5 to 12 um among the pins' routes. The cells fill only
24% of that area, so the demand is wiring, not cell density: the rows cut
under the SRAMs removed the hot spot of run top-21 at x = 312 um, and the
congestion moved into the gap.

The stage itself (23:24 to 00:29) ran all 50 extra passes and stopped::

    M4             1786173        439258           24.59%             1 /  0 / 14
    M6             1390598        318530           23.09%             2 /  0 / 312
    Total          9814124       2118865           21.59%             4 /  2 / 334
    [ERROR GRT-0116] Global routing finished with congestion.

That is 334 overflows against run top-21's 1,604: cutting the rows under
the SRAM rows took most of them away. 312 of the 334 are on M6, in 37
gcells at x = 300 to 320 um from y = 0 to 60 um, where the buses from the
strip's centre to the east columns pass over column 2's record SRAM. The
SRAM blocks M1 to M4 there, so M6 is the only horizontal layer over it,
and the stage's adjustment of 0.3 with the M6 strap pairs leaves it
short. The commit that adds this part of the record gives M6 an
adjustment of 0.15 in the global route stage alone, and the stage runs
again on the same clock tree database.

A trial in a second checkout also cut the rows of the gap's bottom 14 um
(between columns 1 and 2, over the pins). Its placement left no cell
below y = 12 um there, but a probe of three passes on its clock tree
database read 2,554 overflows, now vertical, at y = 13 to 16 um just
above the cut: the multiplexer's cells had moved up with the congestion.
The trial was stopped and is not in the flow.

Global route with M6 at 0.15
----------------------------

The stage again, with M6 at 0.15 (00:31 to 01:05 for the route), cleared
its overflow after 23 extra passes::

    M6             1638745        409634           25.00%             0 /  0 /  0
    Total         10062271       1938037           19.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1281859 um

Before its repair, setup read -105.2 ps and hold -125.1 ps. The session
stopped during the repair. The next session ran the stage once more on the
same clock tree database with ``make top-cross NUM_CORES=4 TOP_TILE_DEP=``
(from 02:27; route 20 minutes, the same result). Slew repair put 547
buffers on 383 nets. After its incremental route, setup read -1,159.5 ps
at the start of the timing repair, at ``hit_return/hit_out_data[22]``. The
repair brought it to -264.0 ps (691 endpoints; it ended unable to repair
them all), and after the incremental route that follows it, the stage's
figures read::

    setup_wns_ps -784.1
    setup_tns_ns -39.69
    hold_wns_ps -139.0

The worst path (``6_grt_slow_setup.rpt``) runs from
``hit_return/hold[3].full_q[1]`` through the hit return's column choice to
``hit_return/hit_out_data[61]``. Two of its nets carry 60.0 and 82.1 fF
(slews of 337.5 and 916.5 ps), although their pins lie within 30 um of each
other. Their global route guides show why: ``hit_return/chosen_data[61]``,
from (310.1, 3.0) to sinks at (302.6, 18.4) and (299.1, 2.7) um, has 519
guides with 773 um of wire over M1 to M7. Of all signal nets, 218 have
guides more than three times their half-perimeter plus 60 um, and all of
them start at x = 280 to 310 um and y = 0 to 30 um: the gap between column
1's and column 2's SRAM rows, over the job and hit pins. Its rows held
6,942 cells (1,065.6 um2 in 2,053.5 um2 of rows, 52%): 538 named in the
hit return, 516 in column 2 and 272 in the admission, the rest without a
module in their names. The router cleared the overflow of the earlier
passes by sending these nets out over the SRAMs and back, and each
incremental route after a repair did the same again.

The run was stopped in its hold stage. Unlike the trial above, which cut
only the gap's lowest 14 um and left its cells walled in above the cut, the
floorplan now removes the gap's rows up to the top of the SRAM halos
(run top-23).
