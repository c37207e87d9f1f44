Tile CI flow: SLVT share at synthesis
=====================================

``make ci-flow`` runs the tile from synthesis through global placement,
stitching and legalization, without timing repair, and then the floorplan
check on that database. It stops on an unconstrained endpoint
(``check_setup``), a constraint that matches nothing (an STA "not found"
warning in the placement log), an illegal cell or macro (``check_placement``)
and an open supply (``check_power_grid`` and a pin-by-pin search).

First run
---------

On the netlist of run 2, synthesized with LVT, RVT and SLVT, everything held
but the Vt mix::

    Constraints: check_setup is clean
      FAIL  SLVT is 30.7% of 90630 cells (at most 28%)
    Floorplan check: 1 failed

Synthesis maps timing-critical logic to SLVT, and with the RTL missing the
clock by 350 ps it did so for almost a third of the cells. The placed tile of
run 2 read 23.8% only because repair had added 19,000 LVT and RVT cells.

Fix
---

The tile is synthesized with ``ASAP7_USE_VT = LVT RVT``. Repair runs with
SLVT on the dont-use list as well, so that SLVT can be spent later on the
paths that need it once the RTL meets the clock.

Second run
----------

On the next tile netlist, synthesized with LVT and RVT, the whole CI flow took
about 8 minutes on 4 threads, with another 4-thread run beside it (synthesis
4, floorplan 1, power grid 1.5, placement 1.5)::

    Floorplan: scan netlist 80811 cells, 10438.8 um2
    Floorplan: die 124.038 x 180.090 um, core 121.878 x 177.930 um
    Constraints: check_setup is clean
      ok    SLVT is 0.0% of 83451 cells (at most 28%)
      ok    placed utilization 48.5% lies between 44% and the routed target 54%
    Floorplan check: all passed

========================  =============  =============
Figure                    First run      Second run
========================  =============  =============
Synthesis Vt              L, R, SL       L, R
Scan netlist area         11,147.6 um2   10,438.8 um2
Cells with taps           90,630         83,451
SLVT                      30.7%          0.0%
Floorplan check           1 failed       all passed
========================  =============  =============

The two runs are on different tile netlists (the RTL changed between them),
so the area figures do not compare the Vt settings alone.
