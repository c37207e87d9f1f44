Top run 17: skid register, south pins clear of the straps, kept reset stages
============================================================================

Run top-17 builds the top from synthesis on the signed-off tile's views
(run tile-16, ``build/ciu_tile/views``) with ``make top-route NUM_CORES=4
TOP_TILE_DEP=``. It takes up the causes that run top-16 left
(``top-16.rst``): the hit return's skid register, the south pins clear of
the strip grid's M5 strap pairs, and port chains with fewer cells (commit
e8e561c).

First attempt: one reset register for the whole strip
-----------------------------------------------------

Started at 23:02 on commit e8e561c. Placement ended at setup -91.5 ps
(TNS -494.0 ps), against -10.2 ps in run top-15 (``4_place_setup.rpt``)::

    Startpoint: column2/rst_n_base$_DFF_P_
    Endpoint: column3/manager/limit_event$_SDFF_PN0_
      ... 14 buffers and two gates ...
                             -91.5   slack (VIOLATED)

The synthesized netlist held one flip-flop, ``column2/rst_n_base``, for the
four columns' base reset registers and the strip's ``rst_n_strip``: all
five sample ``rst_n_pin``, and flat synthesis merged them. The one
register then drove every column's reset across the strip. Which copy
survives a merge follows the netlist's order, so run top-15's single copy
may have stood better placed; its placement read -10.2 ps.

The stage was stopped in its clock tree. The column base register is now
a module of its own, ``ciu_reset_stage``, which synthesis keeps
(``SYNTH_KEEP_MODULES``). A small Yosys case showed that ``(* keep *)`` on
the register alone does not stop the merge.

Second attempt
--------------

Started at 23:28. Synthesis keeps ``column0/base_reset`` to
``column3/base_reset`` and ``rst_n_strip`` as five flip-flops. The
floorplan puts the 332 south pins from x 263.6 to 298.5 um, clear of the
M5 strap pairs.
