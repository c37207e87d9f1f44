Top synthesis: Yosys crash in the FSM pass
==========================================

The first synthesis of ``ciu_top`` with ORFS stopped in Yosys::

    3.7.2. Executing FSM_EXTRACT pass (extracting FSM from design).
    Command terminated by signal 11

Diagnosis
---------

A short Yosys script that reads the top RTL and runs ``proc``, ``opt`` and
``fsm -nomap`` on each module alone crashes on ``ciu_hit_return`` only, whose
round-robin pointer ``last_q`` is taken for a state machine. With
``SYNTH_HIERARCHICAL = 1`` the ORFS script runs ``synth -run :fine`` without
``SYNTH_ARGS``, so ``-nofsm`` cannot reach it. Reading the SRAMs' or the tile's
Liberty as white boxes (``ADDITIONAL_LIBS``) crashed the same pass as well.

Fix
---

The top is synthesized flat with ``SYNTH_ARGS = -noabc -nofsm``, and with ``/``
as the hierarchy separator, so that the constraints' instance path
``aclk_gate/gate/GCLK`` holds in the flat netlist. The tile and the SRAMs are
taken as black boxes from their RTL (``SYNTH_BLACKBOXES``), and their Liberty
views are read only by the floorplan and later stages. The tile keeps
hierarchical synthesis, which gives the cell count by module.

========================  ===================  ===================
Setting                   Before               After
========================  ===================  ===================
``SYNTH_HIERARCHICAL``    1                    0
``SYNTH_ARGS``            -noabc               -noabc -nofsm
Macro views               ADDITIONAL_LIBS      SYNTH_BLACKBOXES
Result                    signal 11            netlist written
========================  ===================  ===================

``read_verilog`` keeps the separator inside escaped names, and OpenROAD finds
the clock gate's pin as ``aclk_gate/gate/GCLK``: the synthesis step read the
constraints without a warning.
