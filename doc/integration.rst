Integration notes
=================

``ciu_top`` is one curve intersection unit, delivered as a hard block: sixteen
instances of the clip tile ``ciu_tile`` in four columns above a control strip
with twelve SRAMs. These notes tell you what you receive, how to place, clock,
reset, power and test the block, and which figures are still estimates. The
ports, records and registers are in the interface specification.

The tile of this revision is signed off (run tile-17). The top is routed on
it (run top-27) but not signed off. The section on known limits lists what
is still open.

Hand-off views
--------------

``make handoff`` builds both levels to their final stage, collects their views
in ``build/handoff/ciu_top`` and ``build/handoff/ciu_tile`` and then checks
them. Each folder holds these files (shown for ``ciu_top``):

=============================================  ===========================================
File                                           Contents
=============================================  ===========================================
``ciu_top.gds``                                Layout, with the tile's layout merged in
``ciu_top.lef``                                Abstract: outline, pins, obstructions
``ciu_top_slow.lib``                           Timing model at SS (0.63 V, 100 C)
``ciu_top_typical.lib``                        Timing model at TT (0.70 V, 25 C)
``ciu_top_fast.lib``                           Timing model at FF (0.77 V, 0 C)
``ciu_top.v``                                  Final netlist without fill and tap cells
``ciu_top.physical.v``                         Final netlist with fill and tap cells
``ciu_top.SS.spef``, also TT and FF            Extracted parasitics for each corner
``ciu_top.func.sdc``, ``ciu_top.shift.sdc``    Constraints of the functional and the scan
                                               shift mode
=============================================  ===========================================

The SRAMs (``fakeram7_64x256`` and ``fakeram_256x64``) are black boxes in the
GDS. The kit gives them an abstract and a typical timing model but no layout,
so their cells are empty, and you must merge the memories that replace them.

Each Liberty view was written in a session with its corner alone, because with
several corners loaded every view takes the slow corner's clock to output. The
views are written without the input driving cell of the constraints, so that
its delay is not folded into every arc. They model the functional mode, with
``scan_en`` held low.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction. Only the cell delays differ between the corners.

The SDC files are plain SDC that any timer reads alone. They were written by
OpenSTA's ``write_sdc`` after the project's constraints had been read on the
final database with the clocks propagated and the parasitics of every corner
loaded. Every port delay is a number, given with ``-reference_pin`` against the
clock pin of one register of the block: the register whose arrival lies
nearest the mean register arrival at SS, TT and FF together. The budgets below
therefore count from the block's own mean clock arrival at every corner.

At its end, ``make handoff`` runs ``scripts/check_handoff.sh`` on both folders.
The check requires every file above to exist and not be empty, and fails on
any absolute path in a view and on any command in an SDC file other than SDC.
It compares the LEF pins, both netlists and the three Liberty views against
the netlist's ports, checks the pins' layers and edges, the obstructions (at
the top, M7 covered to half the outline with every track of yours open),
the corner of each Liberty view, and the GDS's top cell, extent and black
boxes.
It then times the netlist in ``sta`` in each mode at each corner, with the
kit's cells, the SRAM views and (at the top) the handed-off tile views, the
plain SDC and the SPEF, and requires a report without warnings. ``make
handoff-fault`` runs the check on three damaged copies of the hand-off, one
without a SPEF file, one whose SDC sources a file and one whose top abstract
blocks the whole of M7, and requires each to fail.

Pins
----

