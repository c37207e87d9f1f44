Top run 21: the top over the taller tile, on early views (failed at global route)
==================================================================================

The first top of this revision: the hit return that reads ahead (top RTL
from commit abe20b3), the scan enable timed in the shift mode, and the
one-corner repair stage ``top-cross``, over early views of run tile-17's
tile (``make tile-views-early``, from its clock tree database on placement
estimates). It ran with ``make top-cross NUM_CORES=4
TILE_VIEWS_DIR=build/ciu_tile/views_early TOP_TILE_DEP=`` and stopped in
the global route stage with congestion.

Floorplan and power grid
------------------------

The tile is 129.492 x 190.620 um. At the shortest row pitch (196.020 um)
the power stage stopped::

    Error: top_pdn.tcl, 84 Power: the M6 pairs come within 0.744 um of a tile row at best

Each row then stands 1.62 um further along the 5.4 um pitch of the strip's
M6 strap pairs, and no one offset keeps a pair 1 um clear of all eight row
edges. Commit 6040f81 lengthens the row pitch by two rows at a time until
an offset does (197.100 um, 1.552 um of clearance). The same commit
centres an M5 strap pair in the channel between columns 1 and 2: with the
wider tile no pair crossed that channel, and the power stage's connectivity
check failed on the clock node rows there::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_CLOCK_NODE_ROW_3_Right_13249/VDD at location (274.104um, 186.030um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

With both, the floorplan check passes::

    Floorplan: die 544.320 x 875.880 um, area 476759 um2, aspect 1.609 tall per wide
    ok    strip cells 8688 um2 and SRAMs 11842 um2 fill 51.6% of the 39805 um2 outside the array and the SRAM halos (49% to 55%), 883 um2 of cells in the channels
    ok    channels between tiles 5.29 to 6.48 um (at least 5.0, at most 10)

The die's 476,759 um2 is over the goal's 452,000 um2, because the tile is
over its own (see run tile-17).

Placement
---------

The placement's ``check_setup`` first found the enable pins of the row 1
to 3 tiles unconstrained. The tile's views now carry the arcs of
``scan_en_in``, and a view has no function for the arc to ``scan_en_out``,
so the port's constant in the functional mode stopped at row 0. Commit
ddfb27b holds every tile's ``scan_en_in`` at 0 in the functional SDC and
frees those pins with the port in the hold repairs. ``signoff --early``
then passes on the placed top over the early views (19 of 19 constrained
items, 71,737 timed endpoints).

::

    Place: setup_wns_ps 2.7
    Place: hold_wns_ps 12.7
    Place: cell_area_um2 9570.5
    Place: cells 91427

Clock tree
----------

::

    Clock: slow tile pins 733.3 ps (spread 4.0 ps), tile registers 1011.9 ps, strip registers 1025.2 ps, SRAMs 962.8 ps (946.7 to 977.9 ps)
    Clock: fast tile pins 517.3 ps (spread 3.7 ps), tile registers 689.3 ps, strip registers 667.6 ps, SRAMs 634.2 ps (619.0 to 649.4 ps)

The one-corner figures of the stage, before any hold repair, count the
paths between ``clk`` and ``aclk``, which the two-corner figures of the
same stage read with mixed corners (setup -370.0 ps, hold -451.8 ps):

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -100.2 ps     +104.8 ps
Hold WNS               -134.7 ps     -91.3 ps
clk-aclk setup         -42.6 ps      +142.8 ps
clk-aclk hold          +23.3 ps      -2.0 ps
Scan enable hold       -171.5 ps     -113.8 ps
=====================  ============  ============

The scan enable's figure is taken from the port with the strip's pins
only, since ``scan_enable_hold_slack`` leaves the tiles' enable pins held.

Global route
------------

20:34 to 22:40. The router ran all 50 of its extra passes and stopped::

    M4             1632227        385748           23.63%             9 /  1 / 404
    M6             1284870        296668           23.09%             5 /  0 / 873
    Total          8979747       2120916           23.62%            22 /  9 / 1604
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,604 overflows, 480 lie in one column of gcells at x = 312.4 to
313.5 um and y = 1 to 8 um, where the band of rows under column 2's record
SRAM begins, and 222 more at the manager channel's west edge of column 1's
even stack SRAM (x = 226.9 um). The nets at the first place are the hit
return's. Its logic, which grew with the read-ahead, was placed partly in
that band (cells at x = 306 to 324 um, y = 2 to 8 um), so the band's
horizontal routes between the south pins and the columns to the east met
the nets of cells inside it. The floorplan now cuts the rows under every
SRAM row and its halo, so that the band carries only passing routes. A
placement blockage there failed, because the taps already stood in those
rows (``DPL-0004``, 176 taps in a blockage).

Not run
-------

The hold, one-corner repair and later stages, on these views. The next top
(run top-22) is built on the routed tile's views with those rows cut.
