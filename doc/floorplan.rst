Floorplan and clocking
======================

The unit is built in two levels. The clip tile ``ciu_tile`` is hardened
once and placed sixteen times, in four columns of four, over the control strip
of ``ciu_top``. Every size below follows from the area of the scan netlist,
that is the synthesized netlist after each DFFHQN flip-flop has been replaced
by the SDFH scan flip-flop of the same drive. The flow computes the sizes
itself (``flow/scripts/tile_floorplan.tcl`` and
``flow/scripts/top_floorplan.tcl``), from the settings in
``flow/settings.tcl``, and ``scripts/check_floorplan.tcl`` holds the placed
design to them.

The outline figures of the tile and the top come from runs tile-17 and
top-22. Other figures name the run that they come from.

Tile outline
------------

You size the tile core from the scan netlist so that the routed tile reaches
the specification's 54% utilization. Area grows between the scan netlist and
the routed tile by port buffers, taps, repair, the clock tree and hold buffers.
The flow allows 12% for this growth (``tile_growth_to_route``), so the scan
netlist fills 48% of the core:

.. math::

   A_{core} = \frac{1.12 \, A_{scan}}{0.54}

The shape of the tile follows from the top's rule that the whole outline is
1.6 times as tall as it is wide. With four rows of tiles of die width w and
height h over a strip of height S, and a channel c on every side of a tile,
the top is W = 4 (w + c) + c wide and H = S + 4 (h + c) + c tall. H = 1.6 W
gives

.. math::

   h = 1.6 \, w + \frac{3c - S}{4}

which, with w h equal to the die area, fixes w. The die adds a margin of
1.08 um (four rows) on every side of the core, and the core is rounded up to
whole sites (0.054 um) and rows (0.27 um).

========================  ==================  =========================
Quantity                  Value               Source
========================  ==================  =========================
Scan netlist cells        91,598              scan netlist, run tile-17
Scan netlist area         11,554.7 um2        scan netlist, run tile-17
Core                      127.332 x 188.460   A_core and the shape rule
Die                       129.492 x 190.620   core and margins
                          (24,684 um2)
Scan netlist fill         48.2%               of the core
========================  ==================  =========================

The strip height S = 82 um and the channel c = 5 um are settings shared with
the top (see below). The tile's die, with the error bound of the clip
arithmetic (91,598 cells), lies inside the specification's die-area goal
(Size). The top built on this tile (run top-22) measures 544.320 x 875.880
um, 1.609 times as tall as wide.

Tile pins
---------

Every pin of the tile is on M5 on the north or south edge. A chain pin and its
twin on the other edge sit at exactly the same x offset, so that the chain net
between two tiles of a column runs straight across the channel. Pins use every
second M5 track (0.096 um) in one band at the centre of the edge. Slots closer
than 0.26 um to the centre of an M5 power strap pair are skipped, so that no
pin touches a strap.

==============================  ==============================  =======
South pin                       North twin                      Pairs
==============================  ==============================  =======
``scan_en_in``                  ``scan_en_out``                 1
``rst_n_in``                    ``rst_n_out``                   1
``scan_in[1:0]``                ``scan_out[1:0]``               2
``scan_out[3:2]``               ``scan_in[3:2]``                2
``work_in[311:0]``              ``work_out[311:0]``             312
``result_out[87:0]``            ``result_in[87:0]``             88
==============================  ==============================  =======

The 406 pairs and the clock take 43.0 um of the edge, from x = 40.380 to
83.388 um. The clock pin ``clk`` takes the middle slot of the band on the south
edge (x = 61.884 um), and its twin slot on the north edge stays empty. All
sixteen tile clock pins therefore sit at one offset, which the top's clock
tree reaches from the channel below each row.

Tile power grid
---------------

The tile grid ends on M6, where its power pins are.

=====  ===========  ========  ========  ===============================
Layer  Direction    Width     Pitch     Use
=====  ===========  ========  ========  ===============================
M1     horizontal   0.018     0.54      rails, following the rows
M2     horizontal   0.018     0.54      rails, following the rows
M5     vertical     0.12      5.4       straps, VSS and VDD 0.192 apart
M6     horizontal   0.288     5.4       straps and pins for the top
=====  ===========  ========  ========  ===============================

The first strap pair of each layer is 2.7 um from the core edge. Well taps
stand every 25 um along each row, within the 30 um that the kit requires.
Signals route on M2 to M6.

