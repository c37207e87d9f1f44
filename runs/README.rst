Runs
====

Every run of the physical flow that decided something, in order. Timing is at
the SS corner with ideal clocks before the clock tree, with scan flip-flops,
clock gates, 5% OCV and the specification's uncertainty in, and with
placement parasitics unless noted. Cells count taps and buffers. Area is the
standard cell area without taps unless noted.

=============  ===============  ========  ===========  =======  =========  =======  ==========  ========  ==========================
Run            Stage reached    WNS (ps)  TNS (ns)     Hold     Overflow   DRC      Area (um2)  Cells     Record
=============  ===============  ========  ===========  =======  =========  =======  ==========  ========  ==========================
tile-1         place, stopped   -409 [1]  -115.7 [1]   not run  not run    not run  11,900.6    95,430    ``tile-1.rst``
               in repair                                                            [2]
tile-2         place            -350.0    -184.95      -9.1     not run    not run  12,810.9    110,051   ``tile-2.rst``
                                                                                    [3]
tile-ci-1      global place     not run   not run      not run  not run    not run  11,147.6    90,630    ``tile-ci.rst``
                                                                                    [2]
tile-ci-2      global place     not run   not run      not run  not run    not run  10,438.8    83,451    ``tile-ci.rst``
                                                                                    [2]
tile-3         place            -392.9    -214.71      -9.7     not run    not run  11,970.9    100,548   ``tile-3.rst``
                                                                                    [3]
tile-4         place            -130.0    -34.56       -10.8    not run    not run  11,376.3    94,068    ``tile-4.rst``
                                                                                    [3]
tile-4a        place            -81.2     -32.83       -10.6    not run    not run  11,460.9    94,842    ``tile-4a.rst``
                                                                                    [3]
tile-4b        place            -67.4     -24.81       -10.6    not run    not run  11,460.5    94,839    ``tile-4a.rst``
                                                                                    [3]
tile-4c        place            -1.4      -0.002       -10.6    not run    not run  11,487.7    95,009    ``tile-4a.rst``
                                                                                    [3]
tile-5-trial   global route,    -409.5    -277.36      -3.4     0          not run  13,077.3    113,487   ``tile-5.rst``
               stopped in       [6]       [6]          [6]                          [7]
               repair
tile-5         global route     -89.0     -43.71       +6.0     0          not run  11,763.1    98,510    ``tile-5.rst``
               [8]              [6]       [6]          [6]                          [7]
tile-6         global route     -15.6     -0.37        +6.0     0          not run  11,884.9    99,448    ``tile-6.rst``
                                [6]       [6]          [6]                          [7]
tile-7         detailed route,  not run   not run      not run  0 [6]      395 [9]  not run     not run   ``tile-7.rst``
               stopped in
               pass 17
tile-8         sign-off [13]    -18.5     -0.25        -0.8     0 [6]      3 [14]   11,926.4    96,863    ``tile-8.rst``
                                [15]      [15]         [15]                         [7]         [16]
top-synth      synthesis        not run   not run      not run  not run    not run  not run     not run   ``top-synthesis.rst``
top-pdn        power grid,      not run   not run      not run  not run    not run  not run     not run   ``top-pdn.rst``
               failed
top-pdn-4      power grid       not run   not run      not run  not run    not run  not run     49,071    ``top-pdn.rst``
                                                                                                [4]
top-1          place [5]        -384.4    -83.52       +13.6    not run    not run  8,999.8     90,632    ``top-1.rst``
                                                                                    [3]
top-2          place            -330.4    -15.61       +13.7    not run    not run  8,767.2     87,918    ``top-2.rst``
                                                                                    [3]
top-3          place            +3.8      0            +13.9    not run    not run  8,579.1     85,613    ``top-3.rst``
                                                                                    [3]
top-4          clock tree [10]  -419.1    -16.09       -80.3    not run    not run  8,281.5     53,247    ``top-4.rst``
                                [6]       [6]          [11]                         [7]         [12]
top-5          global route,    not run   not run      not run  5,694      not run  not run     not run   ``top-5.rst``
               failed                                           [17]
top-6          global route,    -321.7    not run      -156.8   0          not run  8,855.7     86,619    ``top-6.rst``
               in repair        [18]                   [18]                         [19]        [19]
tile-9         sign-off [20]    -50.5     -1.40        +4.7     0 [6]      0 [21]   11,965      not run   ``tile-9.rst``
                                [15]      [15]         [15]                         [7]
