Tile run 9: ECO on the routed tile, routed again in full
=========================================================

This run takes the routed and filled tile of run 8 through the ECO stage
(``make tile-eco``: ``flow/scripts/eco.tcl`` and ``eco_route.tcl``), then
final, GDS, views and a whole ``signoff`` run. The stages were started by
hand in ``build/ciu_tile`` with the Makefile's environment; the ECO's repair
ran on twelve threads and its router on twelve (``tile_route_threads``).

Repair on the extracted wires
-----------------------------

The stage extracts the routed tile with the platform's rules, writes the
SPEF and reads it back for the slow and the fast corner. Before repair it
reads -18.9 ps setup and -0.8 ps hold, against sign-off's -18.5 ps and
-0.8 ps in run 8. With the fill taken out:

- 476 tie-low cells give each tie load its own cell (run 8's one tie cell
  drove 424 buffers and broke the slew limit).
- Setup repair with an 8 ps margin (``eco_setup_margin``) resized 385 cells
  (76 up, 309 threshold swaps), cloned 8 and swapped pins on 62: from
  -18.9 ps to +7.9 ps on the old wires.
- Hold repair with the scan enable held at 0, as sign-off holds it, put in
  196 hold buffers: from -0.8 ps to +6.0 ps.

In run 8's ECO the hold repair ran a second time with the scan enable free.
It found 16 endpoints at the enable's own pins at -24.4 ps, which sign-off
does not time, and its one buffer made them worse (-27.1 ps). That pass is
gone.

Route of the changed nets
-------------------------

The first version of the stage took the wires off every net of a changed
cell, routed those nets globally, and ran the detailed router on them with
every other wire kept. Three times its first pass stood at over 900,000
markers a third of the way through, with 0 markers after 10% and 20%, and
was stopped:

==============================  ===============  ================  =========================
Attempt                         Changed cells    Nets routed again  Markers at 30% of pass 0
==============================  ===============  ================  =========================
run 8's ECO                     1,494            2,182              992,169
hold pass gone                  1,835            3,136              949,842
unchanged cells held in place   749              1,052              971,526
==============================  ===============  ================  =========================

The markers lay on the nets of the scan enable's buffer tree (BUFx24 and
BUFx16f drivers, 55 to 63 loads a net), at a few points on M2 and M3. In the
third attempt every cell whose footprint and place were unchanged was locked
around the legalizer, and a threshold swap was not counted as a change (the
kit's L, R and SL cells differ only in their threshold layer); the largest
net routed again had 40 pins and no net of the enable's tree was among
them, so the router marked wires that it had kept. The cause was not found.

Full route on the guides
------------------------

The stage now takes the wires off every signal net (95,927) and routes the
tile again on its global-route guides (``eco_reroute all``)::

    pass    markers
    0        23,037
    1         3,689
    2         2,829
    3           126
    4             4
    5 (guides)    0

It ended at 0 markers after 89 minutes, at a peak of 28.1 GB. Its first
call then stopped before writing the database, on a procedure that the
stage's stand-alone start did not load (``check_supplies``), after the
fill; the stage now loads it and writes the routed database before fill.
The route was run again.

The second call wrote the same result (0 markers after the same passes).
Final, GDS and views followed. The views' mean register clock arrival is
251.3 ps at SS, 191.6 ps at TT and 157.0 ps at FF, within 0.1 ps of run 8's,
so the top's tree of run top-7, built on run 8's views, stands.

Sign-off run
------------

``signoff run`` (excerpt in ``tile-9-signoff.txt``) ended in SIGNOFF FAIL
with 23 checks passing and two open misses:

- slack: setup -50.5 ps at SS inside the tile, on
  ``operands/single_b_select[3]`` to ``multiplier[4].unit/partial_sum[36]``
  (132 of 12,022 endpoints, TNS -1.396 ns), and -2.35 ps at one output,
  ``work_out[72]``. The ECO's repair had read +7.9 ps on run 8's wires; the
  full reroute lost 58 ps on this path. Hold passes (+4.7 ps at FF).
- electrical: ``scan_out[0]`` to ``scan_out[3]`` have no buffer between the
  chain's last flip-flop and the port. The 424 slew misses behind one tie
  cell of run 8 are gone.

gatesim (the bench's scan-shift masking, commit dd790f3), structure
(``result_in[87]`` listed as unread), routing (0 router markers) and the
other checks pass; gatesim and routing failed only because their pending
rows still stood, and the rows were removed afterwards, so the run on record
ends with those two marked failed. Figures: cell area 11,965 um2, wire
length 507,131 um, power 32.85 mW, setup -50.5 ps, hold +4.7 ps.

Next: repair setup on this routed database in a second ECO round with the
changed nets alone once the cause of the changed-net route's divergence is
known, or with a larger margin before the full reroute; buffer the four
scan outputs at their ports.