Scan chains
-----------

Each tile holds four chains. After global placement the scan flip-flops are
sorted by x into four strips of equal count, and each strip is stitched in
bands of four rows, turning at the end of each band. From west to east the
strips hold chain 0 (north), chain 2 (south), chain 1 (north) and chain 3
(south), so that a chain starts at the edge where its scan input is. SE of
every scan flip-flop is on ``scan_en_in``. ASAP7's SDFH has only an inverted
output, so every chain inverts at each flip-flop. Clock gates are ICG cells
behind ``ciu_clock_gate``. The clock tree stage clones them, as described
below.

Tile clock tree and routing
---------------------------

The tile's tree starts at the ``clk`` pin on the south edge. Before the tree
is built, each of the 60 synthesized clock gates is cloned once for every
cluster of up to 20 of its flip-flops (ICGx4, placed at the cluster's
centre, with the gate's enable, test enable and clock), and the enables are
buffered. The tree is then built on ``clk`` alone, with the gate clones and
the ungated flip-flops as its sinks, so that gated and ungated flip-flops
share the tree down to their leaf buffer and the 5% derate falls only on
the last stages. Each gate clone drives its cluster directly.

A gated cluster arrives later than an ungated one by the gate's delay. The
stage measures each leaf net's mean arrival and puts a chain of BUFx4 delay
buffers between each early leaf net and its flip-flops, up to the latest
leaf's mean, in up to four rounds. Each cluster is then trimmed with the
size of the cell that drives it (BUFx2 to BUFx6f for a delay buffer, ICGx2
to ICGx5 for a gate clone), nearest the median cluster, without raising the
worst driver slew. With two trees, one to the gates and one to the ungated
flip-flops, the trees shared only the clock pin, and the derate cost about
33 ps on each path between them.

Before the gates are cloned, the stage repairs setup once more on ideal
clocks with a margin of 40 ps. The margin covers the leaf spread and the
derate on the tree below its first levels, where most launch and capture
paths part.

Buffers are LVT BUFx4, BUFx8 and BUFx12, with BUFx12 at the root. Clock nets
whose loads are all buffers or clock gates (the trunk) carry a rule of
double spacing, and the leaf nets keep the default rule. Clock wires are
estimated on M5 before routing. The global route assigns each route's layers
by their resistance (at both levels): with the router's default assignment,
which fills the lowest layers that have room, a clock net that reaches
registers takes the signal layers and ran largely on M2 and M3, and the
tile's global route stage ended 16 ps worse in setup (run tile-14) and the
top strip's register arrivals spread over 300 ps instead of 52 ps (run
top-12's database).

Setup and hold are repaired with the SS and FF libraries loaded together,
after the tree and again on the global routes (at the top, with the paths
between ``clk`` and ``aclk`` left to the one-corner stage below). Hold is
repaired to a margin of 6 ps (``tile_hold_margin``), because hold inside a
tile reads 4 to 6 ps worse when the top is timed flat. A second hold repair
runs with the case analysis on ``scan_en_in`` removed, as the shift mode times
the enable, so that the enable's fan-out and its path to ``scan_en_out`` are
repaired too. The chains' SI pins are timed in both passes. With the enable
free, the flow times its setup over three cycles of ``clk``
(``release_scan_enable`` in ``flow/scripts/libraries.tcl``), which is less
than the shift mode's 3.5 ns and 2 ns across the tile. The functional budget
would allow it 40% of a cycle, which no mode asks of it, and would keep the
repair off its paths.

At the top, hold is repaired in a stage of its own after the global route
stage (``top-hold``). The port budgets launch each input at the clock of
the strip register nearest the mean, with the early derate on that clock
path and the late derate on the capturing register's, and no common path
between them. An input that runs straight into a register then misses hold
by about 100 ps. The stage first puts a chain ahead of each such port's
loads, sized from the port's own hold slack at SS and FF and bounded by its
setup slack at SS (``port_hold.tcl``): the kit's hold buffer HB4xp67 (50 ps
at FF) for the bulk, then BUFx2 (13 ps) for the rest, with the cells set
along the way from the pin to the loads. Chains of BUFx2 alone, set at the
loads' centroid, took 2,454 cells and stacked 1,116 of them behind the south
pin band, where run top-15's detailed route kept 6,480 markers; the mixed
chains take 846 cells, 345 of them in that square (run top-16). A second
session repairs every other endpoint, with ``scan_en`` free and its setup
timed over three cycles, as in the tile. The enable drives a port buffer
and a repair tree to every strip SE pin and clock gate and to the four row-0
tiles, so a hold miss on it is shared by the whole fan-out. The repair then
puts most of its delay on the first driver of the path, the port, ahead of
the port buffer, where a few buffers delay every load at once. ``hold_mend.tcl``
then puts a buffer ahead of the first pin on each remaining hold path,
walking back from the endpoint, that has setup room for it. The mend runs
with the enable held at 0, because on the enable's fan-out its first such
pin is the SE pin of each flip-flop. ``hit_out_ready`` has 2.7 ps
of setup slack at the port, so its hold delay goes on its branches: the
mend took its endpoints from -19.2 to -6.6 ps at FF on the global routes,
and ``hit_return/last_q[1]`` and ``held_q[1]`` are left with no pin that
has room (run top-16).

