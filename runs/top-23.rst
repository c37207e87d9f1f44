Top run 23: the pin gap without rows
====================================

Run top-23 repeats run top-22 on the same synthesis (its stamp matched)
with the floorplan of commit d5ddc5b: the rows of the gap between column
1's and column 2's SRAM rows are cut from the core's foot up to the top of
the SRAM halos (205 rows, x 272.592 to 310.624 um, up to y 57.44 um), and
the top's stages legalize with a reach of 27 um along the rows and 70 um
across them. ``make top-cross NUM_CORES=4 TOP_TILE_DEP=`` from 03:59 on
run tile-17's routed views; from the second global route on (M6 at 0.10),
the flow is that of commit 1820fce.

Placement
---------

The first attempt, with the cut alone, stopped in the placement
stage's first legalization::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  admission\/job_record\[65\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left that register at the gap's foot, more than the
legalizer's default reach of 100 rows (27 um) below the nearest row. With
the reach of 70 um (259 rows), the stage places legally, the largest move
38.8 um::

    Place: setup_wns_ps -46.5
    Place: hold_wns_ps 26.7
    Place: cell_area_um2 9550.9
    Place: cells 90871

The worst setup paths run from ``admission/job_steps[9]`` to column 3's
slot table, about 250 um east through a chain of repair buffers; run
top-22 read +1.2 ps here. ``make check-floorplan-top`` passes every item:
strip cells of 8,668 um2 and the SRAMs fill 51.5% of the 39,805 um2
outside the array and the SRAM halos, with 883 um2 of cells in the
channels.

Clock tree
----------

::

    Clock: slow tile pins 728.5 ps (spread 3.9 ps), tile registers 1000.5 ps, strip registers 994.6 ps, SRAMs 929.6 ps (913.6 to 945.9 ps)
    Clock: fast tile pins 512.7 ps (spread 3.6 ps), tile registers 682.6 ps, strip registers 651.7 ps, SRAMs 616.7 ps (603.2 to 631.3 ps)

The stage's one-corner figures, before any hold repair:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -94.6 ps      +103.7 ps
Hold WNS               -130.6 ps     -84.3 ps
clk-aclk setup         +18.7 ps      +267.1 ps
clk-aclk hold          +26.2 ps      +8.0 ps
Scan enable hold       -161.3 ps     -101.8 ps
=====================  ============  ============

Global route
------------

With M6 at 0.15 (04:30 to 05:10), the router ran all 50 extra passes and
stopped::

    M2             1454596        262941           18.08%             1 /  0 /  3
    M3             2428395        481479           19.83%             0 /  1 /  1
    M4             1787059        351801           19.69%             1 /  0 /  3
    M6             1638745        325452           19.86%             2 /  0 / 133
    Total         10073163       1869036           18.55%             4 /  1 / 140
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%
    [ERROR GRT-0116] Global routing finished with congestion.

The gap no longer holds any overflow. Every gcell of the congestion report
lies at x = 250 to 270 um and y = 30 to 72 um, most of them at y = 53 um,
just above the halo of column 1's odd stack SRAM, west of the gap. The hit
return now stands there: 486 of its cells at x = 240 to 275 um and
y = 50 to 82 um, where the cells fill 38% of the rows, so the demand is
the buses that meet there from the four columns, not cell density. The
stage runs again on the same clock tree database with M6 at 0.10.

With M6 at 0.10 (from 05:13), the route cleared its overflow after 14
extra passes, in 9 minutes 23 seconds::

    M6             1860000        380479           20.46%             0 /  0 /  0
    Total         10294418       1774170           17.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1184098 um

That is 97,761 um less wire than run top-22's route. Before repair, setup
read -78.1 ps and hold -126.1 ps. Slew repair put 379 buffers on 224 nets,
and after its incremental route the timing repair started from -376.6 ps
(744 endpoints, ``hit_return/hit_out_data[44]``) and ended at -20.8 ps (5
endpoints). After the incremental route that follows, the stage's figures
read (``6_grt_slow.figures``, ``6_grt_fast.figures``, each corner alone):

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -102.9 ps     +147.2 ps
Setup TNS              -0.48 ns      0
Hold WNS               -136.3 ps     -89.4 ps
clk-aclk setup         -5.8 ps       +277.0 ps
clk-aclk hold          +33.6 ps      +12.3 ps
Scan enable hold       -162.4 ps     -98.3 ps
=====================  ============  ============

The worst setup path runs from ``hit_return/last_q[1]`` through the round
robin's choice, whose select nets each reach ten multiplexer cells (32.7 fF
behind one BUFx2), to ``hit_return/hit_out_data[5]``. On the guides, 99
signal nets have more than three times their half-perimeter plus 60 um
(218 in run top-22), the longest 386 um (773 um). Most of them start at
x = 243 to 250 um and y = 45 to 59 um: the passage between column 1's two
stack SRAMs, 10 um wide and walled in like the gap, where part of the hit
return now stands (``doc/figures/ciu_top_strip.png``, from
``make top-picture-strip``).

Hold
----

