Integration notes
=================

These notes tell you what the GPU must provide around ``ciu_top`` and what it
receives. The ports, records and registers are in the interface specification.

Clocks
------

Drive ``clk`` at 1.125 GHz on the west edge. Drive ``axi_clk_en`` from a
register on ``clk`` that is high in every second cycle and in phase with the
GPU's own AXI4-Lite clock, so that ``aclk`` inside the unit has the same rising
edges as that clock. There is no asynchronous clock and no synchronizer.

Port timing
-----------

Every port budget counts from the mean clock arrival at the unit's own port
registers, at each corner. The GPU's registers that drive ``job_in`` and
receive ``hit_out`` must be clocked at that arrival. Their budgets outside the
unit are:

==================  ==============================================
Ports               Time outside the unit, of the 888.888 ps cycle
==================  ==============================================
``job_in_*``        330 ps, both directions
``hit_out_*``       445 ps, both directions
``s_axi_*``         710 ps, against ``aclk``
``rst_n``,          444 ps
``axi_clk_en``
==================  ==============================================

The mean arrival at each corner comes from the routed top's clock tree and is
not yet measured. It will be given here with the run that measured it.

Resets
------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``s_axi_aresetn`` for at
least 2 ``aclk`` cycles, both from registers. Either may be used alone. The
interface specification says what each does.

Inputs
------

The clip works on integer mantissas. Choose the shared exponent so that the
largest coordinate magnitude of a segment lies near the top of the 16-bit
range. Parameter precision near a simple root is about 2^-8 / |x'| of the
interval, where x' is the segment's speed in mantissa units, so a poorly
normalized segment loses precision and, at the smallest tolerances, can lose a
root (finding F1 of the design review).

Power
-----

The top's grid is M8 and M9. VDD and VSS enter from the GPU's bumps, on a
50 um pitch each, staggered. The IR-drop limit is shared out as 1.0% inside the
tile and 2.0% in the top.

Hand-off views
--------------

``make views`` builds the views for each level: GDS, LEF abstract, Liberty at
the slow, typical and fast corners (each written in a session of its own),
netlist, SPEF and the SDC of each mode.