With both corners loaded in one session, the timer gives the generated clock
``aclk`` the latency up to its gate from whichever corner is the more
pessimistic for each check, at both corners. Setup between ``clk`` and
``aclk`` read -326.7 ps at global route where SS alone read -59.0 ps on
placement estimates, and hold about 300 ps worse at FF. The top's two-corner
stages therefore leave every path between the two clocks out, and the stage
``top-cross`` repairs them on the global routes with one corner loaded at a
time (``flow/scripts/top_corner.tcl``), as sign-off times them. It first
repairs hold at FF, where a path keeps 400 ps of setup slack
(``top_fast_hold_setup_margin``), because a path that just meets setup at SS
has about that much free at FF. It then repairs setup at SS without removing
buffers, so that the FF hold buffers stay, and hold at SS with the mend, and
finally times FF again on the result. Without this stage the last routed top
(run top-18) had its worst hold in both modes on such a path,
``column0/dispatcher/work_data_q[46]`` to the SI pin of
``registers/clear_limit``, at -75.1 ps at SS and -57.1 ps at FF, where the
hold stage had reported +5.6 ps.

Every top stage from the tree on times its database again with each corner
alone and appends those figures to its log. They stand in
``<stage>_slow.figures`` and ``<stage>_fast.figures`` beside the two-corner
``<stage>.figures``: the worst setup and hold over every path and over the
paths between ``clk`` and ``aclk``, and the worst hold from the scan enable
with the enable free. The routed top then goes through one ECO stage,
``top-eco-grt``, which repairs slew, capacitance, setup and hold on the
top's own extraction with SS and FF loaded, the paths between ``clk`` and
``aclk`` left out as in the other two-corner stages, and ``top-eco``
routes the top again in full on its guides. The strip registers that the
tiles' outputs reach get 10 ps more hold uncertainty in that repair,
because the tile's view gives those paths more delay than the tile's
netlist does. A second round, ``top-eco2-grt``, loads one corner a
session, FF and then SS on the FF session's database, so that the paths
between the clocks are repaired too, and runs the slew repair again after
the setup repair; ``top-eco2`` routes the top once more in full. A third
round, ``top-eco3-grt``, again one corner a session, sets the resizer's
estimate source after reading the extraction, so that the resizer sizes
on the extracted wires of every net that it leaves alone and on placement
estimates for those that it changes (the first two rounds' resizer judged
nets by their pin loads), reads the extraction before the constraints so
that the port budgets take sign-off's mean clock arrival, and gives loads
that stay near the slew limit a buffer of their own. ``top-rail-vias``
then joins the first rail above each SRAM's halo to the M5 straps (see
Top power grid), and ``top-eco3`` routes the top in full on the guides.
``top-mesh`` then adds M8 and M9 strap pairs between the grid's, on a 5 um
pitch, and the final stage takes that database. Run top-25 went through the
first round alone (``TOP_MESH_FROM=eco``), run top-26 through two.

The routed tile goes through two ECO stages. ``tile-eco-grt`` and
``tile-eco`` repair on the extracted wires and route the tile again in full
on the guides. ``tile-eco-vt`` then repairs the last setup misses by
swapping cells to their SLVT flavour, which keeps every wire, so no route
follows. A route of the changed nets alone, with every other wire kept,
diverged three times in the router's first pass (runs tile-9 and tile-16).

Signals route on M2 to M6 and the clock on M4 to M6. Global routing reserves
30% of every layer, and 50% of M2. The first global route of the tile, at 30%
on every layer, used 37% of M2 and 52% of M3 but only 9% of M4, so the larger
reserve moves horizontal wiring from M2, where the pins are, up to M4.

