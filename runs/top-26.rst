Top run 26: a second ECO round, one corner a session
====================================================

Run top-26 takes run top-25's routed ECO database (``6_eco.odb``) through the
second ECO round of commit 049599c: ``make -o top-eco -o tile-gds -o
tile-views top-eco2-grt NUM_CORES=4 TOP_TILE_DEP=`` (FF, then SS on the FF
session's database), ``top-eco2`` from 17:59, and
``top-gds top-views`` (mesh, final, GDS and views) from 19:18. A partial sign-off
(slack and electrical) came first, then a whole one; it is not signed
off.

Why
---

Run top-25's two-corner ECO left the paths between ``clk`` and ``aclk`` out,
and sign-off read the ``aclk`` group's setup at -3.4 ps and the scan
enable's hold at -21.1 ps at FF into the AXI4-Lite registers; slew stood
over the limit on 54 to 91 pins, the worst behind two buffers that the
setup repair had cloned after the slew repair.

Repair
------

``flow/scripts/top_eco_corner.tcl``, each session extracting the wires that
its database holds (the SS session's lacks those of the nets that the FF
session changed)::

    ECO fast: extracted wires, setup 86.4 ps, hold -3.3 ps, between clk and aclk setup 285.5 ps and hold 6.9 ps, scan enable hold -22.6 ps, 91 slew and 0 capacitance violations
    ECO fast: 388 strip registers reached by the tiles' outputs, 10.0 ps more hold uncertainty
    ECO fast: after the slew and capacitance repair, setup 86.4 ps, hold -3.3 ps, between clk and aclk setup 285.5 ps and hold 6.9 ps, scan enable hold -22.6 ps, 41 slew and 0 capacitance violations
    ECO fast: after the hold repair, setup 86.4 ps, hold 6.1 ps, between clk and aclk setup 285.5 ps and hold 6.9 ps, scan enable hold 7.8 ps, 41 slew and 0 capacitance violations
    ECO fast: 60768 unchanged cells held in place
    ECO fast: 62 cells changed, 124 nets to route again
    ECO fast: wrote 6_eco2_fast.odb
    ECO slow: extracted wires, setup -109.5 ps, hold 7.3 ps, between clk and aclk setup -4.4 ps and hold 38.0 ps, scan enable hold 15.8 ps, 5 slew and 0 capacitance violations
    ECO slow: 388 strip registers reached by the tiles' outputs, 10.0 ps more hold uncertainty
    ECO slow: after the slew and capacitance repair, setup -109.5 ps, hold 7.3 ps, between clk and aclk setup -4.4 ps and hold 38.0 ps, scan enable hold 15.8 ps, 2 slew and 0 capacitance violations
    ECO slow: after the setup repair, setup 8.1 ps, hold 2.7 ps, between clk and aclk setup 10.4 ps and hold 38.0 ps, scan enable hold 15.8 ps, 1 slew and 0 capacitance violations
    ECO slow: after the second slew and capacitance repair, setup 8.1 ps, hold 2.7 ps, between clk and aclk setup 10.4 ps and hold 38.0 ps, scan enable hold 15.8 ps, 1 slew and 0 capacitance violations
    ECO slow: after the hold repair, setup 8.1 ps, hold 6.6 ps, between clk and aclk setup 10.4 ps and hold 38.0 ps, scan enable hold 15.8 ps, 1 slew and 0 capacitance violations
    ECO slow: 60809 unchanged cells held in place
    ECO slow: 57 cells changed, 120 nets to route again
    ECO slow: wrote 6_eco2_grt.odb

The FF session's extracted figures equal sign-off's of run top-25 (hold
-3.3 ps against -3.2 ps, the enable's hold -22.6 ps against -21.1 ps, 91
slew violations at FF). At SS the session read 5 slew violations where
sign-off had read 54: the nets that the FF session changed have no wires
there and read as pin loads.

Before each repair the log prints ``[WARNING EST-0027] no estimated
parasitics. Using wire load models.`` (2 in the FF session, 4 in the SS
session, 3 in run top-25's ECO). The resizer's own slew and load figures
then come from wire load models, not from the extracted SPEF that the
timer reads: the FF session's slew repair found 14 slew violations
(``RSZ-0034``) where the timer counted 91, and run top-25's found 430 of
782. This was read from the logs; the resizer's parasitics were not
inspected further.

Route, mesh and final
---------------------

Every signal wire was taken off and the top routed again on the guides:
0 markers after 15 passes, 72.5 minutes, peak 13.2 GB::

    pass     0      1      2      3    4    5    6    7    8    9   10  11  12  13  14
    markers  21,663 6,904  6,025  1,096 620 433  292  229  198  161  103 22  12  12  0

The mesh stage added the same 258 M8 and 156 M9 straps as in run top-25.

Partial sign-off
----------------

``signoff run signoff/ciu_top.toml --only slack,electrical -j 10 --out
build/signoff/ciu_top_eco2`` from 19:23 to 19:39 (the pending rows of run
top-25 in force)::

    OPEN  electrical   7 of 13 items passed, 930 s
            fail slew/func/SS: 29 pins over; worst clone5598/A 0.4175 ns (at most 0.32), clone5599/A 0.4175 ns (at most 0.32)
            fail slew/func/TT: 26 pins over; worst clone5598/A 0.4198 ns (at most 0.32), clone5599/A 0.4198 ns (at most 0.32)
            fail slew/func/FF: 43 pins over; worst clone5598/A 0.4376 ns (at most 0.32), clone5599/A 0.4376 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed, 931 s
            fail setup/func/SS: -0.093929 ns (at least 0), hit_out_ready to hit_return/record_release[3]$_SDFF_PN0_/D; 67 of 30498 endpoints miss, by 2.295 ns in all
            fail setup/shift/SS: -7.6426 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 3700 of 42440 endpoints miss, by 3003 ns in all
            fail setup/shift/TT: -5.7338 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 2342 of 42440 endpoints miss, by 789.7 ns in all
            fail setup/shift/FF: -4.5743 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 399 of 42440 endpoints miss, by 53.94 ns in all
    SIGNOFF PARTIAL ciu_top (not signed off): 0 passed; open: slack, electrical

(the shift-mode slew lines repeat the functional ones and are cut here).

- Hold is met in both modes at every corner (worst +5.1 ps at FF); the
  ``aclk`` group's setup reads +4.4 ps at SS (run top-25: -3.4 ps).
- Setup in the functional mode: -93.9 ps at SS, 67 endpoints, again from
  ``hit_out_ready`` (run top-25: -127.7 ps).
- Slew: 29, 26 and 43 pins over at SS, TT and FF, the worst still at the
  two cloned buffers (0.438 ns at FF). Against run top-18's listing (270,
  22 and 52 pins, worst 0.425 ns) the count at TT and the worst slew at FF
  are still higher.

Whole sign-off
--------------

``signoff run signoff/ciu_top.toml -j 10 --record --out
build/signoff/ciu_top`` from 20:13 to 21:54 (excerpt in
``runs/top-26-signoff.txt``, figures in ``runs/signoff.csv``): SIGNOFF
FAIL, 26 checks passed, ir failed, slack and electrical open with the
figures above.

- Static drop on VDD: 2.0241% (14.2 mV at ``clkbuf_1_1_1_clk_strip``,
  333.936, 57.51 um) against 2%, with the same workload power as run
  top-25 (704.5 mW), which had read 1.9916% at the same buffer. VSS passes.
- Read per rail from sign-off's ``ir/VDD.voltage.csv``: over the SRAMs'
  width every rail reads under 3 mV but two, the rail at y 57.51 um above
  the record SRAMs (14.2 mV over column 2's) and the rail at y 52.65 um
  above the stack SRAMs (13.1 mV over column 3's). The strip's M5 straps
  end at the SRAM halo (y 57.492 um above a record SRAM), 0.018 um short of
  the via enclosure of that first rail, so the rail has no M2-M5 via over
  the SRAM's width. The next rails up read 1.7 mV.
- Sign-off's own VDD script, run on a copy of this run's sign-off layout
  with ``flow/scripts/top_rail_vias.tcl`` applied (58 VDD rails joined):
  0.97% (6.78 mV at ``clkbuf_6_2__f_clk_strip``, 78.9, 10.5 um).

No flat timing, layout, scan or hand-off check was run on this top. Run
top-27 takes its routed database further.
