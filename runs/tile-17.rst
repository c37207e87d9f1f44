Tile run 17: the tile with the clip arithmetic's error bound, placed
====================================================================

The first flow run of the tile RTL that follows the clip arithmetic with an
error bound (commit 6526301), in a build folder begun empty this session:
``make tile-place NUM_CORES=8``, 18:07 to 18:47, then ``make tile-cts``.
The flow, settings and constraints are those of this revision, with the
scan enable free in the shift mode.

Synthesis and floorplan
-----------------------

::

   Floorplan: scan netlist 91598 cells, 11554.7 um2
   Floorplan: die 129.492 x 190.620 um, core 127.332 x 188.460 um
   Floorplan: scan netlist fills 48.2% of the core

The error bound's logic (normalizing shifter, K, M and M K, the hull's
classes and level margins, the divider's margins and clamps, the flat test)
adds 5,401 cells to the 86,197 of the RTL before it. The floorplan sizes the
core for 54% routed utilization, so the die grows to 24,684 um2, over the
die-area goal's 22,150 to 23,300 um2 (run tile-12: 125.442 x 184.140 um,
23,099 um2). Holding the goal at this cell count needs about 57% routed
utilization. The run goes on with the committed floorplan, so its timing can
be read, and the choice between the goal and the utilization is open.

Placement
---------

::

   Place: setup_wns_ps -11.6
   Place: setup_tns_ps -877.7
   Place: hold_wns_ps -10.6
   Place: cell_area_um2 12509.3
   Place: cells 103217
   Place: slvt_pct 6.1

The repair started from -213.2 ps over 976 endpoints (worst
``hull/reach[5]``). After it, the worst paths are the multipliers' operand
paths, as before the error bound:

::

   Startpoint: subdivision/coordinate[1].local_0_q[18]$_DFF_P_
   Endpoint: multiplier[4].unit/partial_sum[22]$_DFF_P_
                                -11.6   slack (VIOLATED)
   Startpoint: record/first_lower[2]$_DFF_P_
   Endpoint: multiplier[3].unit/partial_carry[31]$_DFF_P_
                                -11.5   slack (VIOLATED)

=====================  ===============  ================
Figure                 Run tile-12      Run tile-17
=====================  ===============  ================
Setup WNS, placed      -0.4 ps          -11.6 ps
Setup TNS, placed      -0.0004 ns       -0.878 ns
Cells placed           94,716           103,217
Cell area with taps    11,515.9 um2     12,509.3 um2
Die                    23,099 um2       24,684 um2
=====================  ===============  ================

The same figures came from a placement trial of the same RTL and flow
outside the build folder at 6 threads. Hold before the clock tree is shown
for completeness only.

Clock tree (partial)
--------------------

``make tile-cts NUM_CORES=8`` from 18:48. When this record was written at
19:13 the stage was in its hold repair, so it has no database or final
figures yet. Its log reads:

::

   Clock: 71 clock gates cloned into 348, at most 20 registers each
   Clock: 6486 registers on 632 leaf nets
   Clock: register arrivals 301.1 to 319.7 ps at slow (18.6 ps)
   Clock: register arrivals 176.1 to 190.1 ps at fast (14.0 ps)
   worst slack max -53.1
   worst slack min -60.7

The setup repair ended at -8.4 ps (TNS -2.11 ns over 66 endpoints, the worst
in ``multiplier[2]``), against -9.2 ps in run tile-14. The hold repair started
from 924 endpoints. The register spread stays well inside the 50 ps of the
specification at both corners.

Not run
-------

The end of the clock tree stage, global route, route, ECO, views and
sign-off have not run on this RTL.