Top outline
-----------

The columns stand on a pitch of the tile width plus one channel, rounded up to
0.432 um, the least common multiple of the M5 track pitch (0.048 um) and the
site width (0.054 um). The tiles' pins then land on the top's M5 tracks. Rows
of tiles stand on a pitch of the tile height plus one channel, rounded up to
two rows (0.54 um). The pitch then grows by two rows at a time until one
offset of the strip's M6 strap pairs (5.4 um pitch) stands at least 1 um
clear of every tile row's south and north edge. A strap pair closer to a row
edge ends the channel's M5 straps where the chain nets enter the tiles on M5.
A tile 190.620 um tall needs a pitch of 197.100 um for this, against the
shortest 196.020 um, at which no offset cleared the edges by more than
0.744 um. The array starts at the strip height, also rounded up to
two rows. The figures below are for the tile of run tile-17 (129.492 x 190.620 um).

=======================  ===============  ===================================
Quantity                 Value            Derivation
=======================  ===============  ===================================
Channel                  5 um             at most 10 um by the specification
Column pitch             134.784 um       129.492 + 5, on 0.432 um
Row pitch                197.100 um       190.620 + 5, on 0.54 um, then
                                          1.08 um more for the M6 straps
Strip height             82.08 um         82 um (``strip_height``), on 0.54 um
Top die                  544.320 x        4 column pitches and a channel;
                         875.880 um       strip, 4 row pitches and a channel
Die area                 476,759 um2      inside the goal (specification,
                                          Size)
Aspect                   1.609            target 1.6
=======================  ===============  ===================================

The strip height follows from the top's utilization. Top utilization is the
area of the top's own cells and SRAMs over the placeable area, which is the
core less the array of tiles and channels (a soft blockage closes them to
placement but for buffers) and less the 2 um halo around each of the twelve
SRAMs. With the strip's core W = 526.176 um wide, SRAMs of
A_s = 11,842 um2, halos of A_h = 3,352 um2 and A_c of the top's own cells, a
strip at utilization u needs a core height of

.. math::

   S_{core} = \frac{A_c + A_s}{u \, W} + \frac{A_h}{W}

The placed top holds 8,128 um2 of cells in the strip, which at u = 0.52
gives 79.4 um, or 81.5 um with the 2.16 um core margin. The strip is set at
82 um (``strip_height``), 82.08 um on the row grid, and its core of 79.92 um
gives 38,700 um2 of placeable area. The floorplan stage prints the die size,
its area and aspect, and the utilization that the scan netlist alone would
give.

``make check-floorplan-top`` and ``make check-layout`` hold the strip to 52%
within 3 points (``top_utilization_band``). The band is about 1,160 um2 of
cells or 4.5 um of strip height. Both checks count every standard cell of the
top, including the 822 um2 of well taps in the channels between tiles, so the
placed top reads 8,979 um2 of cells, and with the SRAMs it fills 53.8% of the
placeable area. ``make check-layout-strip-fault`` raises the array's blockage
by 20 um in memory and must see the check fail (42.3% on the placed top).

The 4,880 nets that join only tile pins are marked do-not-touch in the
floorplan, so that placement and repair leave them unbuffered. Each crosses a
single channel between pins at the same x, and the resizer's rebuffering
stops on them otherwise (RSZ-2008).

SRAM placement
--------------

Every fakeram pin is on the macro's left edge, on M4. Each column's three
SRAMs stand in one row near the bottom of the strip. From west to east the
row holds the record SRAM, mirrored (MY) so that its pin edge faces east, the
manager channel, the even stack SRAM, unmirrored so that its pin edge faces
west across the channel, a passage, and the odd stack SRAM, also unmirrored,
whose pin edge faces the logic in the passage. No pin edge faces another
macro. The channel between the two pin edges that face each other is kept
for the work-list manager, and placement puts each manager's registers
within about 11 um of it.

================================  ===========  ====================================
SRAM                              Orientation  West edge in column k (tile at x_k)
================================  ===========  ====================================
Record, ``fakeram7_64x256``       MY           x_k + 34.416 um
Stack even, ``fakeram_256x64``    R0           x_k + 83.712 um
Stack odd, ``fakeram_256x64``     R0           x_k + 110.448 um
================================  ===========  ====================================

