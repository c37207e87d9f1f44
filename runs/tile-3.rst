Tile run 3: LVT and RVT synthesis, full placement
=================================================

The tile through ``make tile-place`` after the changes of run 2 and the CI
runs: synthesis with LVT and RVT only, SLVT kept from repair, and bounded
timing repair. The floorplan figures in the floorplan document come from this
run::

    Scan: replaced 5760 flip-flops by SDFH
    Floorplan: scan netlist 81279 cells, 10507.8 um2
    Floorplan: die 124.416 x 180.630 um, core 122.256 x 178.470 um
    Floorplan: 406 pin pairs on M5 from x = 40.380 to 83.388 um, clock at x = 61.884 um
    Constraints: check_setup is clean
    [INFO RSZ-0094] Found 1826 endpoints with setup violations.
    Place: setup_wns_ps -392.9
    Place: setup_tns_ps -214709.8

The floorplan check passed every item but utilization::

      FAIL  placed utilization 54.9% lies between 44% and the routed target 54%

Diagnosis
---------

The worst path (-393 ps) runs from a multiplier's product register
(``multiplier[3].unit/product[1]``) through 30 cells to
``distance/scaled_0[52]``: the distance stage rounds and adds the product in
the cycle after the multiplier's final adder, so a 54-bit carry chain and the
rounding adder stand in one cycle. The next endpoints are
``distance/scaled_1..3`` and paths from the frame counter ``phase`` through
the operand selection, all within 10 ps. Without SLVT the worst slack is
43 ps worse than in run 2, on a netlist that also changed.

Utilization again ends above 54% (cells grew 13.9% from the scan netlist to
placement, against the 12% allowed up to routing), for the reason given in
run 2.

==========================  ==============  ==============
Figure                      Run 2           Run 3
==========================  ==============  ==============
Synthesis Vt                L, R, SL        L, R
Scan netlist area           11,147.6 um2    10,507.8 um2
Cells placed (with taps)    110,051         100,548
Cell area (with taps)       12,810.9 um2    11,970.9 um2
Utilization, placed         55.3%           54.9%
Setup WNS, SS               -350.0 ps       -392.9 ps
Setup TNS, SS               -184,952 ps     -214,710 ps
Hold WNS, ideal clocks      -9.1 ps         -9.7 ps
SLVT                        23.8%           0.0%
Scan flip-flops             5,619           5,760
Global route overflow       not run         not run
==========================  ==============  ==============

The abstract views (LEF, and Liberty at SS, TT and FF, each in its own
session) were written from this database by ``flow/scripts/views.tcl``. Not
checked: global routing and overflow, and the views themselves at the top,
whose power grid does not build yet.
