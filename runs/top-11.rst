Top run 11: the one-row strip and the balanced strip tree
=========================================================

This run builds the top on the new floorplan (commit 34d9302 and the fixes
of commit 5f794ad), with the registered AXI clock enable in the RTL and the
strip tree of commit e16c84c, on early views of run tile-12's tile. The
views were written with ``views.tcl``, one corner a session, from run
tile-12's clock tree database before its repair (the tree is the same; the
repair changes no clock net), into ``build/ciu_tile/views_early12``: the
abstract is 125.442 x 184.140 um, as the routed tile will be, and the mean
register clock arrival 297.5 ps at SS, 225.3 ps at TT and 183.0 ps at FF.
It ran as ``TOP_GRT_REPAIR=full make top-grt
TILE_VIEWS_DIR=build/ciu_tile/views_early12 TOP_TILE_DEP= NUM_CORES=4``.

Floorplan and placement
-----------------------

::

    Floorplan: die 527.040 x 845.640 um, area 445686 um2, aspect 1.605 tall per wide
    Floorplan: column pitch 130.464 um, row pitch 189.540 um, array from y 82.080 um
    Floorplan: SRAM row at y 8.640 um, record SRAMs start 8.448 um west of the chain band, 24.64 um of rows above them
    Floorplan: 12 clock node rows of 3.942 um between columns 1 and 2
    Floorplan: every clock node row keeps its width after the taps
    Floorplan: 332 south pins from x 264.864 to 296.748 um

The die lies inside the goal of 428,000 to 452,000 um2. Placement: setup
-73.6 ps at SS (TNS -0.25 ns), hold +12.5 ps, 87,547 cells with 34,411 taps
and end caps, 9,107.6 um2 of cells. The layout check on the placed
database reads the strip at 52.3% (8,261 um2 of its own cells and 11,842
um2 of SRAMs over 38,424 um2), with 846 um2 of cells in the channels, and
passes every item but the two that need routes.

Clock tree
----------

The first clock tree stage stopped on two feed repeaters that found no
legal site (``DPL-0036`` on ``clock_trunk_feed_3`` and ``_4``): set at equal
steps up the middle channel, they stood where the channel's rows hold no
buffer. The feed now runs under the SRAM row and stands its repeaters at
the strip's top and on the lower node's widened rows (commit 45dda49), and
the stage ran again::

    Clock: 10061 strip registers in 536 groups
    Clock: round 0, group means 1162.4 to 1243.6 ps at SS against 1243.6 ps, one buffer 25.0 ps
    Clock: round 2, group means 1232.0 to 1256.6 ps at SS against 1243.6 ps, one buffer 24.2 ps
    Clock: 856 balance buffers, strip group means 1232.0 to 1256.6 ps at SS
    Clock: strip tree 735.3 ps below its tap; tapped at clk_trunk_feed_3 (224.3 ps) for tile registers at 978.9 ps
    Clock: slow tile pins 681.0 ps (spread 3.8 ps), tile registers 978.5 ps, strip registers 983.9 ps, SRAMs 923.5 ps (907.2 to 941.9 ps)
    Clock: fast tile pins 488.7 ps (spread 3.2 ps), tile registers 671.7 ps, strip registers 644.5 ps, SRAMs 610.4 ps (597.4 to 625.0 ps)
    Clock: scan chains ordered by arrival, 20 chain buffers taken out

Against run top-10's tree (on run tile-11's views), the strip's registers
sat 10 ps from the tile registers at SS and 40 ps before them at FF; they now
sit 5.4 ps after at SS and 27.2 ps before at FF. The SRAMs lead the strip's
registers by 60.4 ps at SS and 34.1 ps at FF. The strip's balanced tree is
735 ps deep below its tap, so that the tap could rise from the row-0 node
only to the feed's repeater at the strip's top: the strip and the row-0
tiles share the feed alone, as before. All figures are placement estimates.

Global route
------------

The global route cleared its overflow in 20 extra passes (25 minutes)::

    Layer   Usage     Overflow
    M2      25.08%    0
    M4      27.91%    0
    M7       6.46%    0
    Total   24.08%    0       wire 1,300,397 um

Before repair it read setup -672.3 ps and hold -179.3 ps. Slew repair
inserted 768 buffers on 438 nets, and the setup repair then started from::

    0* | ... | -398.944 | -87244.2 | -289049.5 | 3220 | hit_return/hit_out_data[4]$_DFF_P_/D
    100* | ... | -348.259 | -86810.3 | -287505.4 | 3220 | tile_c3_r0/rst_n_in

Run top-8 on the stacked strip started its repair at -134.2 ps. The worst
endpoints are the hit return's input registers, which gather every
column's results at the strip's centre, and the reset into column 3's
row-0 tile at the strip's east end; where the reset's registers were
placed has not been read yet. With each column's SRAMs in one row, paths
from the outer columns to the centre cross up to 260 um of the strip,
between the SRAM rows. The repair
was still running, at about 10 iterations a minute, when this record was
written; the hold repair on the balanced strip tree had not started.

Next: place the hit return and the reset's copy for the east columns by
region toward their loads, or register the outer columns' results once on
their way to the centre, and judge it at placement and global route before
the route.