The port chains (396 s) put 637 cells on 257 ports (510 HB4xp67, 127
BUFx2). The repair, with the scan enable freed, started from -98.0 ps at
``status/closed_total_q[27]`` SE (714 endpoints) and ended there at the
same slack after 186 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The mend (137 s) then delayed the branches with setup room. The stage's
figures, each corner alone:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -78.5 ps      +73.7 ps
Setup TNS              -0.39 ns      0
Hold WNS               +6.6 ps       +6.0 ps
clk-aclk setup         -5.8 ps       +277.0 ps
clk-aclk hold          +33.6 ps      +12.3 ps
Scan enable hold       -162.4 ps     -98.3 ps
=====================  ============  ============

Why the repair stood still on the enable is not known yet.

A trial in a second checkout held the hit return's 852 named cells
(registers and clock gates) in an inclusive region over the band above the
SRAM row, x = 225 to 350 um, so that none would stand in the passage. Its
global placement stopped at once::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

It is not in the flow.

One-corner repair (``top-cross``)
---------------------------------

The stage that F3 added ran here for the first time on a top layout. FF
alone, hold repair with the scan enable freed (76 s): from -98.3 ps at
``registers/s_axi_bvalid`` SE (58 endpoints). SS alone, setup and then hold
repair (83 s): setup from -78.5 ps (16 endpoints, worst at
``admission/job_in_ready``) to -0.2 ps with 44 cells resized and 10
buffers, and its hold repair ended at -18.8 ps at
``column0/dispatcher/work_data_q[67]`` SE (RSZ-0064). The stage's figures,
each corner alone:

=====================  ============  ============
Figure                 SS alone      FF alone
=====================  ============  ============
Setup WNS              -0.2 ps       +127.5 ps
Setup TNS              -0.00 ns      0
Hold WNS               +6.6 ps       +3.5 ps
clk-aclk setup         +1.6 ps       +277.0 ps
clk-aclk hold          +33.6 ps      +12.3 ps
Scan enable hold       +21.0 ps      -11.4 ps
=====================  ============  ============

The scan enable's hold at FF is left at -11.4 ps. A probe on the stage's
database at FF alone, with the enable freed as the stage frees it, reads the
worst enable hold at ``registers/s_axi_rdata[9]`` SE (an ``aclk``
register), -11.4 ps, where the setup through the same pin has +1,983.6 ps,
far above the repair's setup margin of 400 ps at FF. So setup room does
not hold that repair back; its cause is open.

Correction, from a probe on the same database in the next session: the
stage's enable figure read the first path group alone (``aclk``). With
both groups, the enable's worst hold at FF is -15.8 ps, at ``aclk_gate``'s
test enable (``clk`` group), on 57 endpoints. The repairer also stood
still with a setup margin of 0 on the hold stage's database (-98.3 ps for
40 of 50 iterations), so setup room is not its cause. Commit 96f9a55 reads
both groups and adds a mend for the enable at FF (run top-24).

The detailed route (``make top-route NUM_CORES=4 TOP_TILE_DEP=``) started
at 06:03 on this database.

Detailed route, stopped
-----------------------

``make top-route`` from 06:03 on ten threads (peak 10.8 GB). Markers after
each pass (the router's log; the share from its report after each pass,
``6_route_drc.rpt-N.rpt``, counted in 20 um squares)::

    pass  markers  minutes  in x 240-340 um, y 40-80 um
    0      38,911   16.3
    1      24,381   19.9     19,659 of 24,349
    2      23,155   12.1     19,723 of 23,394
    3      16,418   22.0     16,236 of 16,453

Run top-18 stood at 260 after the same four passes. Nearly every marker
lies in one block: the passage between column 1's stack SRAMs and the band
above it and above the pin gap, where the hit return stands, the squares
at x 260 to 280 um, y 40 to 60 um (7,093) and x 240 to 260 um, y 40 to 60
um (3,243) the worst. Elsewhere in the top, 217 remain. Most are
end-of-line keep-out and spacing markers and shorts on M2 to M4. The route
was stopped during its fifth pass at 07:25, so no routed database was
written; pass 3 ran beside a CI run.

The cause is the same as in run top-22's global route, one step on: the
cells that served the pins moved out of the gap, and the hit return's
multiplexer with its select nets (each reaching ten cells behind one
buffer) now packs into the passage and the band just above the SRAM row,
where the SRAMs still block M1 to M4 on two sides. The next floorplan
needs to keep the hit return in the full-width band above the SRAM row,
for example with a fence that global placement accepts (the inclusive
region of the trial above stopped it) or with fewer rows in the passage's
upper part.

A trial in a second checkout, on the same floorplan, ran global placement
in its routability-driven mode (07:25). It reverted to the iteration of
least wire length at an overflow of 0.199 and inflated the cells by 2.46%.
Placement then read setup +1.5 ps and hold +18.5 ps (-46.5 ps and +26.7 ps
here), and a probe of three global route passes on its placed database
(M6 at 0.10) read 5 overflows in the strip against 17 on this run's, with
94 detouring nets against 115. After the clock tree (SS alone: setup
-114.7 ps, hold -114.6 ps), its global route stage ran all 50 extra passes
and stopped with 151 overflows (126 on M6), every one at x = 240 to 260 um,
y = 20 to 60 um: the passage between column 1's stack SRAMs. It is not in
the flow.

