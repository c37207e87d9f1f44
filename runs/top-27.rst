Top run 27: a third ECO round on the extracted wires, and the rails above the SRAMs joined
========================================================================================

Run top-27 takes run top-26's routed database (``6_eco2.odb``) through the
third ECO round of commit d774346 and the rail stage of commit 70675af:
``make -o top-eco2 -o tile-gds -o tile-views top-eco3-grt NUM_CORES=4
TOP_TILE_DEP=`` (FF, then SS on the FF session's database) from 20:50,
then ``top-rail-vias`` and ``top-eco3`` from 21:27, and ``top-gds
top-views`` (mesh, final, GDS and views) from 23:10.

Why
---

- Run top-26's whole sign-off failed the static drop on VDD (2.0241%, at
  a strip clock buffer on the first rail above column 2's record SRAM),
  and left setup at -93.9 ps at SS from ``hit_out_ready`` and 29, 26 and
  43 pins over the slew limit at SS, TT and FF (``runs/top-26.rst``).
- The first two ECO rounds' resizer judged nets by their pin loads
  (``EST-0027`` before each repair): the FF session of run top-26 found 15
  of the 43 slew violations that the timer counted, none of them on the
  scan enable's net ``net2961``, and the SS session left ``hold6090`` (a
  BUFx2 driving 15.5 fF from ``hit_out_ready``) at 142 ps.
- On run top-26's final database, the top's constraints read before the
  SPEF put the mean register clock arrival that the port budgets use at
  943.4 ps at SS; read after it, at 963.3 ps, as in sign-off. The worst
  input path then read -74.1 ps, and -93.9 ps as sign-off reads it.

Repair
------

``flow/scripts/top_eco_extracted.tcl``: the SPEF is read before the
constraints, the resizer's estimate source is set to placement without
estimating (the stage stops if any figure moves when it is set), the SS
session estimates the nets that the FF session changed, and loads that
stay over 85% of the slew limit get a buffer of their own::

    ECO fast: extracted wires, setup 122.5 ps, hold 4.9 ps, between clk and aclk setup 286.4 ps and hold 7.3 ps, scan enable hold 11.8 ps, 43 slew and 0 capacitance violations
    ECO fast: estimate source set to placement, setup 122.5 ps, hold 4.9 ps, between clk and aclk setup 286.4 ps and hold 7.3 ps, scan enable hold 11.8 ps, 43 slew and 0 capacitance violations
    ECO fast: 14 load buffers, 0 nets with loads over the lowered slew limit left
    ECO fast: after the slew and capacitance repair, setup 122.5 ps, hold 4.9 ps, between clk and aclk setup 286.4 ps and hold 7.3 ps, scan enable hold 11.8 ps, 0 slew and 0 capacitance violations
    ECO fast: after the hold repair, setup 122.5 ps, hold 6.0 ps, between clk and aclk setup 286.4 ps and hold 7.3 ps, scan enable hold 11.8 ps, 0 slew and 0 capacitance violations
    ECO fast: 35 cells changed, 70 nets to route again
    ECO slow: extracted wires, setup -92.9 ps, hold 16.3 ps, between clk and aclk setup 3.3 ps and hold 38.7 ps, scan enable hold 29.0 ps, 2 slew and 0 capacitance violations
    ECO slow: estimate source set to placement, setup -92.9 ps, hold 16.3 ps, between clk and aclk setup 3.3 ps and hold 38.7 ps, scan enable hold 29.0 ps, 2 slew and 0 capacitance violations
    ECO slow: 70 nets without wires on placement estimates
    ECO slow: 73 load buffers, 5 nets with loads over the lowered slew limit left
    ECO slow: after the slew and capacitance repair, setup -92.9 ps, hold 17.5 ps, between clk and aclk setup 3.3 ps and hold 38.7 ps, scan enable hold 29.0 ps, 0 slew and 0 capacitance violations
    ECO slow: after the setup repair, setup -23.1 ps, hold 0.7 ps, between clk and aclk setup 9.1 ps and hold 38.7 ps, scan enable hold 29.0 ps, 0 slew and 0 capacitance violations
    ECO slow: after the hold repair, setup -23.1 ps, hold 18.1 ps, between clk and aclk setup 9.1 ps and hold 38.7 ps, scan enable hold 29.0 ps, 0 slew and 0 capacitance violations
    ECO slow: 113 cells changed, 205 nets to route again

- The SS session reads the extracted setup as sign-off does (-92.9 ps;
  run top-26's session had read -109.5 ps with the port budgets of an
  unextracted arrival and the FF session's nets at their pin loads).
- The resizer's slew repair now finds what the timer counts: 15 slew
  violations at FF with the margin, 71 at SS (``RSZ-0034``).
- The setup repair's last misses, -23.1 ps, are ``scan_in[7]`` and
  ``scan_in[1]`` into the row-0 tiles' ``scan_in`` pins in the functional
  mode. Their port nets read 29.2 fF and 88.5 ps on placement estimates
  once the repair had changed their input buffers.
- A weakness of ``split_slow_loads``: where a single load stays over the
  lowered limit because of its wire, a buffer at the load does not help,
  and each pass adds one more. Five dispatcher nets
  (``column0/dispatcher/work_data_q[18]`` and ``[99]``,
  ``column2/dispatcher/work_data_q[55]``, ``[56]`` and ``[64]``) got three
  BUFx12f buffers in series, 15 of the 87 load buffers.

``flow/scripts/top_rail_vias.tcl`` then joined 58 VDD rails, the first
above each SRAM's halo, to the M5 straps (``runs/top-26.rst`` gives the
cause).

Route, mesh and final
---------------------

