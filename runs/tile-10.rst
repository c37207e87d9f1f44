Tile run 10: scan outputs buffered, routed on a new machine
===========================================================

This run rebuilds the tile from synthesis on a new machine, with one
change to the tile since run tile-9: the scan stitcher puts a buffer
between each chain's last flip-flop and its ``scan_out`` port (sign-off's
electrical check in run tile-9). It ran as ``make tile-gds tile-views
NUM_CORES=8`` from a checkout in which the ``tile-ports`` rule, dropped
since commit dd790f3, had been restored: without it make took
``tile-ports`` as an empty target and started the route on a database that
did not exist. The synthesized netlist was the same file, byte for byte,
when synthesis ran a second time.

Stage figures
-------------

At SS with 5% OCV, both corners loaded after the tree, placement estimates
to the tree and global-route parasitics after it::

    stage        setup WNS   setup TNS   hold WNS   cells    area (um2)
    place        -14.5 ps    -1.24 ns    -10.5 ps   95,231   11,513.5 [1]
    clock tree    -4.3 ps    -0.02 ns     +3.2 ps   96,781   11,878.6
    global route -27.5 ps    -1.44 ns     +6.0 ps   97,352   11,945.7

[1] Hold before the tree, for completeness only; area with taps at
placement, without them after.

The tree: 819 clock buffers, 60 clock gates, latency 298.3 ps at SS and
176.6 ps at FF and skew 62.6 ps and 34.5 ps on placement estimates; 309.7 ps,
184.5 ps, 68.8 ps and 41.9 ps on the global routes. The global route
stage took 77 minutes, most of it in setup repair from -66.4 ps over 772
endpoints.

Detailed route
--------------

The route ran in one call on twelve threads (``tile_route_threads``), beside
the top's route on ten, and ended at 0 markers after five passes in 60
minutes, at a peak of 28.0 GB::

    pass    markers   minutes
    0        23,430    12.1
    1         3,739    23.2
    2         2,927    15.9
    3           119     7.6
    4             0     1.1

The ECO stage did not run: the final stage took the route's database
(``TILE_FINAL_FROM=route``), since in run tile-9 the ECO's full reroute
ended 32 ps worse in setup than the route before it, and it would have
taken another 90 minutes. The route stage's end was seen by a watch
script that stopped the make of the old chain as it entered the ECO, and
started ``make tile-gds tile-views NUM_CORES=8 TILE_FINAL_FROM=route``, in
which every stage before the final one found its inputs unchanged.

Views
-----

The routed tile's mean register clock arrival is 250.0 ps at SS, 191.1 ps
at TT and 156.9 ps at FF, against 263.8 ps and 163.9 ps in the early views
(written from the clock tree database on placement estimates) on which the
top of run top-8 was built. The routed abstract differs from the early one
only in its obstructions: each layer's is 1.08 to 125.01 um wide, where the
early abstract's covers the whole outline (0 to 126.09 um), so the early one
is the more restrictive of the two.

Sign-off run
------------

``signoff run signoff/ciu_tile.toml -j 8 --record`` (excerpt in
``tile-10-signoff.txt``) ended in SIGNOFF OPEN: 25 checks pass, and the two
open misses stand in ``signoff/pending``:

- slack: setup -19.5 ps at SS inside the tile, on
  ``operands/single_a_select[5]`` to ``multiplier[3].unit/partial_sum[23]``
  (108 of 12,022 endpoints, TNS -0.512 ns), and -29.0 ps at the outputs, on
  ``work_q[86]`` to ``work_out[86]`` (13 of 405 endpoints, TNS -0.106 ns).
  Hold passes, by 1.0 ps at FF. In run tile-9 setup was -50.5 ps inside.
- electrical: 14 scan-enable pins are over the 0.32 ns slew limit at FF in
  both modes, the worst ``record/second_width[14]`` SE at 0.331 ns. The four
  scan outputs now have their port buffers, and the check no longer names
  them.

Routing (0 markers), DRC, LVS, equivalence, gate-level simulation,
structure, crossings, IR drop, power and the constraint checks pass.
Figures: cell area 11,946 um2, wire length 509,180 um, power 32.79 mW.

Next: the scan enable's tree at FF, the output paths (``work_out``), and the
multiplier operand select paths, which have set the tile's worst setup
since run 4a.
