Tile run 8: detailed route, first sign-off run and ECO
======================================================

This run takes the global-routed tile of run 6 (setup -15.6 ps, hold
+6.0 ps, no overflow) to GDS and through two whole ``signoff`` runs. The
stages were started by hand in ``build/ciu_tile`` with the Makefile's
environment, the router on twelve threads.

Changes before the route
------------------------

Run 7's route spent its last twelve passes on rect-only markers on M2 to M6.
Every routing layer of the kit allows only rectangles (``LEF58_RECTONLY``),
and the trunk's rule doubled the width, so a trunk wire that ends on a via of
default enclosure is an L or T shape. The rule now keeps double spacing at
the layers' own width. The route stage narrows an older database's rule, and
the clock stage writes the new one.

``buffer_ports`` leaves out inputs under case analysis, so ``scan_en_in``
drove 6,043 scan flip-flops straight from its port. The port buffer stage put
a buffer beside the port, and ``repair_design`` built its tree (102 buffers,
at most 3.3 um of legalization moves). ``signoff``'s electrical check wants
a buffer on every digital port.

Detailed route
--------------

The route ran in a first call that stops after five passes and writes its
database::

    pass    markers   minutes
    0        23,278     20.2
    1         3,710     26.0
    2         2,532     15.4
    3            87      8.1
    4             9      1.4

There was no rect-only marker in any pass, and pass 0 took 20 minutes
against run 7's 37 (on eight threads). Memory peaked at 27.6 GB. The nine
markers left were five recheck markers on M2 and M3 and three end-of-line
keep-out markers on M2.

A second call on that database redid pin access, found 1,054 spacing
markers at the pins on M1 and M2 in its first pass, and stopped on a pin
without an access point (``DRT-1231`` on ``record/fourth_z[18]``). The flow
therefore routes in one call. A one-call route was started and stopped
again, to leave memory for the top's route. The first call's database,
filled, is the routed tile of this run.

First sign-off run
------------------

Final, GDS and views followed. The views' mean register clock arrival is
251.4 ps at SS, 191.7 ps at TT and 157.1 ps at FF, against 297.6 ps and
171.2 ps at global route, on which the top's tree of runs 4 to 6 was built.

``signoff run`` ended in SIGNOFF FAIL (``build/so_tile``). Eighteen checks
failed only because their pending row no longer had a miss to stand for,
and these rows were removed. The misses were:

==============  ==============================================================
Check           Miss
==============  ==============================================================
slack           setup -18.5 ps at SS (``work_q[44]`` to ``work_out[44]``, 20 of
                405 outputs), -9.7 ps inside (34 endpoints), hold -0.8 ps at FF
                on one shift path
electrical      424 pins over the slew limit, 2.53 ns against 0.32 ns, all on
                one tie-low cell that drove 424 buffers
routing         3 end-of-line keep-out markers on M2 in ``multiplier[0]``
structure       ``result_in[87]`` unread
gatesim         the final netlist failed the reset and random runs from every
                start
==============  ==============================================================

``result_in[87]`` is the credit vector's top bit from the north, which the
tile shifts out of the column by design, so it is listed under
``[[allow]]`` with that reason. The gate-level failures came from the tile
bench: it pulses ``scan_en_in`` inside a reset, and in the final netlist
every flip-flop then shifts its chain, so the outputs carried chain data at
exactly the edges that the bench judged (edges 123 to 126 and 227 in the
reset run, 3616 to 3619 in the random run). With the scan enables held at 0
in a copy of the netlist, both runs passed from every start. The bench now
judges only ``scan_en_out`` at an edge with ``scan_en_in`` high and at the
edge after it, and the verification plan says so.

ECO
---

The ECO stage (``eco.tcl``) reads the routed database, extracts it with the
platform's rules and reads the SPEF back for each corner. The extraction
alone annotated one corner only and read +59.8 ps setup and -20.0 ps hold,
so that attempt was stopped before its route. Read back for both corners,
the figures were -18.9 ps and -0.8 ps, within 0.4 ps of ``signoff``'s.
``repair_tie_fanout`` then gave each of the tie cell's loads its own tie
cell (476 cells), setup repair took the worst endpoint to +0.06 ps, and
hold repair at the 6-ps margin added 196 buffers and then the shift paths'
(1,494 cells changed, 2,182 nets to route again).

The incremental global route that follows then began to take the trunk's
rule off its nets for congestion (``GRT-0273``), as the top's full global
route had in run top-5, and had not ended after 40 minutes, so the ECO was
stopped. A second attempt lifted the rule for the incremental global route
and allowed congestion there. That route ended at once, with congestion
left (``GRT-0115``), but the detailed route that followed redid pin access
and stood at 992,169 markers a third of the way through its first pass,
most of them at one new net (``net30712``) on M2, with 32.5 GB in use, and
was stopped. The tile of record is therefore the first sign-off run's. Why
the ECO's detailed route breaks the routed wiring (as the second route call
did), and the net at its centre, are the next work.

================================  ===============  ==================
Figure                            Global route     Routed, sign-off
                                  (run 6)          run 1
================================  ===============  ==================
Setup WNS, SS                     -15.6 ps         -18.5 ps
Hold WNS, FF                      +6.0 ps          -0.8 ps
Router markers                    not run          9 (3 in sign-off)
DRC markers outside stock rules   not run          0 in 50 windows
Cell area                         11,884.9 um2     11,926.4 um2
Utilization                       53.3%            53.5%
Register arrival spread, SS       97.6 ps          not measured
Clock skew, sign-off              not run          84.5 ps
IR drop, static                   not run          0.47%
Power, workload                   not run          32.8 mW
================================  ===============  ==================
