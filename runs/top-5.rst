Top run 5: global route of run 4's tree, and the SRAM wall
===========================================================

This run takes the clock tree of run top-4 (RTL of commit 1233d36, the same
preliminary tile views) into the new port buffer stage and the global
route. It ran in a private build folder, four threads a stage. It did not
reach a routable state, and the top's floorplan changed because of it.

Port buffers
------------

``buffer_ports`` leaves out inputs under case analysis, so ``scan_en``
drove 10,319 scan flip-flops straight from its port, and ``s_axi_aresetn``
two loads. The new stage (``port_buffers.tcl``) put a buffer at each of the
two ports, and ``repair_design``, with the case analysis lifted, built the
enable's tree (161 buffers in two nets). The placement stage now does the
same for every later run.

Global route
------------

The first attempt read the tree's rule as run 4 wrote it: double width and
double spacing on 1,470 clock nets, every net whose loads are buffers, clock
gates or tiles, including the 531 gated roots of the strip. The router
overflowed and began to take the rule off nets one at a time
(``GRT-0273``), and the attempt was stopped. The rule is now on the 38
trunk nets only (the clock port's net and the nets that the trunk's buffers
drive), at double spacing and the layers' own width.

The second attempt still overflowed from the start. A diagnostic global
route of two iterations with congestion allowed read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1412821        211532           14.97%             2 /  0 / 401
    M3             2362967        412469           17.46%             0 /  4 / 12
    M4             1744081        289037           16.57%             4 /  0 / 2742
    M5             1782008        303857           17.05%             1 /  3 / 256
    M6             1352147        268983           19.89%             5 /  1 / 2283
    M7              883474         38614            4.37%             0 /  0 /  0
    Total          9537498       1524492           15.98%            12 /  8 / 5694

The overflow is on the horizontal layers. Of the 4,110 units of overflow
that its congestion report lists by cell, 3,986 lie between x = 360 and
400 um, and 3,696 below y = 50 um: over column 2's stack
SRAMs (x 377.2 to 393.9 um) and the 5.3-um gap to column 3's record SRAM.
Each column's two stack SRAMs stood one on the other from y = 2.16 to
86.16 um, the strip's whole height, and their obstructions cover M1 to M4,
so a wire that crosses a column's east edge in the strip has only M6. The
full stage ran its 50 extra iterations without clearing the overflow, then
began to take the rule off the trunk nets, and was stopped after 55
minutes.

The placement explains why that wall above all: placed by wire length, the
strip's registers lean towards the middle of the die, where the 332 south
pins are. Registers of each column by 66-um band of x::

    band (um)   0-66  66-132  132-198  198-264  264-330  330-396  396-462  462-528
    column 0     241     297     1816        6        -        -        -        -
    column 1       -       -      610     1750        -        -        -        -
    column 2       -       1        -        1     1289     1070        -        -
    column 3       -       -        2        1        6     1115     1002      234

1,115 of column 3's 2,360 registers stand between x = 330 and 396 um, that
is west of column 2's wall (377.2 to 393.9 um) but for its last 2 um, away
from column 3's SRAMs and tiles, and the band from 440 to 500 um, between
column 3's SRAMs, was nearly empty (under 11% of its area in cells).

Inclusive regions for each column's named cells, from wall to wall, were
tried in a private placement: the global placer made the regions hard and
gave the cells outside them a negative target density, since the regions
covered the whole strip, and diverged at its first iteration (``GPL-0304``).
The regions were taken out again.

Decision
--------

The two stack SRAMs of each column now stand 14.04 um apart
(``top_stack_gap``), which gives every column's east edge a band of M2, M4
and M6 across the strip, and raises the tile array by as much. The die
becomes 530.496 x 862.380 um, 1.626 tall per wide. The top is placed,
built and routed again from its floorplan in run top-6.