Every SRAM's bottom edge is at y = 8.64 um (``sram_row_bottom``). The
macros' x positions lie on the 0.048 um grid, and the row is derived as
follows.

=============================  ==========  ===========================================
Part of the row                Width (um)  Derivation
=============================  ==========  ===========================================
Record SRAM                    33.250      521 signal pins along 46.6 um
Manager channel                16.046      ``manager_channel`` (16 um), on 0.048 um
Stack even SRAM                16.720      139 signal pins along 41.6 um
Passage                        10.016      ``sram_passage`` (10 um), on 0.048 um
Stack odd SRAM                 16.720
Row                            92.752      96.752 with the halos, of a 131.328 pitch
Space between columns' rows    38.576      34.576 of it outside the halos
=============================  ==========  ===========================================

The record SRAM's 521 pins need about 15 um of routable channel, which the
16 um channel gives with its halos, and 12 um of rows between the halos hold
the manager. The passage holds the odd stack SRAM's pin logic. Its 6 um of
rows are wider than the 5.4 um pitch of the strip's M5 straps, so that one
strap always lands on its rails. The SRAMs block M1 to M4 only. Routes on M5
and above cross over them, and routes on M1 to M4 cross the row through the
manager channel, the passage and the space between columns, or pass along
the strip in the 24.64 um between the record SRAMs' halos and the array, or
in the band of 16 rows' height under the halos. The floorplan removes the
rows of that band under each column's SRAM row, so that the placer cannot
fill it with cells whose nets then compete with the passing routes.

It also removes the rows of the space between column 1's and column 2's SRAM
rows, from the core's foot to the top of the halos (x 272.592 to 310.624 um,
up to y 57.44 um). The job and hit pins stand at the foot of that space, and
no SRAM pin faces it. Their wires rise through it on M3 and M5 to the cells
that serve them in the full-width band above the SRAM row. With rows there,
placement filled 52% of them with 6,942 cells of the hit return's output
stage, the admission's input stage and column 2. Walled in by SRAMs that
block M1 to M4, their nets could leave only northwards or on M6, and on the
global routes 218 of them took detours of up to 773 um, for -784.1 ps of setup
at SS (run top-22).

The record SRAM would start under the west end of the tile's work chain band,
42.384 um from the tile's west edge, so that the dispatcher's output register
in the rows above it stands directly under tile 0's chain pins. Column 3's
row would then pass the core's east edge, so every row starts 7.968 um further
west, which is as far east as column 3 allows. The work band (x_k + 42.4 to
75.3 um) then lies over the record SRAM and the west end of the manager
channel, and the result band (x_k + 75.4 to 84.3 um) over the manager channel.

The spaces between the rows hold the rest of the strip. At the west end,
35.44 um of rows beside the clock pin hold the AXI4-Lite slave. The
``job_in_*`` and ``hit_out_*`` pins run from x 274.128 to 308.652 um, near the
centre of the south edge in the space between column 1's and column 2's rows
(x 270.592 to 312.624 um), clear of the SRAM halos. Centred on the die, 150 of
them stood under column 1's odd stack SRAM, and the hit return's cells spread
from x 110 to 345 um round it, with 74 of its endpoints failing setup in a
global route estimate.

The gap's rows hold the port logic. Global placement sees a blockage over
the gap (x 272.592 to 310.624 um, from the core's foot to y 57.44 um, the
top of the SRAM halos); once it ends, the blockage is lifted and each of the
332 pins' port buffers is set at its pin, so that the legalizer, the repair
buffers on those nets and the port hold chains fill the gap from its foot.
Open to global placement, the gap took 6,942 cells and 218 of their nets
detoured round the SRAMs, which block M1 to M4 on both sides (run top-22).
With its rows cut, the port buffers and port hold cells stood at its top
edge among the admission's, the hit return's and column 2's cells, where
bins of 10 x 5.4 um held 91 to 101% of their rows in cells after the hold
stage, and the detailed route did not converge there (run top-23). The top
places at a target density of 0.60, the tile at 0.68.

Every SRAM's bottom edge stands on a multiple of 2.16 um, the least common
multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so that
its pins sit on the M4 tracks. In run top-6 the odd stack SRAM's bottom edge
stood at 58.20 um, which left its pins half a track off, and run top-7's
detailed route stopped on them (DRT-0418 and DRT-0255). The floorplan stage
stops on any SRAM pin off its tracks. Rows are cut 2 um around every macro.

