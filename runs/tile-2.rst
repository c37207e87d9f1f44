Tile run 2: full placement of the tile
======================================

The tile through ``make tile-place``, with timing repair bounded as decided in
run 1, on a later tile netlist. The placement stage wrote its database and
then stopped in its figure report (the script had been edited while the run
was reading it), so the figures below come from that database and its report.
Run 3 repeats the stage.

Synthesis gave 87,556 cells and 10,737.9 um2, 5,619 flip-flops and 59 clock
gates. The floorplan and the power grid::

    Scan: replaced 5619 flip-flops by SDFH
    Floorplan: scan netlist 87556 cells, 11147.6 um2
    Floorplan: die 127.926 x 186.300 um, core 125.766 x 184.140 um
    Floorplan: scan netlist fills 48.1% of the core
    Floorplan: 406 pin pairs on M5 from x = 42.684 to 85.692 um, clock at x = 64.188 um
    Power: every supply pin is connected

Placement, stitching and repair::

    Scan: chain scan_in[0] -> scan_out[0] (north) holds 1404 flip-flops
    Constraints: check_setup is clean
    [INFO RSZ-0094] Found 1381 endpoints with setup violations.
    final | 0 | 2724 | 0 | 0 | 0 | +0.0% | -352.829 | -314800.6 | -187565.2 | 1363 | multiplier\[3\].unit/high_part\[38\]$_DFF_P_/D

Diagnosis
---------

Timing. The worst path (-350 ps) starts at the frame counter ``phase[10]``,
selects the multiplier operands in ``operands`` (an OR4 and three fan-out
buffers) and runs through the radix-4 recoding and the carry-save tree of
``multiplier[5]`` to ``high_part[37]``: 37 cells in one cycle. The next paths
end in the other multipliers and in ``distance/scaled_2``, all within 3 ps of
the worst. The operand selection and the partial products need a register
between them. This is for the RTL. Placement and repair cannot recover 350 ps.

Utilization. Cells grew 14.9% from the scan netlist (11,147.6 um2) to the
placed tile (12,810.9 um2 with taps), above the 12% that the outline allows
up to routing, so the placed tile is at 55.3% before the clock tree and hold
buffers. ``scripts/check_floorplan.tcl`` fails it. The growth follows the
timing miss, as the repair adds buffers on failing paths, so the allowance
is kept until the RTL meets the clock.

Vt. The placed tile is 23.8% SLVT, but the netlist before repair is 30.7%
(the CI run on the same netlist, 90,630 cells with taps). Synthesis with
LVT, RVT and SLVT takes SLVT above the specification's 28% on its own, so the
tile is now synthesized with LVT and RVT only, and repair gets no SLVT.

==========================  ==============
Figure                      Run 2
==========================  ==============
Cells placed (with taps)    110,051
Cell area                   12,810.9 um2
Utilization, placed         55.3%
Setup WNS, SS               -350.0 ps
Setup TNS, SS               -184,952 ps
Hold WNS, ideal clocks      -9.1 ps
SLVT                        23.8%
Scan flip-flops, chains     5,619 in 4
Global route overflow       not run
==========================  ==============
