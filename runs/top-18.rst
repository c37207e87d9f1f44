Top run 18: run top-17's clock tree through global route, hold and detailed route
================================================================================

Run top-18 takes run top-17's database from its port buffer stage (the
stamps of ``1_synth`` to ``5_ports`` unchanged, commit 868febc's flow)
through the global route, hold and detailed route stages, with ``make
top-route NUM_CORES=4 TOP_TILE_DEP=`` from 01:27. Its clock tree is run
top-17's: the strip registers 59.4 ps after the tile registers at SS and
27.5 ps at FF.

Times::

    stage         start   end     minutes
    global route  01:27   02:11   44
    hold          02:11   02:37   26  (chains 717 s, repair 264 s, mend 313 s)

Global route stage
------------------

No overflow after the router's extra iterations, 20.20% of the resource,
1,203,976 um of wire (the same as run top-17's, whose stage was stopped in
its repair). Before repair, setup -116.7 ps and hold -135.4 ps. Slew
repair: 328 buffers on 223 nets, 20 resized. The setup repair ended at
-27.4 ps, endpoint TNS -112.1 ps on 10 endpoints, and its stage figures
(``6_grt.figures``) read setup -27.4 ps (TNS -0.16 ns), hold -135.4 ps,
SLVT 11.9%, clock latency 1004.8 ps at SS and 666.6 ps at FF.

The worst setup paths (``6_grt_setup.rpt``) are the scan input ports into
the row-0 tiles' scan inputs, timed in ``func`` with the port budget of
half a period::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: tile_c0_r0 (rising edge-triggered flip-flop clocked by clk)
                     1056.2 1056.2   clock network delay (propagated)
                      444.4 1500.7 v input external delay
     1   17.5   51.1   30.8 1531.5 v scan_in[0] (in)
     1   15.8   69.3   52.6 1584.0 v input294/Y (BUFx2_ASAP7_75t_SL)
                75.3   11.3 1595.4 v tile_c0_r0/scan_in[0] (ciu_tile)
                      637.3 1526.2   clock network delay (propagated)
                       68.8 1567.9   library setup time
                             -27.4   slack (VIOLATED)

The port's delay counts from the mean register arrival, which the strip's
late registers raise to 1056.2 ps at SS, while the tile's pin sees the
clock at 637.3 ps. No cell on the path can gain 27 ps; the cause is the
strip's offset from the tiles, which commit d27aaa1 takes up (run top-20).

Hold stage
----------

Port chains (``6_hold_ports.log``): 514 HB4xp67 in the first round and
316 BUFx2 in two more, 830 cells on 257 ports (run top-16: 846). Repair:
1,016 hold buffers on 1,049 endpoints, with the repairer's warning that
not every check came within its margin (RSZ-0064). Mend: 123 buffers in
six rounds; one path, into ``aclk_gate/gate/ENA``, has no pin with setup
room and stays at +5.6 ps. Stage figures (``6_hold.figures``): setup
-27.4 ps (TNS -0.20 ns), hold +5.6 ps at FF, SLVT 11.5%.

Every hold check at FF on the global routes is therefore at +5.6 ps or
more, the paths from ``hit_out_ready`` among them (-6.6 ps in run top-16);
with the skid register that port reaches only the output and skid
registers.