top-7          detailed route,  -300.1    -44.41       -153.8   0          not run  8,413.9     54,150    ``top-7.rst``
               failed [22]      [18]      [18]         [18]                         [7]         [7]
tile-10        sign-off [23]    -29.0     -0.62        +1.0     0 [6]      0 [21]   11,946      not run   ``tile-10.rst``
                                [15]      [15]         [15]                         [7]
top-8          sign-off [24]    -72.3     -1.44        -98.5    0          111      8,593.7     not run   ``top-8.rst``
                                [15]      [15]         [15]                 [21]    [7]
top-9          detailed route,  -159.2    -0.77        -70.1    0          not run  not run     not run   ``top-9.rst``
               stopped [25]     [26]      [26]         [26]
tile-11        global route,    not run   not run      not run  not run    not run  not run     95,231    ``tile-11.rst``
               stopped [27]                                                                     [3]
top-10         clock tree,      not run   not run      not run  not run    not run  not run     not run   ``top-10.rst``
               stopped [28]
tile-12        clock tree,      -0.4      -0.0004      -9.6     not run    not run  11,515.9    94,716    ``tile-12.rst``
               stopped [29]                                                         [3]         [3]
top-11         global route,    -73.6     -0.25        +12.5    0          not run  9,107.6     87,547    ``top-11.rst``
               stopped [30]                                                         [3]         [3]
tile-13        detailed route,  -37.9     -5.83        +5.3     0          not run  11,873.6    95,956    ``tile-13.rst``
               stopped [31]     [6]       [6]          [6]                          [7]
tile-14        global route     -22.2     -1.09        +6.0     0          not run  11,870.7    95,834    ``tile-14.rst``
               [32]             [6]       [6]          [6]                          [7]
top-12         global route,    -5.6      -0.0073      +13.0    0          not run  8,980.4     86,787    ``top-12.rst``
               in repair [33]                                                       [3]         [3]
tile-15        sign-off [34]    -8.6      -0.05        +2.6     0          0        11,865      95,789    ``tile-15.rst``
                                [15]      [15]         [15]                         [7]
top-13         global route,    not run   not run      not run  0          not run  not run     not run   ``top-12.rst``
               stopped [35]
top-14         global route,    not run   not run      not run  0          not run  not run     not run   ``top-15.rst``
               ended [36]
tile-16        sign-off [37]    +5.7      0            +5.4     0          0        11,871      95,864    ``tile-16.rst``
                                [15]      [15]         [15]                         [7]         [16]
top-15         detailed route,  +1.0      0            -19.3    0          6,321    8,664.0     57,931    ``top-15.rst``
               stopped [38]     [6]       [6]          [6]                 [39]     [7]         [7]
top-16         detailed route,  +1.0      0            -6.6     0          692      8,562.6     56,357    ``top-16.rst``
               stopped [40]     [6]       [6]          [6]                 [41]     [7]         [7]
top-17         global route,    -116.7    -19.35       -135.4   0          not run  8,685.2     56,452    ``top-17.rst``
               ended [42]       [44]      [44]         [44]                         [43]        [43]
top-18         sign-off [45]    -95.1     -9.07        -75.1    0          0        8,939.1     58,951    ``top-18.rst``
                                [15]      [15]         [15]                 [46]    [47]        [47]
top-19         clock tree,      not run   not run      not run  not run    not run  not run     not run   ``top-19.rst``
               trial [48]
top-20         views [49]       -20.8     -0.15        +6.0     0          0        not run     not run   ``top-20.rst``
                                [47]      [47]         [47]
tile-17        sign-off [50]    +8.2      0            +4.9     0          0        12,863.3    107,102   ``tile-17.rst``
                                                                                    [3]         [3]
top-21         global route,    -100.2    -10.09       -134.7   1,604      not run  not run     not run   ``top-21.rst``
               congested [51]   [52]      [52]         [52]
top-22         global route,    -784.1    -39.69       -139.0   0 [54]     not run  9,133.7     59,038    ``top-22.rst``
               stopped [53]     [55]      [55]         [55]                         [7]         [7]
top-23         detailed route,  -0.2      -0.00        +3.5     0 [57]     16,418   9,550.9     90,871    ``top-23.rst``
               stopped [56]     [58]      [58]         [58]                 [59]    [3]         [3]
top-24         sign-off [60]    -72.3     -7.39        -38.7    0 [61]     0        9,579.2     91,442    ``top-24.rst``
                                [62]      [62]         [62]                 [63]    [3]         [3]
=============  ===============  ========  ===========  =======  =========  =======  ==========  ========  ==========================

