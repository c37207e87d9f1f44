Top run 17: skid register, south pins clear of the straps, kept reset stages
============================================================================

Run top-17 builds the top from synthesis on the signed-off tile's views
(run tile-16, ``build/ciu_tile/views``) with ``make top-route NUM_CORES=4
TOP_TILE_DEP=``. It takes up the causes that run top-16 left
(``top-16.rst``): the hit return's skid register, the south pins clear of
the strip grid's M5 strap pairs, and port chains with fewer cells (commit
e8e561c).

First attempt: one reset register for the whole strip
-----------------------------------------------------

Started at 23:02 on commit e8e561c. Placement ended at setup -91.5 ps
(TNS -494.0 ps), against -10.2 ps in run top-15 (``4_place_setup.rpt``)::

    Startpoint: column2/rst_n_base$_DFF_P_
    Endpoint: column3/manager/limit_event$_SDFF_PN0_
      ... 14 buffers and two gates ...
                             -91.5   slack (VIOLATED)

The synthesized netlist held one flip-flop, ``column2/rst_n_base``, for the
four columns' base reset registers and the strip's ``rst_n_strip``: all
five sample ``rst_n_pin``, and flat synthesis merged them. The one
register then drove every column's reset across the strip. Which copy
survives a merge follows the netlist's order, so run top-15's single copy
may have stood better placed; its placement read -10.2 ps.

The stage was stopped in its clock tree. The column base register is now
a module of its own, ``ciu_reset_stage``, which synthesis keeps
(``SYNTH_KEEP_MODULES``). A small Yosys case showed that ``(* keep *)`` on
the register alone does not stop the merge.

Second attempt
--------------

Started at 23:28. Synthesis keeps ``column0/base_reset`` to
``column3/base_reset`` and ``rst_n_strip`` as five flip-flops. The
floorplan puts the 332 south pins from x 263.6 to 298.5 um, clear of the
M5 strap pairs.
Placement (``4_place.figures``): setup -28.5 ps (TNS -97.4 ps), on the
status counters' read paths into ``registers/s_axi_rdata`` (clk to aclk),
and -12.8 ps inside admission. On the placed database, ``make
check-floorplan-top`` passes (strip cells 8,300 um2 and SRAMs fill 52.4%
of the strip outside the array and the halos, SLVT 6.7%), and ``signoff
run signoff/ciu_top.toml --early build/ciu_top/4_place.odb`` passes its
placement, exceptions, constrained and sdc checks (57,434 timed
endpoints).

The clock tree stage (``5_cts.log``) cloned the 535 clock gates into
1,134 (run top-15: 774) and balanced the strip's leaf nets to 1,013.1 ps
at SS::

    slow tile pins 703.6 ps (spread 6.3 ps), tile registers 949.9 ps,
         strip registers 1009.3 ps, SRAMs 944.3 ps (929.1 to 966.3 ps)
    fast tile pins 492.6 ps (spread 5.5 ps), tile registers 647.9 ps,
         strip registers 675.4 ps, SRAMs 640.8 ps (627.8 to 655.7 ps)

Its figures read setup -440.2 ps and hold -474.1 ps, all between clk and
aclk (``5_cts_setup.rpt``)::

    status/hit_event_q (clk, 1082.7 ps) to registers/s_axi_rdata[29]
    (aclk, 703.8 ps)                                  -440.2 ps at SS

With both corners loaded in one session, the generated clock aclk takes
one corner's latency up to its gate at the other corner too, so these
crossings read hundreds of ps worse than with one corner alone; the flow
already leaves them out of its two-corner repair and repairs them with one
corner alone (``exclude_mixed_corner_crossings`` in ``libraries.tcl``).
The clock tree stage does not apply that exclusion, so its figures hold these crossings; the global route stage and the hold stage do. A chain ahead of the
AXI4-Lite gate, written on the figure's word, was taken out again before
its stage finished, and the clock tree stage was started again from the
unchanged script at 00:11 (the stage had been stopped once in the global
route, at 00:09, to take that chain).

The restarted stage repeated the first one's figures exactly. Its tap
step could not bring the strip to the tile registers::

    Clock: round 0, 1435 leaf nets at 900.5 to 1013.1 ps at SS against 1013.1 ps
    Clock: 1346 balance buffers, strip leaf means 998.5 to 1025.4 ps at slow
    Clock: strip tree 472.1 ps below its tap; tapped at clk_trunk_centre_0 (426.4 ps) for tile registers at 953.4 ps
    Clock: 0 delay buffers take the strip registers to 1006.8 ps, 56.9 ps from the tile registers

Run top-15 balanced to 1003.1 ps with 954 buffers and put the strip
registers 18.5 ps after the tile registers at SS. Here the gates were
cloned into 1,134 (774 in run top-15), and the latest leaf net, which
sets the balance target, stands 10 ps later; the strip's tree from the
trunk's centre is then too deep to meet the tile registers' mean. Which
leaf sets the target, and why the clone count rose, are not yet read.

Global route stage
------------------

From 00:32, on the restarted clock tree stage's database. No overflow
after the router's extra iterations, 20.20% of the resource, 1,203,976 um
of wire (run top-15: 17.52%, 1,060,196 um). Before repair, setup
-116.7 ps and hold -135.4 ps (run top-15: -134.9 and -131.0 ps). Slew
repair: 328 buffers on 223 nets, 20 resized. The setup repair started on
589 endpoints (run top-15: 431) with -19.35 ns of endpoint TNS, worst at
the clock gate clones of column 0's slot entries (admission to
``column0/slots/entry[50].progress_gate``). It stood at -76.1 ps after
170 iterations (01:05) and at -39.5 ps, endpoint TNS -2.1 ns, after 625
(01:12, worst at ``column3/dispatcher/pop_level``). The session ended the
run in that repair; no global route stage database was written.

Column 0's leaf nets are the strip's earliest and column 2's its latest
in a one-corner reading of the clock tree stage's database (placement
estimates), so the setup misses into column 0's gates follow the strip
tree's spread. That, the 1,134 gate clones and the strip's offset from
the tile registers are the first things to read in the next run.
