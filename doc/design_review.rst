Design review
=============

The plan was reviewed before design work, by working concrete cases through
it. R1 to R13 come from the first review of the plan, S1 to S3 from a second
review, V1 to V4 from the review of the plan's revision after the first full
pass, W1 to W12 from a review of the one-row strip by a reviewer who read only
the requirements and the new floorplan, and F1 onwards from the project's own
work. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. The status column says what has been run on the design as it
stands. "Open" means that the covering test or run does not exist yet or has
not passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A job halves, finds a hit in the upper half while the lower half waits,
       and the lower half ends empty. No record carries the last flag, and a
       slot freed at the first pop could receive the old job's result.
     - serious
     - Every job ends with one closing record, flagged last. A job ends at the
       result that leaves its stack empty, and its slot is freed when the
       closing record leaves.
     - Top bench, run ``review``: ``split_hits_first_last`` (hits in both
       halves) and one closing record a job; slot reuse with all 256 slots
       full in run ``backpressure``. Both pass.
   * - R2
     - Reserving result space at dispatch needs about 7,500 flip-flops in the
       strip.
     - serious
     - Each result is written into its own job's free stack words, ahead of
       pops, so the result chain needs no credits.
     - Top bench, run ``workload``: 16.000 steps per 12 cycles, also with
       random ``hit_out_ready``. The strip's synthesis gives 49,099 cells,
       over its 15,000-cell plan (listed as pending).
   * - R3
     - A straight strand of radius 3 cut into three segments returns three
       misses, because the hull clip ignored zero coefficients.
     - serious
     - Each zero coefficient is a candidate at k/6, and seven zeros keep the
       whole interval.
     - Model and benches: ``strand_segment_1..3`` (as given and with
       normalized mantissas), ``all_zero``, ``root_on_half``, in the tile
       vectors and the top run ``review``. Pass.
   * - R4
     - 1.0 does not fit a 24-bit fraction, so a root at the segment end is
       lost and a one-ulp interval is halved forever.
     - serious
     - Parameters are 1.24 values. A clipped interval no wider than 2^T ulp,
       and so every one-ulp interval, is a hit and is never halved.
     - ``root_at_zero``, ``root_below_one`` (at T = 0 a hit 81 ulp below 1,
       whose interval holds the root), ``root_at_one``, and every job set at
       T = 0, in run ``review``. Pass.
   * - R5
     - Register writes or an AXI reset change the tolerance and step limit
       under jobs in flight, and tiles had no tolerance.
     - serious
     - Admission captures T and the step limit for each job. T travels in
       the work item.
     - Top bench, runs ``settings`` and ``reset_axi``: writes and an AXI reset
       in mid-traffic, each job checked at its own settings. Passes.
   * - R6
     - Counters on ``aclk`` miss one-cycle ``clk`` events.
     - serious
     - Counters and sticky bits live on ``clk`` and are read over timed paths.
     - Top bench, runs ``registers`` and ``settings``: back-to-back acceptance
       and hits against the bench's own counts. Passes.
   * - R7
     - Hold repair on the SRAM inputs breaks the 8% hold-buffer limit.
     - serious
     - The SRAMs are clocked about 60 ps ahead of the strip's registers.
     - Top clock tree run top-7: the SRAMs hang on the strip's own tree and
       led its registers by 59.0 ps at SS but only 9.8 ps at FF. Run top-8
       sets the lead at FF: 59.5 ps at FF and 144.3 ps at SS (placement
       estimates). Open: the hold-buffer area script has not run on a
       routed top.
   * - R8
     - Three SRAMs side by side leave no room for their pin edges.
     - serious
     - The record SRAM is mirrored to face two stacked stack SRAMs across the
       manager's channel.
     - Top floorplan and placement, layout picture; global route (not yet
       run).
   * - R9
     - The tile outline was sized before scan.
     - serious
     - The outline comes from the scan netlist's area.
     - Tile floorplan from the synthesized netlist with SDFH area, and the
       floorplan check script.
   * - R10
     - One divider cannot serve 12 candidates in a 9-cycle step.
     - minor
     - The divider count follows the step interval.
     - Multiplier schedule. At ``MULTIPLIERS`` = 6 one divider takes a
       candidate a cycle. The workload run measures 16.000 steps per 12
       cycles.
   * - R11
     - ``aclk`` in shift mode was timed as divided by two.
     - minor
     - The shift constraints give ``aclk`` edges 1, 2 and 3.
     - Shift-mode SDC, sign-off timing in shift: run top-24's sign-off
       times ``aclk`` in shift with these edges (its shift-mode hold misses
       are the same paths as in ``func``; its setup misses are the scan
       enable's, F7).
   * - R12
     - A synchronous reset does not reach a clock-gated bank.
     - minor
     - Every flip-flop with a reset value is on an ungated clock or has the
       reset in its gate's enable.
     - Core reset in mid-traffic in runs ``reset_core`` and ``reset_both``
       (pass). The four-state reset simulation (``make check-reset-x``)
       passes on the RTL of both levels, and its R12 fault cases fail as
       required. It has not run on the final netlists.
   * - R13
     - The clock trunk on M7 cannot keep double spacing.
     - minor
     - The trunk runs on M5 and M6 in the channels.
     - Top clock tree and the layout check's M7 items: run top-24 is routed
       with no top-level wire on a reserved M7 track (2,835 of 2,835 free),
       its clock nets held to M5 and M6 by the route's layer setting.
   * - S1
     - The top's IR analysis loads only the SRAMs, so the sixteen tiles'
       current through the M8 and M9 grid is missed.
     - serious
     - Each tile instance is loaded with the tile's own workload power in the
       top's drop analysis, and a tile without a figure fails the run.
       The 2.0% top and 1.0% tile shares stay.
     - The sign-off IR check, which loads each instance of a hardened block
       with its own run's workload power unless told otherwise, so that the
       top's figure carries the array's current (4.30% on VDD in run top-8).
       The per-instance currents of its report have not been read on a
       routed top since.
   * - S2
     - Port delays have no stated clock reference, so insertion delay can
       eat the 417 ps left for ``hit_out`` after the outside delay.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The integration notes give that arrival at
       each corner once the tree is built, and the GPU's registers must be
       clocked to it.
     - Constraints (``at_mean_arrival`` in every port delay). Mean arrival
       at the port registers on the routed top of run top-24, from
       sign-off's clock check: ``clk`` 902.4 ps at SS, 697.5 ps at TT and
       578.5 ps at FF; ``aclk`` 932.9, 720.4 and 597.1 ps. The integration
       notes give them.
   * - S3
     - At a stack overflow or the step limit, what happens to the remaining
       intervals was open, and at the step limit a job could hold its slot
       forever.
     - serious
     - An overflowing split keeps the lower half and drops the upper one, and
       the job goes on. At the step limit the remaining intervals are
       discarded, a waiting hit is sent, and the incomplete closing record
       follows.
     - Model and top bench: ``winding_overflow`` and three found jobs at
       T = 0 (overflow, then step limit) and step limits down to 1, in runs
       ``review`` and ``columns`` (OVERFLOW and LIMIT in every column).
       Pass.
   * - F1
     - Near a simple root the computed coefficients carry a rounding error of
       about 2^-8 coordinate units, and the hull clip classified their exact
       signs. A clip could keep the apparent root and drop the true one:
       ``root_on_half`` (x from 512 to 3584) returned a miss at T = 0, and on
       random segments 76.1% of the jobs with a simple root lost one at T = 0
       and 11.1% at T = 10.
     - serious
     - The clip arithmetic carries an error bound (specification, Clip step
       arithmetic): x, y and r are normalized to the 16-bit range, every
       coefficient is known within e, the hull clip classifies against +-e
       and widens its candidates by margins that cover e, and a step whose
       coefficients all lie within 2e is a hit. The specification's Accuracy
       section states where a hit can lie.
     - ``model/test_model.py`` holds the bound against exact arithmetic;
       ``model/f1_rate.py`` (20,000 jobs, seed 20261222) misses none of
       12,174 simple roots at T = 0 or T = 10; top bench run ``crossings``
       judges the four named jobs and a random draw against a root finder
       that does not use the model.
   * - F2
     - The hit return let each column work on one record at a time, from
       its pick to the record's transfer at ``hit_out``, so a column passed
       at most about one record every six cycles. Jobs waiting for the hit
       return filled all 256 slots and the tiles went idle: 267 records in
       400 cycles from a full unit, and 13.4 to 15.1 clip steps per 12
       cycles at T = 10 with ``hit_out_ready`` always high.
     - serious
     - A column picks and reads its next waiting record while earlier ones
       wait at the port (specification, Top, Hit return). Each record
       carries its slot and the slot's next state, and the slot changes
       state in the cycle after the record leaves.
     - Top bench runs ``record_rate`` (1.000 records a cycle) and
       ``workload`` (16.000 clip steps per 12 cycles on both T = 10 draws).
       Pass on the RTL of this revision.
   * - F3
     - The top's two-corner repair sessions set false paths between ``clk``
       and ``aclk``, and no stage repaired those paths with one corner
       loaded. Sign-off of run top-18 read hold -75.1 ps at SS on
       ``column0/dispatcher/work_data_q[46]`` to the SI pin of
       ``registers/clear_limit``, where the hold stage had read +5.6 ps.
     - serious
     - Stage ``top-cross`` repairs hold at FF and setup and hold at SS with
       one corner loaded, and the clock tree, global route and hold stages
       report each corner alone, crossings included. The routed top's ECO
       (``top-eco-grt``) repairs with both corners loaded and leaves the
       crossings out; sign-off times them on its result.
     - Sign-off of run top-24's routed top read no miss between the two
       clocks (the ``aclk`` group's worst setup +0.3 ps at SS, worst hold
       +6.9 ps at FF). After the two-corner ECO, run top-25 reads the
       ``aclk`` group's setup at -3.4 ps at SS and the scan enable's hold
       into the ``aclk`` registers' SE pins at -21.1 ps at FF. The second
       and third ECO rounds (``top-eco2-grt``, ``top-eco3-grt``) load one
       corner a session; the whole sign-off of run top-26 and that of run
       top-27 read no miss between the two clocks and hold met in both
       modes at every corner. Pass.
   * - F4
     - The scan enable was held by case analysis in both modes at both
       levels, so no mode timed it from its port to the SE pins, the clock
       gates' test enables and the chain through the tiles' ``scan_en_in``
       and ``scan_en_out``.
     - serious
     - The shift mode times the enable against the shift clock within its
       1.5 ns budget. The tile's views carry its arcs, and the flow's hold
       repair sees it.
     - ``signoff run --early`` on both levels' synthesized netlists times
       1,104 more endpoints from ``scan_en`` at the top. The routed tile of
       run tile-17 passes sign-off's slack check in both modes with the
       enable free in the shift mode. Run top-24's top sign-off times it
       and fails it in the shift mode, by -7.756 ns at SS (finding F7):
       open.
   * - F5
     - The layout check counted only cells named ``hold<n>``, so the top's
       port chain cells (830 in run top-18) and mend buffers (123) fell
       outside its 8% hold-buffer share, which read 0.77%.
     - minor
     - The check counts every hold step's cells (``hold<n>``,
       ``port_hold_<n>``, ``hold_mend_<n>``) at both levels.
     - ``make check-layout-hold-fault`` fails the check with the two new
       kinds at 5% each. The routed tile of run tile-17 reads 1.05% (1,864
       buffers, 136.0 um2), and the routed top of run top-27 1.35% (1,701
       cells, 139.7 um2: 1,165 from the repairs, 513 in port chains, 23
       from the mend).
   * - F6
     - The rate goal was measured only on jobs of 10 to 48 steps at T = 2,
       where a job yields few records a step, so it read 16.000 while
       ordinary segments at the reset tolerance read less.
     - serious
     - The goal reads the lowest of four workloads, two of them at the reset
       tolerance T = 10 with the step limit 256 and ``hit_out_ready`` high.
     - Top bench run ``workload``: 16.000 on all four. Pass.
   * - F7
     - Timed in the shift mode (F4), the scan enable misses setup at the
       top by 7.756 ns at SS, 5.877 ns at TT and 4.731 ns at FF (run
       top-24's sign-off, ``scan_en`` to ``tile_c3_r3/scan_en_in``, 4,117
       endpoints at SS). The top's enable fan-out is a line of 31 buffers
       after the port buffer, most of them driving 48 to 105 loads, that
       the slew repair built (4.2 ns at SS from the port buffer to column
       3's row-0 tile), and each tile passes the
       enable on from ``scan_en_in`` to ``scan_en_out`` in 1.64 to 1.68 ns
       at SS, three tiles in series below row 3.
     - serious
     - A tree for the enable at the top, and an enable that reaches each
       tile row without passing through the tiles below it, or a
       pass-through arc of the tile short enough for three in series within
       the shift mode's 1.5 ns budget and 5 ns period.
     - Sign-off's slack check in the shift mode at the top. Open: the
       mend changes the top's flow and RTL or the tile's layout, and neither
       is made.
   * - V1
     - The tile's and the top's die-area windows did not follow from one
       calculation: a tile at the top of its window gave a top over its
       own, and the strip's height left out the SRAMs' 2 um halos.
     - serious
     - Both windows from one calculation with the halos and the pitch
       rounding, recomputed on the tile with the error bound of F1
       (specification, Size), and a strip of about 82 um with each column's
       three SRAMs in one row.
     - The ``die_area_um2`` goals at both levels in sign-off, and the layout
       check's strip utilization against 52%. The tile of run tile-17 is
       129.492 x 190.620 um (24,684 um2) at 54% routed utilization, and its
       sign-off passes the goal. The top on it, 544.320 x 875.880 um
       (476,759 um2), lies inside its window, and the top's sign-off of
       run top-24 passes the goal. Pass.
   * - V2
     - The skew split left out the SRAM clock pins, whose lead was set at FF
       alone and reached 163 ps from the tile registers' mean at SS (run
       top-8).
     - serious
     - The SRAM pins count in the 100 ps, the SRAM branch hangs on the
       strip's tree with its lead set at SS, and the SRAM inputs' remaining
       hold at FF is met with buffers.
     - Flat timing's skew over all four columns at SS and FF, with the SRAM
       pins: run top-27 reads 129.7 ps at SS and 58.6 ps at FF over all
       registers, from the earliest tile register to the AXI4-Lite
       registers behind the ``aclk`` gate, which are the latest (open at
       SS; run top-25: 127.1 and 57.3 ps; run top-18: 246.4 and 150.4 ps).
   * - V3
     - Port registers could sit anywhere in a band of up to 60 ps, which put
       them 51.6 ps from their mean against sign-off's 44.4 ps (run top-8).
     - serious
     - Each clock's port registers within 35 ps of their mean at SS, TT and
       FF; the strip's clock gate subtrees are balanced to one mean.
     - The sign-off clocks check's port-skew items: pass at SS, TT and FF
       in run top-24's sign-off (``clk`` within 21.9 ps of its mean).
   * - V4
     - The recorded stage times of the first pass did not fit a five-hour
       sign-off run.
     - serious
     - Time each stage in one clean serial run, run the top's early stages on
       an early tile abstract while the tile routes, converge each route and
       cap its passes, and keep jobs within 15 cores and 47 GB.
     - The release run's wall time by stage (not yet run).
   * - W1
     - The strip's utilization band (49% to 55%) left 464 um2 of growth on
       a placed strip at 53.8%, less than the 8% of hold buffers allowed.
     - serious
     - The check counts the strip's own cells alone (51.6% on the same
       placement, with 850 um2 of taps and buffers in the channels reported
       apart), which leaves room for the hold buffers' 8%. A taller strip
       (86.4 um) would also answer it, at the cost of the tile's shape.
     - The layout check after the tree and hold repair: run top-24's routed
       top passes, the strip at 53.2% and hold buffers at 1.02% of the cell
       area, every hold step's cells counted (run top-18: 54.5%, 0.77% with
       the repairer's buffers alone).
   * - W2
     - The utilization counted the taps in the channels between the tiles,
       outside the area that it divided by.
     - minor
     - Counted by cell location since commit 5f794ad.
     - The layout and floorplan checks (run on the trial placement).
   * - W3
     - tapcell cut the rows round the macros again with its 2 um halo and
       took the twelve widened clock node rows back to 1.134 um.
     - serious
     - tapcell runs with no halo of its own, and the floorplan stops on a
       node row that lost its width (commit 5f794ad).
     - The floorplan stage's own check (passes on run top-11).
   * - W4
     - The placed database behind the trial's figures held about 25,800
       more end caps than the script then wrote.
     - serious
     - The trial figures are replaced by run top-11's, placed from the
       committed script (34,411 taps and end caps).
     - Run top-11's placement and checks.
   * - W5
     - With the job and hit pins at the die's centre, under column 1's odd
       stack SRAM, a global route estimate read -283.4 ps in the hit
       return's output paths.
     - serious
     - The pins stand in the gap between column 1's and column 2's SRAM rows
       (commit 34d9302).
     - Run top-11's global route.
   * - W6
     - ``scan_out[6]`` and ``scan_out[7]`` end in column 3 but have their
       pins on the west edge, and fail functional-mode output budgets at
       placement (-54.5 ps).
     - minor
     - Each column's scan ports stand on the south edge under the column's
       east end (commit after run top-11's floorplan).
     - Placement and global route slack on the scan output ports (not yet
       run with the ports moved).
   * - W7
     - The status read path from the hit return to the AXI4-Lite read data
       crosses the strip through four wire buffers (-13.1 ps in the trial).
     - minor
     - None yet; a status register beside the slave would end it.
     - Sign-off setup on the aclk group: the worst path, from
       ``hit_return/slot_freed`` through a rebuffer and four wire buffers to
       ``registers/s_axi_rdata[23]``, met with +0.3 ps at SS in run top-24,
       missed by 3.4 ps in run top-25 after the two-corner ECO, and met in
       runs top-26 and top-27 after the one-corner rounds (run top-18:
       +55.8 ps from ``status/hit_event_q``); the status register beside
       the slave was not built.
   * - W8
     - The middle channel's line runs through column 1's odd stack SRAM and
       its halo in the strip, where a trunk buffer has no site.
     - minor
     - The feed runs under the SRAM row and turns north with its repeater
       above the SRAMs (commit 45dda49).
     - Run top-11's clock tree stage, which placed every trunk buffer.
   * - W9
     - The power grid removes 27 VDD via stacks from M2 to M5 on the row
       above every record SRAM (PDN-0195), where the dispatcher's output
       registers stand.
     - minor
     - ``top-rail-vias`` carries the M5 straps that end at an SRAM's halo
       past the first rail above it and copies the straps' via stacks onto
       that rail: 58 VDD rails above the record and stack SRAMs.
     - The top's static IR drop on a routed top: run top-26 read 2.02% on
       VDD, 14.2 mV at a strip clock buffer on the first rail above column
       2's record SRAM, where every other rail over the SRAMs read under
       3 mV. With the stage, run top-27 reads 0.98% on VDD, worst beside
       column 0's record SRAM, and 1.53% on VSS. Pass.
   * - W10
     - The M7 reservation lines up only with the top placed unmirrored in x.
     - minor
     - The integration notes state the placement.
     - The abstract's M7 obstruction, written with the GPU's tracks open.
   * - W11
     - The nets between tiles are held from buffering, so that the top
       cannot repair hold on a chain hop.
     - minor
     - Hold on the hops rests on the tile pins' 10 ps spread and the
       tiles' own delay.
     - Flat timing's hold at FF on every chain path: every tile-to-tile
       path meets hold in run top-27 (worst +30.4 ps, all four columns).
   * - W12
     - Small errors in the floorplan notes and a dead conditional in the
       pin placement.
     - minor
     - The conditional is gone (commit 5f794ad); the notes follow this run.
     - Reading.
