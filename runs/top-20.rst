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

Global route and hold stages
----------------------------

Global route 02:50 to 03:28: no overflow, 20.13% of the resource,
1,199,366 um of wire (run top-18: 20.20%, 1,203,976 um). Before repair,
setup -115.5 ps and hold -118.5 ps (run top-18: -116.7 and -135.4 ps).
Slew repair: 321 buffers on 217 nets, 15 resized. The setup repair
started on 585 endpoints and ended at -15.5 ps, endpoint TNS -60.2 ps on
11 endpoints, worst at ``tile_c0_r0/scan_in[0]`` (run top-18: -27.4 ps).
Stage figures (``6_grt.figures``): setup -20.8 ps (TNS -0.10 ns), hold
-118.5 ps, register skew 57.2 ps at SS and 35.9 ps at FF (run top-18:
68.7 and 51.2 ps), clock latency 973.6 ps at SS and 638.6 ps at FF.

The worst setup path after the stage lies inside the strip, between two
of its latest and earliest leaves::

    Startpoint: column2/slots/ready_q[42]$_SDFF_PN0_
    Endpoint: column2/dispatcher/pop_tolerance[1]$_DFFE_PP_
                     1048.4 1048.4   clock network delay (propagated)
                      903.5 1792.4   clock network delay (propagated)
                       85.3 1850.7   clock reconvergence pessimism
                             -20.8   slack (VIOLATED)

The launch register's clock (998.5 ps before the 5% late derate) is one
of the leaves that the 95th percentile target leaves late; the capture
register's (951.1 ps before the early derate) is near the target's low
side. The scan input port path into ``tile_c0_r0`` reads -15.5 ps: its
budget counts from the strip's mean arrival, still 27 ps after the tile
registers.

Hold 03:28 to 03:48: port chains 513 HB4xp67 and 116 BUFx2, 629 cells on
257 ports (run top-18: 830); repair 881 buffers on 892 endpoints (run
top-18: 1,016 on 1,049); mend 13 buffers (run top-18: 123). Stage figures
(``6_hold.figures``): setup -20.8 ps (TNS -0.15 ns), hold +6.0 ps at FF.

Detailed route from 03:57, at the lowest priority beside run top-18's
route, on ten threads.

Detailed route
--------------

From 03:57 on ten threads at the lowest priority, beside run top-18's
route, its sign-off run, flat timing and CI. Markers after each pass (the
router's log)::

    pass  markers  minutes
    0      23,086   28.8
    1       4,638   42.9
    2       3,518   40.0
    3         106   33.7
    4           0    1.9

The route reached 0 markers in five passes (run top-18: nine) and 147
minutes of detailed route, slowed by the jobs beside it; peak 10.8 GB.
The stage, with fill and the supply check (every supply pin connected),
ended at 06:36, too late in the session for a sign-off run. Its final,
GDS and view stages ran from 06:37 to 06:46 (``make -o top-place -o
tile-gds -o tile-views top-gds top-views NUM_CORES=4 TOP_TILE_DEP=``). The
views' mean register clock arrival on the extracted parasitics is 835.7 ps
at SS, 657.9 ps at TT and 553.9 ps at FF (run top-18: 881.3, 698.3 and
591.0 ps). Its build folder is kept outside the main checkout, with stage
commands that match the main build's, so that its stamps can be taken
over.
