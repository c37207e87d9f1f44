Tile run 16: the ECO stage on run tile-15's routed tile
=======================================================

The ECO stage (``eco.tcl``) on run tile-15's routed database, at 8 threads
(the router at 12), beside run top-15's stages.

Route of the changed nets alone
-------------------------------

First, the stage as it stood with ``ECO_REROUTE=changed`` given on its
command line (``make tile-eco NUM_CORES=8``, 12:36 to 13:03):

- Extraction in the session read setup -6.7 ps and hold +2.6 ps (sign-off
  read -8.6 ps and +2.6 ps on the same layout).
- The repair: 476 tie cells (one for each tie load), no slew repair, setup from
  -6.713 ps over 40 endpoints to +7.889 ps (the margin is 8 ps; one
  endpoint under it) by 50 resized cells, one clone and 6 pin swaps, and 74
  hold buffers (+2.6 to +6.0 ps). With the 95,305 unchanged cells locked,
  the legalizer moved the 559 new and changed cells by 8.4 um at most.
- 559 cells changed and 647 nets lost their wires; the largest has 38
  pins.
- The router's first pass: 0 violations at 10% and 20% of the pass, then
  925,682 at 30%, with memory at 19.2, 29.2 and 34.0 GB. It was stopped
  there.

What the database holds: the globally routed ECO database
(``6_eco_grt.odb``) reads back with wires on 95,486 of its 96,267 signal
nets (run tile-15's routed database: 96,176 of 96,192), so the stage keeps
every wire that it means to keep. A pin-by-pin comparison of the two
databases (every cell's footprint, place, pins and their nets) found no
unchanged cell whose pin changed its net, and no kept wire on a cell that
moved. The wires that the route keeps therefore match the netlist and the
placement. Where the router's first pass goes wrong is not found. Three
routes of the changed nets alone (two in run tile-9, this one) have
diverged in the same way.

Full route on the guides
------------------------

The ECO is now two stages (commit 8bcd51c): ``tile-eco-grt`` writes the
repaired, globally routed database, and ``tile-eco`` takes every signal
wire off and routes the tile again on the guides. ``make tile-eco
NUM_CORES=8``: the repair (12:52 to 13:03) and global route repeated the
figures above exactly (559 cells, 647 nets), and the route's passes::

    pass    markers   minutes
    0        15,028    24.3
    1         2,561    35.7
    2         1,707    23.6
    3            51    16.1
    4             7     0.7
    5             7     0.2
    6             0     4.5

13:03 to 14:57 (114 minutes) on 12 threads beside run top-15's global
route, hold and detailed route stages, peak about 27 GB. Run tile-15's
route from the placement's global routes took 112 minutes to 0 markers in
the same seven passes (20,954 after the first). The final stage, the
views and the GDS followed with ``TILE_FINAL_FROM=eco`` (15:00 to 15:11).
The views' mean register clock arrival is unchanged at 246.3 ps at SS,
188.8 ps at TT (188.7 in run tile-15) and 155.3 ps at FF, and the abstract
is the same as run tile-15's line for line.

``signoff run signoff/ciu_tile.toml -j 6`` on that layout (15:11 to
15:52): every check passes but slack, which reads -5.1 ps at SS inside
(``multiplier[1].unit/select_b[4]`` to ``multiplier[1].unit/partial_sum[16]``,
4 of 12,441 endpoints, 14.1 ps in all). The outputs are met, where run
tile-15 missed 11 of them by up to 8.6 ps. Hold +5.4 ps at FF (run tile-15:
+2.6 ps), clock skew 21.4 ps in sign-off's clocks figure, 0 router and 0 DRC markers, static drop
0.41%, power 34.9 mW in the workload. The ECO's repair had read +7.9 ps on
its own extraction of the old routes: the route moved the inside paths by
about 13 ps.

Threshold swaps
---------------

The routed ECO layout then went through the new threshold-swap stage
(commit 4db0ae7; ``make tile-eco-vt``, 15:54 to 16:04, then ``make
tile-gds tile-views TILE_FINAL_FROM=eco-vt``, to 16:12). On its own
extraction the tile read -5.1 ps setup and +5.4 ps hold, the figures of
sign-off. ``repair_timing -sequence vt_swap`` stopped with a segmentation
fault at its first iteration. The stage's own loop swapped the cell with
the longest arc on each path under the 8 ps margin to its SLVT flavour: 21
swaps in the first round and 5 in the second, after which setup read
+8.1 ps and hold was unchanged at +5.4 ps. The swaps keep every cell's
footprint, pins and wires, so no route followed.

Sign-off
--------

``signoff run signoff/ciu_tile.toml -j 6 --record`` on the swapped layout
(16:12 to about 16:50, beside run top-15's route and CI) passed every check and
read setup +5.7 ps at SS and hold +5.4 ps at FF; slack failed only on the
pending row that the misses had left (``nothing fails under the pending row
ciu_tile:slack``). With the row removed (commit 107e0b2), a second whole
run (17:05 to 17:44, ``--out build/signoff/ciu_tile``, the folder that the
top's sign-off reads) gave::

    SIGNOFF PASS ciu_tile: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, record

Its figures: setup +5.7 ps at SS, hold +5.4 ps at FF, 95,864 placed cells,
53.3% utilization, 0 router and 0 DRC markers, static drop 0.41%, power
34.9 mW in the workload, clock slew 59.0 ps, port skew 7.9 ps.
``tile-16-signoff.txt`` holds its verdict lines, and ``signoff.csv`` its
recorded figures. The tile's picture (``doc/figures/ciu_tile_routed.png``)
is still run tile-15's; the ECO moved 559 cells and routed the tile again.

Stage times
-----------

From the logs and stamps, on 25 December (12 router threads, 8 for the
rest, beside run top-15's stages)::

    ECO repair and global route    11 minutes (12:52 to 13:03)
    ECO detailed route            114 minutes
    threshold swaps                10 minutes
    final, GDS, views               8 minutes
    signoff                        39 to 44 minutes at -j 6