The first full pass stood the two stack SRAMs one above the other, with a
14.16 um gap between them as the only passage across the column below M6
(run top-5's global route overflowed without it). That strip was 103.68 um
tall and filled 40.2% in run top-8. The present check, with the halos left
out, reads 41.6% on a placed top of that floorplan. The one-row strip is 21.6 um
lower, and a global route estimate of the placed top
(``make top-route-estimate``) ends without overflow on every layer.

Top pins and the M7 reservation
-------------------------------

``job_in_*`` and ``hit_out_*`` (332 pins) sit near the centre of the south edge,
in the gap between column 1's and column 2's SRAM rows, on M5, every second
track. No south pin stands within one track of the strip grid's M5 strap
pairs, which start at the core's edge and would leave such a pin no way
north on its own track; run top-16's route kept its last markers below the
core edge there. The band is 34.9 um wide with those gaps. Each column's two scan inputs and two scan outputs sit on the south
edge on M5 under the column's east end, where its chains enter and leave the
strip; on the west edge, column 3's scan outputs crossed the whole strip and
missed their functional budgets at placement (-54.5 ps, design review W6).
``clk``, ``axi_clk_en``, ``rst_n``, ``scan_en`` and the ``s_axi_*`` port sit
low on the west edge on M4, beside the strip's AXI4-Lite slave.

The GPU owns every third M7 track over the whole outline. The floorplan puts a
routing obstruction on each of them (M7 tracks at 0.016 + 0.192 k um), and the
top's M7 power straps stand on free tracks only.

Top scan chains
---------------

The top has eight chains, one for each ``scan_in`` port. Chain 2c + j enters at
``scan_in[2c+j]``, runs through a share of the strip's scan flip-flops into
``scan_in[j]`` of the tile in row 0 of column c, up the column through chain j
of each tile, down again through chain 2 + j, and leaves the row 0 tile at
``scan_out[2c+j]``. The RTL joins each port straight to its tile, and the
placement stage splices the strip's share into that net
(``top_scan_chains`` in ``flow/top_settings.tcl``).

After global placement the strip's scan flip-flops are sorted by x and split
into eight shares of equal count, given to the chains from west to east, so
that chains 2c and 2c + 1 take the flip-flops under column c. Each share is
stitched in bands from south to north, turning at the end of each band, and
the top band runs towards the tile's scan input on the tile's south edge. A
band is about three times the mean spacing of the share's flip-flops tall
(the square root of 3 A / n for n flip-flops over an area A), rounded to whole
rows, which balances the steps along a band against those across it.

=============================  ==================  =======================
Part of a chain                Flip-flops          Source
=============================  ==================  =======================
Strip share                    1,223               9,784 strip flip-flops
Four tiles, up (chain j)       4 x 1,493           5,972 a tile, run tile-4
Four tiles, down (chain 2+j)   4 x 1,493
Whole chain                    13,167
=============================  ==================  =======================

The shares differ by at most one flip-flop whatever the count, and so do the
tile's own four chains, so the eight chains are equal within two flip-flops.
The share's wiring, summed from one flip-flop to the next, is 1.9 to 3.5 mm
(run top-3). The stage stops if a
strip flip-flop is left out of a chain, or if its SE does not lead back to
``scan_en`` through buffers, and ``make check-floorplan-top`` walks each chain
from its port to the tile's pin. The scan ports are timed as port paths in
both modes.

Top power grid
--------------

=====  ===========  ========  ========  =======================================
Layer  Direction    Width     Pitch     Use
=====  ===========  ========  ========  =======================================
M1-M2  horizontal   0.018     0.54      strip rails
M5     vertical     0.12      5.4       strip straps
M6     horizontal   0.288     5.4       strip straps
M7     vertical     0.032     2.688     on free tracks, VDD and VSS 1.344 apart
M8     horizontal   1.6       5         mesh
M9     vertical     1.6       5         mesh and pins
=====  ===========  ========  ========  =======================================

Each M8 and M9 entry is a pair, VSS and then VDD, 0.4 um apart. The power
stage lays the mesh on a 20 um pitch; ``top-mesh`` adds the pairs between,
with the grid's via arrays, on the routed database (the route uses no layer
above M7). With the 20 um mesh and bump sources for run top-24's own die,
sign-off's IR check read 3.12% on VDD and 4.47% on VSS on that layout, worst
at column 3's odd stack SRAM; with the 5 um mesh on both layers it read
1.98% and 1.53%. The M7 straps, 0.032 um wide, carry 12.5 ohm/um, and the
pairs between shorten their runs to the M8 pairs from 10 to 2.5 um at most;
a 16 um bump pad covers three or four M9 straps of its net instead of one.

