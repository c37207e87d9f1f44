Top run 19: the strip hung on the trunk's riser (clock tree stage only)
=====================================================================

Run top-19 is a trial of the clock tree stage alone, on run top-17's
placement (``build/ciu_top/4_place.odb``, commit 868febc), with the tap
walk of commit 39f9d5f. It ran outside ``make``, at four threads, with the
stage's own command and its outputs in a folder of its own::

    INPUT=build/ciu_top/4_place.odb SDC=constraints/ciu_top.func.sdc \
    OUTPUT=<trial>/5_cts.odb REPORTS=<trial> SRAM_LIBS=... \
    TILE_VIEWS=build/ciu_tile/views \
    openroad -exit -no_init -threads 4 flow/scripts/top_cts.tcl

Started 01:46, ended 02:08.

Why
---

In run top-17 the tap walk moved the strip's head from the row-0 node up
to the net out of the trunk's centre, and stood it 3 um under that net's
lowest load: at x 263.3, y 273.2 um, in the channel under row 1. The
strip's root buffer (``clkbuf_0_clk_strip``) stands at x 242.2, y 40.8 um,
so the head drove 232 um of wire down to it. The walk foresaw the strip
registers at 898.5 ps at SS (426.4 ps at the tap plus the 472.1 ps tree);
they came at 1006.8 ps, no earlier than at the row-0 node. The positions
were read from run top-17's ``5_cts.odb``.

What changed
------------

The walk takes only trunk nets with a pin at the strip's top or below, and
stands the head beside that pin. The first such net above the row-0 node
is the riser out of the feed's last repeater in the strip,
``clk_trunk_feed_3``, whose driver stands at x 263.2, y 79.7 um.

Result
------

``5_cts.log``, at SS on placement estimates::

    Clock: strip tree 472.1 ps below its tap; tapped at clk_trunk_feed_3 (255.4 ps) for tile registers at 953.4 ps
    Clock: tile pins 703.4 ps (spread 3.7 ps), tile registers 949.7 ps, strip registers 693.9 ps at SS
    Clock: 10 delay buffers take the strip registers to 953.7 ps, 4.1 ps from the tile registers
    Clock: slow tile pins 703.4 ps (spread 3.7 ps), tile registers 949.7 ps, strip registers 956.3 ps, SRAMs 891.3 ps (876.0 to 913.3 ps)
    Clock: fast tile pins 492.0 ps (spread 3.1 ps), tile registers 647.3 ps, strip registers 580.0 ps, SRAMs 545.4 ps (532.4 to 560.3 ps)

The strip registers meet the tile registers at SS (6.6 ps after) but come
67.3 ps ahead of them at FF. A two-corner timing session on the trial's
database read the clock arrivals along the path::

    clock_trunk_feed_3/Y        SS   256.2 FF   165.3
    clock_trunk_lower_0/Y       SS   540.3 FF   367.8
    tile_c0_r0/clk              SS   705.1 FF   493.4
    clock_strip_head/Y          SS   286.3 FF   182.6
    clock_strip_delay_0/Y       SS   310.6 FF   196.8
    clock_strip_delay_9/Y       SS   544.2 FF   330.2

One BUFx4 delay buffer takes 24.4 ps at SS and 14.2 ps at FF (0.58), the
trunk and the tile's own tree scale by about 0.70 from SS to FF, and the
strip's tree below its delay chain by 0.61. A tap that needs a long delay
chain therefore cannot meet the tile registers at both corners; the
nearer the tap stands to the row-0 tiles' own path, the less the
corners part.

The trial was not routed. Commit d27aaa1 replaces its walk (run top-20).
