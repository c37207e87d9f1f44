Top run 6: stack SRAMs parted, placement, clock tree and global route
=====================================================================

This run takes the top from its floorplan again with the change that run
top-5 called for: each column's two stack SRAMs stand 14.04 um apart
(``top_stack_gap``). It uses the RTL of commit 1233d36 and the preliminary
tile views of run top-4 (placement estimates of tile run 6, mean register
arrival 297.6 ps at SS and 171.2 ps at FF). It ran in a private build
folder, four threads a stage, and was still in the global route's repair
when the session's work was landed.

Floorplan and placement
-----------------------

The die is 530.496 x 862.380 um (1.626 tall per wide), 14.04 um taller than
in run top-4. Placement by wire length buffered ``scan_en`` (10,319 loads)
and ``s_axi_aresetn`` at their ports, which the port buffer stage then found
done. Tie fan-out was not yet split in this run::

    Place: setup_wns_ps -114.3
    Place: hold_wns_ps 13.8
    Place: cell_area_um2 8855.7
    Place: cells 86619

Clock tree
----------

The trunk reaches the 16 tile pins at 678.8 ps at SS with a spread of
1.5 ps (485.8 ps and 1.3 ps at FF). Seven delay buffers take the strip's
registers to 974.5 ps, 1.9 ps ahead of the tile's registers as the
preliminary views give them, and 15 take the SRAMs to 925.1 ps, 49.4 ps
ahead of the strip. The rule stays on the 38 trunk nets, at double spacing.

Global route
------------

The global route has no overflow, in 6.5 minutes, where run top-5 had not
cleared its overflow after 50 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1550067        242721           15.66%             0 /  0 /  0
    M4             1916374        291943           15.23%             0 /  0 /  0
    M6             1469947        180459           12.28%             0 /  0 /  0
    Total         10425777       1478178           14.18%             0 /  0 /  0

A first repair on the global routes, with both corners loaded, stood at
-326.7 ps after setup repair, at ``registers/s_axi_rdata[31]`` (a path from
clk into aclk), and its hold repair of 2,828 endpoints made no step in 55
minutes. On placement estimates with the slow corner alone, the same path
reads -59.0 ps, since with both corners loaded aclk takes one corner's
latency up to its gate at the other. The stage was started again with the
clk-aclk crossings left out of the two-corner repair, for a repair with one
corner loaded later. Before repair it read -321.7 ps setup and -156.8 ps
hold, so the clk-aclk crossings are not the whole of it. After
``repair_design``, setup repair began at -205.4 ps and ended at -108.0 ps
(worst endpoint ``scan_out[7]``), and hold repair began at -140.6 ps, at
column 2's stack SRAM address inputs.

The worst path with the slow corner alone on placement estimates, after the
crossings, runs from ``tile_c0_r0``'s ``result_out[77]`` into
``column0/manager/steps_exhausted_q`` at -193.3 ps. The tile pin is clocked
at 718.8 ps and the tile's view gives 548.8 ps from its clock pin to the
output. A buffer tree that takes the bit to ten loads adds 271 ps, and the
register is clocked at 882.8 ps, 92 ps before the strip's mean. The routed
tile's views give 251.4 ps of register arrival at SS, 46 ps less than the
preliminary views that this tree was balanced to, so the top's tree is to be
balanced again to the routed tile.

Not run
-------

The global route's hold repair had not ended when the session's work was
landed, so there is no detailed route, GDS or sign-off run of the top. In
run top-6's first attempt the same hold repair made no step in 55 minutes.