pdngen ends the strip's M5 straps at the SRAMs' 2 um halos. Above an SRAM
the strap's end falls on the first rail of the rows past the halo (y 57.51
um over the record SRAMs, 52.65 um over the stack SRAMs), 0.018 um short of
the via's enclosure, so that rail had no M2-M5 via over the SRAM's width:
sign-off's drop on run top-26 read 14.2 mV on the rail over column 2's
record SRAM (2.02%) and under 3 mV on every other rail there.
``top-rail-vias`` carries each such strap end 0.2 um past the rail and
copies the strap's via stack from the net's next rail onto it (58 VDD
rails; the VSS rails there are joined already). It runs before the ECO's
full route, which lays the signal wires around the new shapes.

M7 joins the mesh to the tiles' M6 pins and to the strip's M6 straps. The
SRAMs get M5 straps over the macro on their M4 pins. The M5 strap pairs are
placed so that one pair runs down the middle of the channel between columns 1
and 2, where the clock node rows stand. Those rows are cut off from the rows
around them by the tile halos, and they reach the grid only through that
pair. The M6 pairs take the offset that keeps them furthest from the tile
rows' edges (see Top outline).

The M7 straps are single tracks, because the 0.144 um between two reserved
tracks cannot hold the next legal M7 width (0.16 um). The VDD strap is on the
first free track after a reserved one (track 37, x = 2.384 um) and the VSS
strap 21 tracks further east. The pitch of 2.688 um is 42 tracks, a multiple
of three, so every strap stays on a free track, 0.032 um from the reserved
track beside it. Note that ``add_pdn_stripe -offset`` gives the strap's centre
line.

pdngen drops M7 straps near obstructions that stand at M7's minimum spacing,
so the power stage takes the M7 reservation off while ``pdngen`` runs and puts
it back before the database is written. The floorplan check then confirms that
no strap or via of the top is on a reserved track.

Top clock tree
--------------

The top's clock stage (``flow/scripts/top_cts.tcl``) builds three branches
from the ``clk`` port: the trunk to the sixteen tile clock pins, the strip's
register tree, and a branch for the twelve SRAMs.

The trunk is built by the script, not by the tree builder. Every tile has its
clock pin at the same offset on its south edge, and the columns and rows stand
on a fixed pitch, so the pins form a regular 4 x 4 grid. The trunk is an
H-tree over that grid. Its centre is in the channel between columns 1 and 2,
half way between the channels under rows 1 and 2. From there two branches run
up and down that channel on M5 to the points half way between rows 0 and 1
and between rows 2 and 3, and from each of those two more run to the channels
under the rows. In each row channel the branches run on M6, first to the points
between columns 0 and 1 and between columns 2 and 3, and from there to the
four pins. Each node holds one BUFx12 for each of its two branches, so that
every buffer drives one wire, and the wires of one level have the same
length. A chain of repeaters, one every 150 um, feeds the centre from the
port. Repeaters every 80 um made the trunk slower, because a BUFx12 stage
costs more at SS than the wire that it saves (run top-4).
The floorplan widens the rows at the three nodes in the middle channel,
which the 2 um halos would otherwise leave too narrow for the buffers.

The strip's registers and clock gates get the tree builder's tree, built with
the tile and SRAM clock pins taken off the clock net. A chain of BUFx4 delay
buffers ahead of that tree is then lengthened until the
mean register arrival at SS reaches the mean tile pin arrival plus the tile's
own mean register arrival, which the tile's view stage writes for each corner.
The tree builder balances the AXI4-Lite clock gate ``aclk_gate`` as one more
clock gate of ``clk`` and puts a chain of delay buffers ahead of it, which
clocked the aclk registers about 300 ps after the clk registers that feed
them at FF (run top-4). The stage takes that chain out.

