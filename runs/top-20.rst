Top run 20: the strip's head at the trunk's lower node
=====================================================

Run top-20 builds commit d27aaa1's clock tree on run top-17's placement
and carries it through the later stages. It runs from a second checkout
of that commit whose build folder holds copies of run top-17's stamps and
databases up to placement (the stage commands are the same text, so the
stamps match), with ``make -o top-place top-hold NUM_CORES=4
TOP_TILE_DEP=``, beside run top-18's detailed route in the main build.

Clock tree stage
----------------

02:31 to 02:49. The stage repeated the trial of the same script (02:11 to
02:31, outside ``make``) to the tenth of a picosecond. ``5_cts.log``, at
SS on placement estimates::

    Clock: round 0, 1435 leaf nets at 884.6 to 997.3 ps at SS against 973.9 ps, one buffer 25.0 ps
    Clock: 1134 balance buffers, strip leaf means 957.9 to 993.8 ps at slow
    Clock: 1134 balance buffers, strip leaf means 634.2 to 664.5 ps at fast
    Clock: tile pins 703.4 ps (spread 5.9 ps), tile registers 949.7 ps, strip registers 972.4 ps at SS
    Clock: 0 delay buffers take the strip registers to 972.4 ps, 22.8 ps from the tile registers
    Clock: slow tile pins 703.4 ps (spread 5.9 ps), tile registers 949.7 ps, strip registers 976.8 ps, SRAMs 912.0 ps (895.7 to 931.6 ps)
    Clock: fast tile pins 492.5 ps (spread 5.1 ps), tile registers 647.8 ps, strip registers 646.1 ps, SRAMs 612.1 ps (598.1 to 625.1 ps)

Against runs top-17 and top-19, strip registers less tile registers::

    run      tap                                   SS        FF
    top-17   row-0 node's input, latest leaf       +59.4 ps  +27.5 ps
    top-19   riser at the strip's top, 10 BUFx4     +6.6 ps  -67.3 ps
    top-20   lower node, 95th percentile          +27.1 ps   -1.7 ps

Moving the head to the lower node took 15.9 ps off the leaves before the
balance (884.6 to 997.3 ps against 900.5 to 1013.1 ps), and the 95th
percentile target 39.2 ps more (973.9 ps against 1013.1 ps). The leaf
nets above the target (by its rank, 72 of 1,435) keep their lag: after the
balance the latest leaf mean stands at 993.8 ps, 19.9 ps past the target.
The balance took 1,134 buffers, against run top-17's 1,346. The stage's figures (``5_cts.figures``) read
a register skew of 44.2 ps at SS and 34.5 ps at FF; their setup and hold
figures (-479.7 and -482.5 ps) are the clk-aclk crossings with both
corners loaded, which the later stages leave out.

The strip's mean at SS still stands 27.1 ps after the tile registers'
mean, and its latest leaves at 993.8 ps, about 19 ps past the band of the
tile registers (mean 949.7 ps, at most 50 ps wide).