Every signal wire was taken off and the top routed again on the guides:
0 markers after 30 passes, 94 minutes on ten threads, peak 11.1 GB. A
``.ci/run`` on another clone ran beside the first 50 minutes::

    pass     0       1      2      3      4    5    6    7    8    9    10   11-15     16-18  19-28  29
    markers  29,642  7,787  6,254  1,264  898  591  458  396  377  350  231  68 to 61  2      1      0

The mesh stage added the same 258 M8 and 156 M9 straps as in runs top-25
and top-26.

Sign-off
--------

``signoff run signoff/ciu_top.toml -j 10 --record --out
build/signoff/ciu_top`` from 23:14 to 00:40 (excerpt in
``runs/top-27-signoff.txt``, figures in ``runs/signoff.csv``; the pending
rows of run top-25 in force): SIGNOFF OPEN, 27 checks passed, slack and
electrical open::

    OPEN  electrical   7 of 13 items passed, 2735 s
            fail slew/func/SS: 30 pins over; worst eco3_split6167/A 0.5334 ns (at most 0.32), eco3_split6150/A 0.5064 ns (at most 0.32)
            fail slew/func/TT: 12 pins over; worst eco3_split6167/A 0.3819 ns (at most 0.32), eco3_split6150/A 0.3624 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst clone5598/A 0.3557 ns (at most 0.32), clone5599/A 0.3557 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed, 2736 s
            fail setup/func/SS: -0.066301 ns (at least 0), hit_return/hold[3].read_q$_SDFF_PN0_/QN to hit_return/hit_out_data[6]$_DFF_P_/D; 46 of 30498 endpoints miss, by 0.9385 ns in all
            fail setup/shift/SS: -7.7113 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 3952 of 42440 endpoints miss, by 3143 ns in all
            fail setup/shift/TT: -5.7994 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 2394 of 42440 endpoints miss, by 845.4 ns in all
            fail setup/shift/FF: -4.6414 ns (at least 0), scan_en to tile_c3_r3/scan_en_in; 586 of 42440 endpoints miss, by 86.77 ns in all
    PASS  ir           2 of 2 items passed, 3042 s
    SIGNOFF OPEN ciu_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

(the shift-mode slew lines repeat the functional ones and are cut here).

- Static drop: 0.98% on VDD (6.85 mV at ``clkbuf_6_2__f_clk_strip``, 78.9,
  10.5 um, beside column 0's record SRAM) and 1.53% on VSS (10.74 mV at
  column 3's odd stack SRAM), against 2%. Run top-26: 2.02% on VDD.
- Hold is met in both modes at every corner (worst +5.4 ps at FF), and so
  is every path between ``clk`` and ``aclk``.
- Setup in the functional mode: -66.3 ps at SS, 46 endpoints, met at TT
  (+76.5 ps) and FF. The worst path runs from ``hit_return/hold[3].read_q``
  through ``_59471_``, a NAND2x1_R that drives 26.9 fF to
  ``eco3_split6175``, the BUFx12f that ``split_slow_loads`` put at its
  single load; the NAND's output slew is 446 ps and the two cells take
  233 and 155 ps (our extraction, the same figure as sign-off's).
- Slew: 30, 12 and 12 pins over at SS, TT and FF, no capacitance miss.
  Of the 30 at SS, 21 are the inputs of load buffers of the third round
  or their drivers' outputs, on 17 NAND2x1, INVx1 and flip-flop drivers;
  the rest are on ``wire6094``'s net (``clone5598/A`` and the column 0
  ``tolerance_q[3]`` D pins). Against run top-18's listing (270, 22 and 52
  pins, worst 0.425 ns at SS and 0.356 ns at FF) the counts are lower at
  every corner and the FF worst is 0.3557 ns, but the SS worst, 0.533 ns,
  is higher.
- On estimates the round had read -23.1 ps and no slew violation. The
  buffers at single loads add their input to the far end of the same
  wire, and the routed wires of the changed nets are longer than their
  placement estimates; each full route also moves every other wire.

A timing session on this run's final database and SS extraction (not a
stage, nothing written) swapped those 17 drivers to their SLVT flavour,
which keeps every wire: 15 pins over at SS, worst ``eco3_split6167/A``
0.407 ns, and setup -39.2 ps; at FF hold (+5.4 ps) and slew (12 pins)
did not move.

The project's own checks
------------------------

- ``make flat-timing``: setup met at SS (strip to tile +149.8 ps, tile to
  strip +448.8 ps, tile to tile +256.4 ps) and hold met at FF on every
  crossing (strip to tile +52.3 ps, tile to strip +8.6 ps, tile to tile
  +30.4 ps), all four columns; the register skew reads 129.7 ps at SS
  (869.6 to 999.3 ps) against 100 ps and 58.6 ps at FF. FAIL on the skew
  alone, as in run top-25.
- ``make check-layout LEVEL=top``: all passed; 1,701 hold cells take
  139.7 um2, 1.35% of the cell area (1,165 from the repairs, 513 in port
  chains, 23 from the mend); SLVT 7.0% of 96,621 cells; the strip 53.4%
  with 917 um2 of cells in the channels.
- ``make check-scan-shift LEVEL=top`` on the final netlists of this run
  and run tile-17: all eight chains of 14,335 flip-flops shift as
  expected. A first call without ``LEVEL=top`` ran the tile's chains on
  the same netlists and passed; it is not counted.
- ``make handoff`` (with ``-o`` on the built levels): pass; the top views
  agree with sign-off's slack to 0.5 ps in every mode and corner.
- ``make check-power-sources``: the committed sources match the final
  grid and die.
