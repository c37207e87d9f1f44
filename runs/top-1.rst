Top placement, first run
========================

The top was placed on the grid of the fourth arrangement in ``top-pdn.rst``,
with the synthesized netlist of ``top-synthesis.rst`` (``SYNTH_ARGS = -noabc
-nofsm``) and the views of run tile-3. The stage is ``flow/scripts/place.tcl``
with ``LEVEL=top``: port buffers, timing-driven global placement at a density
of 0.68, repair of slew, capacitance and fanout, legalization, then setup
repair bounded at 50 passes without SLVT.

The settings named no scan chains for the top (``top_scan_chains``), which
the stage reads after global placement. The name is now an empty list, so the
top's scan flip-flops are swapped but not stitched (see below).

First attempt
-------------

Timing-driven global placement stopped in its rebuffering pass, ten minutes
in, on a net between two tiles::

    [CRITICAL RSZ-2008] buffering pin tile_c3_r2/scan_en_out: wire step options empty

Nets that join only tile pins cross a single 5 um channel between pins at the
same x, so they need no buffers. The floorplan now marks these 4,880 nets
do-not-touch. For this run the mark was set on the power grid database by a
short script with the same query, which gave the same count, rather than by a
new floorplan and grid.

Second attempt
--------------

Global placement then finished (timing-driven area +13.6%, final placement
area 10,152 um2, +6.1%), and the stage stopped at its constraint check::

    Warning: There are 9717 unconstrained endpoints.
    Error: place.tcl, 35 Constraints: check_setup found unconstrained or unclocked paths

The endpoints are the SI pins of the top's scan flip-flops, which stay open
while ``top_scan_chains`` is empty. ``make top-place`` stops here until the
top's stitching is written, as it should.

Third attempt
-------------

To obtain placement figures, the stage was run from a scratch copy of the
settings that lists eight chains, ``scan_in[k]`` to ``scan_out[k]``, one to
each eighth of the strip. With the present stitching procedure this forks
each ``scan_in`` port into the strip's chain and the tile column's chain, and
moves each ``scan_out`` port from the last tile to the strip's chain, so the
tile chains are left without an output. It is a stand-in for the timing and
area figures only, and is not in the repository's settings.

The stage then completed. The chains held 1,214 or 1,215 flip-flops each,
``check_setup`` was clean, and setup repair stopped with 885 endpoints still
failing::

    [WARNING RSZ-0062] Unable to repair all setup violations.

=========================  ==================
Figure (SS, placement)     Value
=========================  ==================
Setup WNS                  -384.4 ps
Setup TNS                  -83.52 ns
Hold WNS                   +13.6 ps
Cells with taps            90,632
Taps                       34,354
Buffers                    10,795
Scan flip-flops            9,717
Clock gates                531
SLVT                       4.9%
Cell area with taps        8,999.8 um2
Utilization                46.2%
=========================  ==================

Utilization is as the specification defines it: cells (8,999.8 um2) and
SRAMs (11,842.3 um2) over the 45,145 um2 of core outside the array. It was
computed from the stage's figures, by the same formula as the floorplan check.

The worst paths run from the ``hit_out_ready`` input to the status counters
(``status/closed_count[31]`` at -384.4 ps, ``closed_count[30]`` at -371.9 ps,
``hits_count[30]`` at -357.0 ps). The picture is
``doc/figures/ciu_top_placed.png``.

Not run or not checked
----------------------

- The top's scan chains are not stitched. The stitching procedure runs a chain
  from one port to another, but each top chain must run from its
  ``scan_in`` port through the strip's flip-flops into the first tile's scan
  input. Every top scan flip-flop keeps SI open, which the floorplan check
  reports.
- The netlist synthesized with ABC (``SYNTH_ARGS = -nofsm``) has 48,432
  standard cells against 49,071 without ABC (1.3% fewer, still above the size
  check's 45,000). It was floorplanned and its grid built, but its placement
  was stopped by the same RSZ-2008 and not run again within the time of this
  run. Before placement, with no wires and no repair, both netlists give a
  WNS of -333.8 ps on the same path and a TNS of -430.7 ns (without ABC) and
  -429.9 ns (with ABC). That is no evidence on speed, so
  ``flow/top/config.mk`` keeps ``-noabc``.
- The floorplan check on the placed database had not finished when this
  record was written. On the power grid database it passed every check of
  the floorplan and the M7 reservation (``no supply strap or via on a
  reserved M7 track (0)``).
- Hold before the clock tree is shown for completeness only.