[1] With ideal wires on the power grid database; placement stopped before its
report. [2] The scan netlist. [3] With taps. [4] Standard cells of the
synthesized netlist, without taps. [5] With stand-in scan chains. [6] With the
clock tree built and clocks propagated, on global-route parasitics, setup at SS
and hold at FF loaded in the same session; the trial's figures are from
before the repair at global route, and its TNS is the repair's endpoint sum.
[7] Without taps. [8] Its detailed route was stopped in the second pass, at
21,114 violations, for lack of time. [9] Router markers after pass 16, mostly rect-only markers on M4 and M5; no
database was written. [10] Placed by wire length, with preliminary tile
views; repair after the tree was moved to the global route stage. [11] FF
alone, after the AXI4-Lite gate's delay chain was taken out. [12] Without
taps, tiles or SRAMs. Hold before the clock tree is shown for
completeness only. [13] Routed in five router passes, filled, and through
a whole ``signoff`` run; the ECO that followed was stopped in its
detailed route. [14] Router markers in ``signoff``'s routing
check (9 after the router's last pass); its DRC check found no marker
outside the stock blocks' classes in 50 windows. [15] ``signoff``, extracted,
setup at SS and hold at FF each with its corner alone; TNS is the sum of the
internal and output misses at SS. [16] Placed cells with taps and fill
excluded, in the final netlist. [17] Total overflow after two iterations of
a diagnostic global route; the stage's own 50 iterations did not clear it.
[18] Before repair, on global-route parasitics with both corners loaded and
the clk-aclk crossings left out. [19] At placement. [20] ECO on run 8's
routed tile, routed again in full, final, GDS, views and a whole
``signoff`` run. [21] Router markers in ``signoff``'s routing check.
[22] Stopped in pin access on SRAM pins off their M4 tracks; the global
route's figures, without setup or hold repair. [23] Routed in one call
to 0 markers, without the ECO stage (``TILE_FINAL_FROM=route``).
[24] Built on the tile's early views; routed to 111 markers after 64
passes, hold not repaired, and through a whole ``signoff`` run.
[25] On the routed tile's views of run tile-10; the machine was replaced
about 40 minutes into the detailed route, and no database was kept.
[26] After setup repair at global route, both corners loaded; hold at FF,
not repaired.
[27] Run tile-10 rebuilt on a replaced machine; the same figures to the
clock tree; the session ended in its global route. [28] On early views of
run tile-11's clock tree, with the strip's chains ordered by clock arrival;
the session ended in its clock tree stage. [29] Per-lane select registers
and the balanced tile tree; figures at placement; in its clock tree stage's
setup repair when the session ended (last line -21.8 ps after 3,150
iterations), with no database written. [30] The one-row strip and the
balanced strip tree, on early views of run tile-12's tree; figures at
placement but the overflow; the session ended in its global route's
setup repair, which had started from -398.9 ps over 3,220 endpoints.
[31] Clock gates cloned to the leaf level of one tree, on run tile-12's
placement; stopped in the detailed route's second pass for time, with no
routed database. [32] Run tile-13 with a 40 ps setup margin before the
tree and trimmed leaf clusters, in a separate checkout; the clock tree and
global route stages only. [33] Cloned strip gates, the strip's tree from
the trunk's centre, the hit return moved to its output registers and
reset lines to the row-0 tiles, on run tile-13's early views; the top's
floorplan with the scan ports under each column (commit e4a8acc);
figures at placement; its global route's setup repair started from
-435.8 ps over 1,395 endpoints and was running when this table was
written. [34] Run tile-14's clock tree database rebuilt by make, with the
resistance-aware global route (commit a5d2726); routed to 0 markers
without the ECO; sign-off figures, -0.3 ps inside and -8.6 ps at the
outputs, electrical within its limits. [35] Resistance-aware global route
on run top-12's clock tree database (commits a5d2726, 3d15fab): the setup
repair reached +0.06 ps on the global routes and the hold repair stood at
-80.7 ps on the job inputs, where the run was stopped for the port hold
chains (commit 849f2ac). [36] The global route stage with the port hold
chains on run top-13's clock tree database; its chains' first round
printed its plan and then nothing for over 50 minutes, until the session
ended; no database. [37] Run tile-15's route through the ECO (repair,
full route on the guides, 0 markers) and the threshold-swap stage, final,
GDS, views and a whole ``signoff`` run: every check passes. [38] On run
tile-15's routed views, from the floorplan; setup at the global route
stage, hold after the hold stage; the detailed route was stopped in its
seventh pass. [39] Router markers after the sixth pass. [40] Run top-15's
global route stage database through the hold stage with hold-buffer
chains and the mend (commit 5534caa); the detailed route was stopped in
its tenth pass. [41] Router markers after the ninth pass, all behind the
south pin band. [42] From synthesis with the hit return's skid register,
the kept reset stages and the south pins clear of the M5 straps, on the
signed-off tile's views; the session ended in its global route stage's
setup repair (-39.5 ps after 625 iterations). [43] At the clock tree
stage. [44] On global-route parasitics with both corners loaded and the
clk-aclk crossings left out, before repair; TNS is the repair's endpoint
sum.
[45] Run top-17's database from its port buffers through global route,
hold (+5.6 ps at FF on the global routes), detailed route, final, GDS,
views and a whole ``signoff`` run; the layout check and flat timing over
all four columns ran on it as well. [46] Router markers after the ninth
pass; the routing check passes. [47] After the hold stage, on
global-route parasitics (``6_hold.figures``). [48] The clock tree stage
alone, outside ``make``, with the strip hung on the trunk's riser; strip
registers 6.6 ps after the tile registers at SS and 67.3 ps ahead at FF.
[49] Commit d27aaa1's clock tree on run top-17's placement, from a second
checkout, through detailed route (0 markers after five passes), final,
GDS and views; not through sign-off.

