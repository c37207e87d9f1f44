Tile run 4: placement of the shortened RTL
==========================================

The tile through ``make tile-place`` on the RTL of commit 2af8012 ("Shorten
the tile's long paths"), with the flow settings of run 3. It is the first
placement after the multipliers, the distance stage, the divider stages and
the buffer head were rebuilt::

    Place: setup_wns_ps -130.0
    Place: setup_tns_ps -34557.2
    Place: hold_wns_ps -10.8
    Place: cell_area_um2 11376.3
    Place: core_area_um2 21952.7
    Place: cells 94068
    Place: flops 5972
    Place: slvt_pct 0.0

Diagnosis
---------

The worst path (-130 ps) starts at a distance register
(``distance/sum_2[13]``), adds G's sum and carry words in the hull, and ends
at ``hull/zero[2]`` after a chain of four OR5 cells that ABC built for the
zero test of the rounded coefficient::

     2    1.5   28.6   55.8  526.0 v hull/_08988_/Y (OR5x1_ASAP7_75t_L)
     2    1.8   31.4   63.8  589.8 v hull/_09017_/Y (OR5x1_ASAP7_75t_L)
     2    1.8   30.9   63.8  653.5 v hull/_09025_/Y (OR5x1_ASAP7_75t_L)
     3    2.4   36.8   68.4  721.9 v hull/_09026_/Y (OR5x1_ASAP7_75t_L)
                             956.9   data arrival time

The next commit (6cec236, "Close the hull clip's long paths") removes that
chain: the signs and the zero test now come from one carry-save layer over
G + 2^16 and G - 2^16 - 1. With ideal wires it took the tile's TNS from
-5.08 ns to -1.26 ns, leaving the subdivision's Taylor sums as the worst
paths. This placement predates it, so the next placement run judges that
commit.

=======================  ==============  ==============
Figure                   Run 3           Run 4
=======================  ==============  ==============
Setup WNS, SS            -392.9 ps       -130.0 ps
Setup TNS, SS            -214.71 ns      -34.56 ns
Hold WNS, ideal clocks   -9.7 ps         -10.8 ps
Cell area                11,970.9 um2    11,376.3 um2
Cells with taps          100,548         94,068
Flip-flops               5,760           5,972
Placed utilization       54.9%           51.8% [1]
SLVT                     0.0%            0.0%
=======================  ==============  ==============

Not run: global route (no overflow figure), the floorplan check on this
database, and a layout picture of this run.

[1] Cell area over core area, without taps; run 3's figure is the floorplan
check's, which counts taps.