The strip's head is the third buffer of the trunk's lower node, the node in
the middle channel that feeds the channel under row 0, beside the two node
buffers that drive rows 0 and 1. The paths between the strip and the row-0
tiles share the clock path down to that node's input, and the head's own
wire runs from the node down to the strip's root. The strip's tree is
balanced to the 95th percentile of its leaf nets' mean arrivals at SS, not
to the latest leaf: the latest 25 of 1,435 leaf nets (column 0's west end)
stood 45 to 58 ps after the mean before the balance (run top-17), and they
keep that lag. Two other taps were tried. Hung on the row-0 node's input
net at the strip's top, behind the node's buffer and its 100 um of wire,
and balanced to the latest leaf, the strip registers came 56.9 ps after
the tile registers at SS and 27.5 ps at FF (run top-17). Hung on the
trunk's riser at the strip's top with ten BUFx4 delay buffers, they came
6.6 ps after at SS but 67.3 ps ahead at FF (run top-19): a delay buffer
takes 24.4 ps at SS and 14.2 ps at FF, while the trunk and the tile scale
by about 0.70 from SS to FF. At the lower node, the strip registers come
27.1 ps after the tile registers at SS and 1.7 ps ahead at FF, with the
tile pins within 5.9 ps (run top-20's clock tree stage, placement
estimates). Each column's three SRAMs
hang on one BUFx12 fed from the strip's own tree: the stage walks the clock
path of the column manager's address register up towards the root, above
any clock gate, and takes the latest node from which the SRAMs arrive no
later than 60 ps ahead of the strip's mean register arrival at SS
(``top_sram_lead``; the SRAM pins count in the skew budget at both corners,
and what remains of the SRAM inputs' 50 ps hold at FF is left to the hold
stage's buffers), with
BUFx4 delay buffers ahead of the column's buffer where they would arrive
more than half a buffer early. A delay chain of the SRAMs' own from the
feed, with 15 buffers, led by 49 ps at SS but lagged the manager's
registers by 61 ps at FF (run top-6), since it did not share the strip
tree's mix of wire and cell delay. Hung on the strip's tree with the lead
set at SS, the SRAMs led by 59.0 ps at SS and 9.8 ps at FF (run top-7);
with the lead set at FF they lead by 59.5 ps at FF and 144.3 ps at SS
(run top-8, placement estimates). Clock nets route on M5 and M6 only, and every
clock net whose loads are all buffers, clock gates or tiles gets double
width and spacing.

Clocks and modes
----------------

=======  ======  ===========  ==========================================
Clock    Mode    Period       Definition
=======  ======  ===========  ==========================================
clk      func    888.888 ps   port ``clk``
aclk     func    1777.776 ps  generated on ``aclk_gate/gate/GCLK``,
                              edges 1, 2 and 5 of ``clk``
clk      shift   5000 ps      port ``clk``
aclk     shift   5000 ps      generated on ``aclk_gate/gate/GCLK``,
                              edges 1, 2 and 3, because the scan enable
                              holds the gate open
=======  ======  ===========  ==========================================

The scan enable (``scan_en`` at the top, ``scan_en_in`` in the tile) is held at
0 in ``func`` by case analysis, the only exception. In ``shift`` it is free
and timed like the other inputs, from its port to every SE pin and clock
gate test enable, and at the top up each column through the tiles'
``scan_en_in`` to ``scan_en_out``. The tile's Liberty views are written with
``scan_en_in`` free, so that the top sees those paths inside the tiles. With
the gate's SE free, the timer passes ``clk`` through ``aclk_gate``, so
``aclk`` keeps the latency of ``clk`` up to the gate in both modes. Every
path between ``clk`` and ``aclk`` is timed.

Uncertainty is 27 ps for setup and 8 ps for hold. Cells and nets carry a 5%
derate, early and late, and the SRAMs, whose Liberty is typical only, carry
10%. Inputs are driven by BUFx4_ASAP7_75t_L, and outputs drive 5 fF.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival``. Minimum delays are 0.

===================================  ==========  ======================
Ports                                Clock       Delay outside (func)
===================================  ==========  ======================
``job_in_*``                         clk         330 ps
``hit_out_*``                        clk         445 ps
``s_axi_*``                          aclk        710 ps
``rst_n``, ``axi_clk_en``, scan      clk         444.444 ps (50%)
tile: every port                     clk         533.333 ps (60%)
every port in ``shift``              clk, aclk   1500 ps
===================================  ==========  ======================

A tile's chain ports keep 40% of the period inside the tile, for each input and
each output. The other 60% is the neighbour's register, the channel hop and
the skew between the two tiles. The tile's reset, scan enable and scan ports
get the same budget, because they run along the same chains.