The outline of ``ciu_top`` is 544.320 x 875.880 um on the tile of run
tile-17 (run top-22's floorplan), a size that follows the tile's columns and
rows and the 82 um strip; the LEF abstract gives the exact size of each
build. Signal pins are 0.024 um wide and
0.192 um deep, every second track (0.096 um apart), with bits in ascending
order from west to east and from south to north. On the south edge the
sequence skips the slots within one track of the strip grid's M5 strap
pairs (x 7.41 + 5.4 k um in run top-22, placed so that one pair runs
down the channel between columns 1 and 2), so a group can hold gaps. The floorplan places them from
the width and the core margin, so a change of height leaves them in place.

=====  =====  =======================================  ======================
Edge   Layer  Pins                                     Centres along the edge
=====  =====  =======================================  ======================
south  M5     ``job_in_data[255:0]``                   x 263.628 to 290.220
south  M5     ``job_in_ready``, ``job_in_valid``       x 290.316, 290.412
south  M5     ``hit_out_data[71:0]``                   x 290.508 to 298.188
south  M5     ``hit_out_ready``, ``hit_out_valid``     x 298.284, 298.380
south  M5     ``scan_in[2k]``, ``scan_in[2k+1]``,      under column k's east end,
              ``scan_out[2k]``, ``scan_out[2k+1]``     x 129.420 to 129.708
                                                       (k = 0), about
                                                       130.464 k um further
west   M4     ``clk``, ``axi_clk_en``, ``rst_n``,      y 6.252 to 6.540
              ``scan_en``
west   M4     ``s_axi_*``, by name                     y 6.636 to 16.044
top    M9     ``VDD``, ``VSS``                         see Power
=====  =====  =======================================  ======================

The 99 AXI4-Lite pins follow one another in the order of their names
(``s_axi_araddr`` first, ``s_axi_wvalid`` last). The tile, inside the top,
has its 813 signal pins on M5 only. Its chain pins stand in one band from
x 41.244 to 84.252 um, at the same offsets on its north and south edges, and
its ``clk`` pin is on the south edge at x 62.748 um. Its supply pins are the
M6 straps of its grid.

Placement
---------

The block's own standard cell rows start 2.16 um inside its outline, so none
of its cells lies nearer the edge than that, and you can place your own cells
as close to the outline as your rules for a hard block allow. Its abstract
obstructs M1 to M9 over the outline. Inside the block, the 5 um channels
between the tiles are blocked for placement but for clock buffers, and the
rows are cut 2 um around every SRAM.

Clocks
------

Drive ``clk`` at 1.125 GHz (888.888 ps) on the west edge. Every port budget
counts from the mean clock arrival at the block's own registers, and your
registers that drive or receive a port must be clocked at that arrival. The
figures below come from sign-off's clock check on the routed top of run
top-27, with extracted parasitics, counted from the ``clk`` pin.

======  ============================  ================  =============================  ================
Corner  Mean arrival of ``clk`` at    Farthest from     Mean arrival of ``aclk`` at    Farthest from
        its port registers            the mean (limit   its port registers             the mean (limit
                                      44.4 ps)                                         88.9 ps)
======  ============================  ================  =============================  ================
SS      906.8 ps                      22.7 ps           938.3 ps                       2.1 ps
TT      701.4 ps                      15.9 ps           724.9 ps                       1.6 ps
FF      582.0 ps                      12.4 ps           601.0 ps                       1.4 ps
======  ============================  ================  =============================  ================

The farthest ``clk`` port register is ``column1/slots/entry[38].steps_q[3]``
at every corner; the 352 ``clk`` and
56 ``aclk`` port registers all lie within the limit. Your
clock tree must therefore reach your registers on every port of the block
at these latencies after the edge that it delivers to the ``clk`` pin. If your
registers are clocked later than this, the difference is lost from the setup
budget of the inputs and from the hold margin of the outputs. If they are
clocked earlier, it is lost from the hold margin of the inputs and from the
setup budget of the outputs. Run top-27 is not signed off (its setup and
slew miss, and the scan enable's setup in the shift mode), so these
figures may change with the next routed top.

``aclk`` is ``clk`` through the clock gate ``aclk_gate``, whose enable is
``axi_clk_en``. Drive ``axi_clk_en`` from a register on ``clk`` that is high in
every second cycle, in the cycle before each rising edge of your own AXI4-Lite
clock. ``aclk`` then rises at the ``clk`` edges that follow a cycle in which
``axi_clk_en`` was high, in phase with your AXI4-Lite clock, at 562.5 MHz. The
AXI4-Lite port is timed against ``aclk``, and its inputs are sampled, and its
outputs change, only at those edges. Both clocks come from one source, so every
path between them is timed and there is no synchronizer.

Port timing
-----------

The budgets are the time that the outside of the block may use, of the clock
period, counted from the mean arrival above. Each input's minimum delay is 0,
so data from outside must not change before the mean arrival. The inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and the outputs carry 5 fF in the
constraints.

=================================  ==========  ===========================
Ports                              Clock       Time outside the block
=================================  ==========  ===========================
``job_in_*``                       ``clk``     330 ps, both directions
``hit_out_*``                      ``clk``     445 ps, both directions
``s_axi_*``                        ``aclk``    710 ps, both directions
``rst_n``, ``axi_clk_en``,         ``clk``     444.444 ps
``scan_en``, ``scan_in``,
``scan_out``
Every port, scan shift mode        ``clk``     1.5 ns
=================================  ==========  ===========================

In the scan shift mode ``scan_en`` is timed like the other inputs, against
the 5 ns shift clock, from the pin to every SE pin and clock gate test enable
of the strip and, through each tile's ``scan_en_in`` to ``scan_en_out``, up
all four tiles of each column. Your tester must therefore change it no
earlier than the mean arrival of ``clk`` (minimum delay 0) and no later than
1.5 ns after it, both where it rises before shifting and where it falls
before capture. In the functional mode the constraints hold it low.

Resets
------

Both resets are active low and synchronous, and both must come from registers.
``rst_n`` is sampled on ``clk`` and ``s_axi_aresetn`` on ``aclk``.

=================  ==============  ==============================================
Reset              Minimum         Reach
=================  ==============  ==============================================
``rst_n``          8 ``clk``       Registered at the pin, again at each column
                   cycles          base and once in each tile, so it reaches the
                                   tiles in row 3 six cycles after the pin.
``s_axi_aresetn``  2 ``aclk``      Sampled at ``aclk`` edges only, so it must be
                   cycles          held across two of them.
Both together      8 ``clk``
                   cycles
=================  ==============  ==============================================

Either reset may be used alone or with the other, in either order, and the
interface specification says what each one does. ``job_in`` may offer a job in
the first cycle after ``rst_n`` rises, and an AXI4-Lite request may be offered
at the first ``aclk`` edge after ``s_axi_aresetn`` rises. ``CTRL.ENABLE``
resets to 1, so admission takes jobs at once, with the tolerance and the step
limit that hold when each job is accepted. If your jobs need settings other
than the reset values (``HIT_TOL`` 10, ``STEP_LIMIT`` 256), release
``s_axi_aresetn`` and write them before you offer the first job.

Scan
----

Every flip-flop of the block is on one of eight scan chains. Chain k enters
at ``scan_in[k]``, runs through its share of the strip's flip-flops into the
row-0 tile of column k / 2 (rounded down), up the column through tile chain
k mod 2 and down again through tile chain 2 + k mod 2, and leaves the row-0
tile at ``scan_out[k]``. The chains are set by ``top_scan_chains`` in
``flow/top_settings.tcl``.

=======================================  ===========================  ========
Figure                                   Value                        Run
=======================================  ===========================  ========
Flip-flops on the eight chains           114,680                      top-27
Flip-flops a chain                       14,335                       top-27
Strip flip-flops a chain                 1,363                        top-25
Shift clock                              200 MHz (5 ns) on ``clk``
=======================================  ===========================  ========

The scan shift simulation of run top-27 shifted every chain of the final
netlists of the top and of run tile-17's tile and found every bit as
expected. Each scan flip-flop (``SDFH``) has an
inverted output only, so a chain's output is inverted where its flip-flops and
inverters add up to an odd number. Trace the polarity in the netlist.

Hold ``scan_en`` low in functional use. While it is high, every clock gate is
held open, so ``aclk`` follows every edge of ``clk`` and ``axi_clk_en`` has no
effect. ``job_in_ready``, ``hit_out_valid``, ``hit_out_data`` and the
AXI4-Lite outputs then have no meaning, and your logic must ignore them. After
shifting, apply both resets before functional use.

M7 reservation
--------------

You own every third M7 track over the whole outline of ``ciu_top``, from its
south edge to its north edge. M7 runs vertically with a 0.064 um pitch, and the reserved
tracks are those at x = 0.016 + 0.192 k um (2,835 tracks on the 544.320 um
outline of run top-22).
The block's router is kept off them, its M7 power straps stand on free tracks
only, and the tiles use only M1 to M6. The layout check of run top-8 found no
shape of the block on a reserved track. Note that the block's own M7 wires run
on the two free tracks between each pair of yours, so each of your wires has
a neighbour of the block's at one track pitch on either side.

The reserved tracks line up with your grid only if you place the block
unmirrored in x (R0 or MX) with its lower left corner on a multiple of
0.192 um in x. Mirrored in x, its tracks fall half a pitch off yours.

The LEF abstract obstructs M1 to M9 over the whole outline, except on M7,
where it obstructs the tracks between yours and leaves each of your tracks
open with the M7 spacing of 0.032 um on both sides.

Power
-----

The block's supply pins are its M9 straps: 1.6 um wide, one VSS and one VDD
strap 0.4 um apart in every 5 um (VSS at x = 6.36 + 5 k um, VDD at
x = 8.36 + 5 k um, to their left edges, k = 0 to 104), running from
2.151 um above the south edge to 2.151 um below the north edge. The grid
continues on M8 pairs on the same 5 um pitch and down through M7 on free
tracks to the tiles' M6 pins, the strip's rails and the SRAMs.

The block's IR analysis assumes your bumps on M9: VDD and VSS each on a 50 um
pitch, staggered, with VDD centred at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um from the block's lower left corner, each under a
16 um pad. If your bumps lie elsewhere, the figures below do not hold. The
static IR-drop limit of 3% is shared out as 1.0% inside the tile, measured from
its M6 pins, and 2.0% in the top.

=====================  ==================  ===========  ====================
Level                  Static drop         Limit        Run
=====================  ==================  ===========  ====================
Tile                   0.42%               1.0%         tile-17
Top, VDD               0.98%               2.0%         top-27
Top, VSS               1.53%               2.0%         top-27
=====================  ==================  ===========  ====================

The figures, here and in the power table below, are from this revision
(the tile's the larger of its VDD and VSS drops). By sign-off's default
for a hardened block, the top's analysis loads each tile instance with the
tile's own workload power. The top meets its share: its VDD drop is worst
at a strip clock buffer beside column 0's record SRAM
(``clkbuf_6_2__f_clk_strip``, 78.9, 10.5 um) and its VSS drop at column 3's
odd stack SRAM, in the south-east corner.

Power in the workload
---------------------

The sustained workload of the testbench starts 16 clip steps in every 12
cycles. Sign-off's power check on it, at TT, reads:

=============================  ==========  ====================
Level                          Power       Run
=============================  ==========  ====================
``ciu_tile``, one instance     37.49 mW    tile-17
``ciu_top``, whole block       704.5 mW    top-27
=============================  ==========  ====================

The top's figure counts each tile instance with the tile's own run, and the
SRAMs' part rests on their typical-only models.

Estimates
---------

These figures rest on a typical-only SRAM model or on an abstract, and are
therefore estimates:

* Every timing figure through an SRAM. The SRAMs have only a typical view,
  which the constraints time with a 10% derate at every corner, and the top's
  Liberty views inherit it.
* The SRAMs' power and their share of the top's IR drop, which use 3 mW for
  each ``fakeram_256x64`` and 5 mW for each ``fakeram7_64x256``.
* The top's timing at sign-off, which reads each tile through its Liberty
  view. The view gives the row-0 tiles' ``result_out`` paths more delay
  than the tile's own netlist and parasitics do: on run top-24's layout
  the same path read -22.0 ps of hold at FF in sign-off and -29.7 ps in
  timing across the hierarchy (``make flat-timing``). The top's ECO holds
  the strip registers that the tiles' outputs reach to 10 ps more hold
  margin, and on run top-27 flat timing meets hold at FF on every crossing
  (tile to strip +8.6 ps).

Inputs
------

The clip works on integer mantissas and shifts each segment's x, y and r to
the top of the 16-bit range itself, so a segment gives the same hits whatever
power of two its mantissas are scaled by. A crossing lies within 2^T ulp above the hit that reports
it, or, where the rounding of the arithmetic cannot tell D from zero, within
the stretch around it that the specification's Accuracy section describes.
Near such a crossing a job can report more than one hit, as many as that
section gives.

Known limits
------------

The mutants that the verification plan lists as survivors with a reason
change nothing that you can see at the ports, except in cases whose outcome
the interface specification leaves free.

=====================================  =============================================
Survivor                               What it could change for you
=====================================  =============================================
AXI read take                          Only a read whose ``s_axi_arvalid`` is
                                       withdrawn before its transfer, which AXI
                                       forbids
Second stack write (column 2)          The timing and order of jobs, which are free
Dispatcher slot picker (column 1)      The order between jobs of column 1, which
                                       is free
Record SRAM chip enable (column 1)     Power only, as far as the tests show
Two prefix-add carry terms and the     Nothing in functional use: the carry terms
held ``found`` bit in the hull         reach only sum bits that nothing reads, and
(three tiles)                          ``found`` is read an odd number of toggles
                                       after its load
=====================================  =============================================

The tile of this revision is routed and signed off (run tile-17:
setup +8.2 ps at SS, hold +4.9 ps at FF, 129.492 x 190.620 um, 24,684 um2,
inside the die-area goal of 23,650 to 24,900 um2). The top of this
revision is routed and its sign-off is open on the items below (run
top-27).

===========================  ===================================================
Item                         State
===========================  ===================================================
Top slack                    Setup -66.3 ps at SS (46 endpoints), from
                             ``hit_return``'s holding registers to
                             ``hit_out_data`` through NAND2x1 drivers whose
                             single loads the last ECO round buffered at
                             the load; hold met in both modes at every
                             corner (run top-27)
Scan enable                  Setup in the shift mode -7.711 ns at SS,
                             -5.799 ns at TT and -4.641 ns at FF at the row-3
                             tiles' ``scan_en_in``: the enable reaches each
                             row through the tiles below it (1.64 to 1.68 ns
                             a tile at SS, run top-24) behind a line of
                             buffers at the top (design review F7, run
                             top-27). Until it is mended, the enable does not
                             settle within one shift cycle of the port budget
Top slew                     30 pins over 0.32 ns at SS, 12 at TT and 12
                             at FF, the worst 0.533 ns at SS at the input of
                             a load buffer of the last ECO round, 0.356 ns
                             at FF (run top-27)
Flat timing                  A skew of 129.7 ps at SS over all registers,
                             from the tile registers to the AXI4-Lite
                             registers behind the ``aclk`` gate (run top-27)
===========================  ===================================================
