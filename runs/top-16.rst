Top run 16: hold chains of hold buffers, and a mend of the branches
===================================================================

Run top-16 takes run top-15's global route stage database (its stamps
unchanged: floorplan to global route on run tile-15's routed views, in
``build/ciu_tile/views_t15``) through the changed hold stage and the
detailed route, with ``make top-route NUM_CORES=4 TOP_TILE_DEP=
TILE_VIEWS_DIR=build/ciu_tile/views_t15``, on commit 5534caa's flow.

Cause taken from run top-15
---------------------------

Run top-15's detailed route stood at 6,515 markers after five passes, 6,480
of them in the 20 um square at x 280 to 300 um, y 0 to 20 um, behind the
south pin band (``top-15.rst``). The hold stage had put 1,116 of its 2,454
port hold buffers (BUFx2, about 13 ps each at FF) in that square, because
each chain was set at its loads' centroid and the loads of the job and AXI
inputs are the registers by the pin band.

Changes (commit 5534caa)
------------------------

- ``port_hold.tcl``: the first round takes HB4xp67_ASAP7_75t_R, the kit's
  hold buffer, as many as the port's larger need (SS or FF) takes with at
  most a quarter of a cell to spare; later rounds make up the rest with
  BUFx2. Into 1.5 fF, from the Liberty tables (``sta`` on a small netlist):

  ===============  ==========  ==========
  Cell             FF (ps)     SS (ps)
  ===============  ==========  ==========
  BUFx2, LVT       13.0        25.2
  BUFx2, RVT       15.5        32.6
  HB1xp67, RVT     18.8        39.8
  HB4xp67, RVT     50.1        111.9
  ===============  ==========  ==========

  Each chain's cells are set along the line from the net's driver to its
  loads, and the hold buffers are legalised with one site of padding at
  each side.
- ``hold_mend.tcl``, after the repair in the hold stage's second session:
  for each endpoint still under the 6 ps margin, it walks the worst hold
  path back from the endpoint and puts one BUFx2 ahead of the first input
  pin whose worst setup slack (every path through the pin, both corners)
  is at least 34 ps. ``insert_buffer`` stopped with signal 8 in the
  legaliser (``pointOffMacro``) on a trial of this database, so the buffer
  is made in odb, as the port chains are.

Hold stage
----------

25 December, 20:19 to 20:39 (an attempt at 20:09 was stopped to take the
mend's odb form)::

    port chains   632 s   457 HB4xp67 and 389 BUFx2 on 257 ports (846;
                          run top-15: 2,454 BUFx2); worst port -133.7 ps
                          before, -46.9 ps after (hit_out_ready, which
                          has 2.7 ps of setup slack and takes no cell)
    repair        171 s   604 endpoints, 69 hold buffers; stood at
                          -19.2 ps (hit_return/hit_out_valid D) from its
                          tenth iteration, TNS -76.5 ps from its 210th
    mend          150 s   37 buffers in two rounds; hold -19.0 to -6.6 ps

In the 20 um square behind the south pin band, the hold database holds 204
HB4xp67 and 141 BUFx2 of the chains (345; run top-15: 1,116), 327
flip-flops, 77 taps and 679 other cells.

Stage figures (``6_hold.figures``, global routes, both corners loaded):
setup +1.0 ps, hold -6.6 ps (TNS -0.01 ns), 56,357 cells without taps.

The mend's last round (``6_hold.log``)::

    Hold mend: no pin with setup room on the path to hit_return/last_q[1]$_SDFFE_PN1P_/D -6.6 ps
    Hold mend: no pin with setup room on the path to hit_return/held_q[1]$_SDFF_PN0_/D -2.7 ps
    Hold mend: no pin with setup room on the path to hit_return/hit_out_valid$_SDFF_PN0_/D 1.2 ps

The path left (``6_hold_hold.rpt``, FF)::

    584.2  input external delay (hit_out_ready)
    601.4  input2/Y        BUFx2_ASAP7_75t_L
    613.1  _45878_/Y       INVx1_ASAP7_75t_R
    635.3  _45880_/Y       AOI21x1_ASAP7_75t_R
    647.2  _79171_/Y       NOR2x1_ASAP7_75t_R
    659.7  hold3364/Y      BUFx2_ASAP7_75t_R
    670.5  _79172_/Y       OR3x1_ASAP7_75t_R -> last_q[1] D
    677.2  required (clock 674.0 late, uncertainty 8.0, hold -4.9)

The same pins carry that register's setup paths from ``hit_out_ready``
(22.4 ps of setup slack at SS at its D pin, 4.3 ps at held_q[2] through
``_45880_``), so a BUFx2 (about 26 ps late at SS) fits on none of them.

Detailed route
--------------

``make top-route`` on the hold stage's database, from 20:39, on ten
threads (``top_route_threads``), beside CI and trial runs; peak 11.6 GB.
Markers after each pass, and where they lay (the router's report after
each pass, ``6_route_drc.rpt-N.rpt``, counted in 20 um squares)::

    pass  markers  minutes  in x 280-300, y 0-20 um   of them below the
                                                      core edge (y < 2.16)
    0      25,764   28.8
    1       5,913   32.7     1,300                     306
    2       4,890   16.9     1,205                     315
    3         879   13.2       768                     299
    4         764    6.2       741                     283
    5         722    5.0       722                     283
    6         722    4.7       722                     283
    7         692    5.3       692                     294
    8         692    5.2       692                     294

Run top-15 stood at 24,339, 11,636, 10,850, 6,850, 6,515 and 6,321 after
its first six passes. Every marker left after the fifth pass lies in the
one square behind the south pin band; most are shorts (290 after the
sixth pass) and end-of-line keep-outs (281) between the port nets
(``job_in_data``, ``hit_out_data``) on M2 to M4, at x 288 to 294 um. The
router fell by under 5% in four passes, at five minutes a pass, so the
route was stopped in its tenth pass without a database, as not
converging within the router's 64 passes.

What stands there (hold stage database): in the 10 um square at x 286 to
296 um, y 0 to 12 um, 203 of the 846 port chain cells, 74 input buffers,
66 of the hit return's held record registers, 35 ``hit_out_data``
registers and 30 ``admission/job_record`` registers. The rows from the
core edge to 12 um above it are full behind the band: cell area 16.8 to
20.0 um2 in each 2 um wide column of 19.7 um2, with 300 to 362 pins.
The band's 332 pins stand at every second M5 track from x 264.9 to
296.7 um, in the 37.7 um between column 1's and column 2's SRAM rows, and
the strip grid's M5 strap pairs at x 264.0, 269.4, 274.8, 280.2, 285.6,
291.0 and 296.4 um start at the core's edge 2.16 um above the pins, so
the pins under them leave sideways on M4 and M2 below the core edge.
