Top run 15: the top on run tile-15's routed views
=================================================

Run top-14, the global route stage with the port hold chains on run
tile-13's early views (started by ``make top-grt`` on run top-13's clock
tree database), printed its chains' first plan (257 ports, worst port hold
slack -131.6 ps) and then no further line for over 50 minutes, until the
session ended. The same script on a database read from disk had taken
937 s for all three rounds. No database was written.

Run top-15 builds the top again from its floorplan on run tile-15's routed
views (a copy in ``build/ciu_tile/views_t15``, so that the tile's ECO could
write its own views beside it), with ``make top-route NUM_CORES=4
TOP_TILE_DEP= TILE_VIEWS_DIR=build/ciu_tile/views_t15``. Its hold repair
runs in the new stage ``top-hold`` (commits 8bcd51c, 0ed86f2), in two
sessions: the port chains, then the repair of every other endpoint. The
stages run beside the tile's ECO (run tile-16, 12 router threads).

Stage times
-----------

From the stamps and logs, 25 December::

    stage        start   end     minutes
    floorplan    12:26   12:27    1
    power grid   12:27   12:31    4
    placement    12:31   12:47   15
    clock tree   12:47   13:09   23
    port buffers 13:09   13:10    1
    global route 13:10   13:52   42  (global_route itself 19 minutes)
    hold         13:54   14:14   20  (chains 503 s, repair 144 s; started
                                      again at 13:54 after the running make
                                      had read the Makefile before the
                                      hold stage's second session was in)

Placement and clock tree
------------------------

At placement (``4_place.figures``): setup -10.2 ps (TNS -17.5 ps), 86,784
cells with taps, SLVT 8.4%.

The clock tree stage (``5_cts.log``), at SS on placement estimates::

    tile clock pins       703.9 ps, spread 5.9 ps (FF 492.9 ps, 5.1 ps)
    tile registers        950.2 ps (FF 648.2 ps), from the views' latency
    strip registers       968.7 ps (FF 640.9 ps), 954 balance buffers,
                          leaf means 973.9 to 1003.1 ps
    SRAMs                 912.3 ps, 901.3 to 924.1 ps (FF 613.4 ps),
                          about 51 to 58 ps ahead of the strip registers
    clock gates           534 cloned into 774

Global route stage
------------------

No overflow; 17.52% of the resource, 1,060,196 um of wire::

    before repair        setup -134.9 ps, hold -131.0 ps
    slew repair          422 buffers on 279 nets, 21 resized
    setup repair         431 endpoints, ended at +1.036 ps
    stage figures        setup +1.0 ps, hold -133.7 ps (TNS -30.68 ns),
                         latency 959.9 ps at SS and 628.4 ps at FF,
                         register spread 51.1 ps at SS and 38.2 ps at FF,
                         54,859 cells without taps, SLVT 13.5%

Hold stage
----------

Port chains (``6_hold_ports.log``): 2,454 BUFx2 on 257 ports in three
rounds; the worst port's hold went from -131.0 to -46.9 ps. hit_out_ready
needs 6 buffers, and its setup slack of 2.8 ps allows none.

Repair (``6_hold.log``): 607 endpoints, 66 hold buffers; it ended at
-19.3 ps (TNS -0.08 ns), with setup at +1.0 ps. The misses left are the
paths from hit_out_ready::

    hit_out_ready to hit_return/hit_out_valid D              -19.3 ps at FF
    hit_out_ready to hit_return/output_gate/gate_clone_3 ENA -10.7 ps at FF

The port's input is launched at the clock of the strip register nearest
the mean with the early derate (584.2 ps at FF) and captured at 670.6 ps
with the late derate: 86 ps between two clock paths with nothing in
common, which the 5 ps of logic between them cannot cover, while a long
path from the same port leaves 2.8 ps of setup slack.

Detailed route
--------------

``make top-route`` on the hold stage's database, 14:17 to 17:02, on ten
threads (``top_route_threads``) beside run tile-16's route, sign-off runs
and CI; peak 9.0 GB::

    pass    markers   minutes
    0        24,339    26.6
    1        11,636    39.6
    2        10,850    22.0
    3         6,850    25.8
    4         6,515    18.9
    5         6,321    15.7

Run top-8's route (the old strip, no hold repair) stood at 30,555, 8,329,
7,934 and 821 after its first four passes. This one fell by 3% a pass
from its fourth on, so it was stopped in its seventh pass. The router
writes its marker report only when it ends, so where the markers lie is
not known from it. The top's route stage now writes a report after every
pass (``-drc_report_iter_step 1``), and a route of the same database
capped at ``route_first_passes`` (``ROUTE_PART=first``, outside make,
17:02 to 19:31 beside CI and the tile's sign-off runs) was run to read the
markers. It repeated the whole route's counts exactly (24,339, 11,636,
10,850, 6,850) and ended after its fifth pass at 6,515. Its session then
stopped with a Tcl error after the report, because the script had been
edited while it ran (the edit above).

Where the markers lie (``6_route_first_drc.rpt``, counted in 20 um
squares): 6,480 of the 6,515 are in the one square at x 280 to 300 um,
y 0 to 20 um, at the south pin band (332 pins from x 264.9 to 296.7 um),
on M2 to M5 (end-of-line keep-out 2,648, shorts 1,932, spacing, cut
spacing on V3 and V4). In that square, the hold stage's database holds
1,116 of the 2,454 port hold buffers beside 327 flip-flops, 240 buffers
and the rest of the port logic; before the hold stage it held none of
them. The chains are placed at the centroid of each port's loads, and the
loads of the job and AXI inputs are the registers by the pin band, so the
chains of most ports stack in the same place.

The fix for the next run is in ``port_hold.tcl``: fewer cells for the
same delay, and the chain spread along the way from the pin to its loads
instead of at their centroid.
