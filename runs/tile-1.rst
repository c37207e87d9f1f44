Tile run 1: first full tile netlist
===================================

The first run of the tile through ``make tile-place`` on the complete tile
RTL. Synthesis, floorplan and power grid finished. Placement was stopped in
timing repair after 30 minutes, so this run has no placed database.

Synthesis gave 95,430 cells and 11,487.6 um2 (5,665 flip-flops), against the
plan's 26,000 cells and 3,640 um2. The scan netlist is 11,900.6 um2, so the
floorplan sized a 131.868 x 192.510 um die. Power grid and supplies were clean::

    Floorplan: scan netlist 95430 cells, 11900.6 um2
    Floorplan: die 131.868 x 192.510 um, core 129.708 x 190.350 um
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Global placement, scan stitching and ``check_setup`` passed, and
``repair_design`` added 699 buffers. Timing repair then found 1,544 violating
endpoints::

    [INFO RSZ-0094] Found 1544 endpoints with setup violations.
    0* | ... | -583.012 | -473055.3 | -305823.5 | 1544 | distance/sum_6\[52\]$_DFF_P_/D

Diagnosis
---------

The misses come from the RTL, not from placement. With ideal wires (the
power grid database, no parasitics) the worst slack is already -409 ps and the
total -115.7 ns. The worst path runs from a multiplier's product register
(``multiplier[5].unit/product[3]``) through 38 cells to
``distance/power_0[49]``: the distance stage adds multiplier products in a
wide carry chain in the same cycle in which the product leaves its register.
The next worst endpoints are ``distance/power_1..6`` and ``distance/sum_6``,
all between -385 and -409 ps.

Fix
---

The RTL needs another pipeline stage in the distance stage's sums; that is
for the RTL, and the flow does not try to close 400 ps. The flow now bounds
timing repair (``repair_passes``, only the worst path, no last gasp), and the
CI run (``make ci-flow``) places without timing and without repair, since the
full placement of 90,000 cells takes over 30 minutes on four threads.

==================  ===========  ==================
Figure              This run     Plan
==================  ===========  ==================
Cells               95,430       26,000
Flip-flops          5,665        4,750
Scan netlist area   11,900.6     3,640 um2
Die                 131.9 x      73 x 97 um
                    192.5 um
WNS, ideal wires    -409 ps      about -44 ps
==================  ===========  ==================