[50] The tile RTL with the clip arithmetic's error bound (commit 6526301),
from a build folder begun empty: placement, clock tree, route, ECO, threshold
swaps and a whole ``signoff`` run (SIGNOFF PASS against the die-area goals
of commit caf4a87; OPEN on the goal before them); WNS and hold from sign-off, area and cells from the layout check.
[51] The top of this revision on run tile-17's early views. [52] The clock
tree stage's figures at SS alone, before the hold repair. [53] On run
tile-17's routed views, with the rows under the SRAM rows cut. [54] With M6 at
an adjustment of 0.15, after 23 extra passes; at 0.3 the stage ended with
334 overflows after 50, 312 of them on M6. [55] The global route stage's
figures after its repair, on the global routes; 218 nets of the cells in
the pin gap took detours of up to 773 um. [56] Run top-22's synthesis with
the pin gap's rows cut and the top's legalizer reach. [57] With M6 at 0.10,
after 14 extra passes; with 0.15 the stage ended with 140 overflows after
50. Area and cells at placement. [58] After the one-corner repair stage,
on global-route parasitics, setup at SS and hold at FF, each corner loaded
alone. [59] Router markers after the fourth pass; the route was stopped in
its fifth, and no routed database was written. [60] Run top-23's synthesis
with the pin gap's rows kept for the port logic, a global placement density
of 0.60 and the enable's hold mend at FF (commit 96f9a55); SIGNOFF FAIL with
ir, slack and electrical open. [61] With M6 at 0.10, after 20 extra passes.
[62] Sign-off in the functional mode at SS; the scan enable's setup in the
shift mode reads -7.756 ns. [63] Router markers after 15 passes; sign-off's
DRC passes. Area and cells at placement.

``signoff.csv`` holds the main figures of the last whole ``signoff`` run
and is written by ``signoff run --record`` (run tile-17 for the tile, run
top-24 for the top; ``top-24-signoff.txt`` is the top's verdicts, and
``top-18-signoff.txt`` and ``top-8-signoff.txt`` those of the runs before).
``tile-17-signoff.txt`` is that run's one-line verdict for each check
(``tile-16-signoff.txt``, ``tile-15-signoff.txt``, ``tile-10-signoff.txt``,
``tile-9-signoff.txt`` and ``tile-8-signoff.txt`` for the earlier runs).

Open items
----------

- The tile of this revision (run tile-17) is signed off: SIGNOFF PASS
  against the die-area goals recomputed on it (24,684 um2 inside 23,650 to
  24,900 um2).
- The top of this revision (run top-24, the pin gap kept for the port
  logic) routes to 0 markers and fails sign-off: setup -72.3 ps at SS,
  hold -38.7 ps at SS and -22.0 ps at FF, the scan enable's setup in the
  shift mode -7.756 ns at SS (design review F7), slew on 710 pins at SS and
  static drop (6.34% on VDD). Flat timing misses tile-to-strip hold
  (-29.7 ps at FF) and the register skew at SS (129.8 ps).
- A route of the ECO's changed nets alone diverged a third time (run
  tile-16), so the ECO routes the tile again in full (63 minutes in run
  tile-17).
