stishovite-ciu specification
============================

stishovite-ciu is the curve intersection unit of the ray-tracing core. It finds
where a ray meets a cubic Bezier hair segment of varying radius, by Bezier
clipping on the squared distance between the ray and the curve. One unit sits in
each ray-tracing core. It runs at 1.125 GHz (``clk``, 888.888 ps) on ASAP7 and
starts 16 clip steps every 12 cycles while its jobs keep the tiles supplied
(interface specification, Rates).

The unit has two levels. ``ciu_tile`` is a hardened clip tile that performs one
clip step every 12 cycles. ``ciu_top`` holds sixteen tiles in four columns of
four above a control strip. The strip admits jobs, keeps each job's record and
interval stack in SRAM, dispatches steps to the tiles and returns hits. What is
seen at the ports and registers is specified in the interface specification.
The floorplan is derived in Floorplan and clocking.

Jobs and clip steps
-------------------

A job is one ray and one cubic Bezier segment, given in ray space, where the ray
runs along +z from the origin. The segment has four control points, each with
coordinates x, y and z and a radius r. The unit looks for the parameters t in
[0, 1] where

.. math::

   D(t) = x(t)^2 + y(t)^2 - r(t)^2

changes sign, that is where the ray enters the swept tube. Each job keeps a stack
of parameter intervals, at most eight deep, and starts with [0, 1]. The top
interval is popped and sent to a tile as one clip step. The step does four
things:

#. restricts x, y, r and z to the interval (subdivision),
#. forms the seven degree-six Bernstein coefficients of D on the interval
   (distance polynomial),
#. clips the interval to where the convex hull of the coefficients crosses zero
   (hull clip),
#. maps the clip back to the interval and decides what follows (decide).

The step returns one of four results. A job returns each hit that it finds, in
the order found, and ends with one closing record.

========  ==================================================================
Result    Meaning
========  ==================================================================
drop      The hull does not cross zero. The interval is discarded.
continue  The clip kept at most half of the interval. The clipped interval
          replaces it.
split     The clip kept more than half. The clipped interval is halved and
          both halves are pushed, the lower half on top.
hit       The clipped interval is no wider than the job's tolerance, or D
          cannot be told from zero across it. The hit carries t (the
          clipped interval's lower end) and the depth z(t).
========  ==================================================================

Number formats
--------------

Every quantity is an integer. A scale of 2^n means that the integer holds the
value times 2^n.

=====================  ===========================  =========================
Quantity               Format                       Range
=====================  ===========================  =========================
x, y, z                16-bit two's complement      -32768 to 32767
r                      12-bit unsigned              0 to 4095
Shared exponent        8-bit, carried unchanged     any
Normalizing shift s    4-bit unsigned               0 to 15
Parameter (a, b, t)    25-bit unsigned, scale 2^24  0 to 2^24 (1.0 inclusive)
Tolerance exponent T   5-bit unsigned               0 to 24
Restricted power       27-bit two's complement,     below 2^26 in magnitude
coefficients           scale 2^7
D coefficients c_k     36-bit two's complement      below 2^34 in magnitude
Error factor K         6-bit unsigned               6 to 32
Error bound e          23-bit unsigned              3 to below 2^23
Local clip parameter   17-bit unsigned, scale 2^16  0 to 65536
Depth                  27-bit two's complement,     below 2^26 in magnitude
                       scale 2^10
=====================  ===========================  =========================

The unit of last place of a parameter (ulp) is 2^-24. Parameters saturate at
1.0 by construction: every computed endpoint lies between the endpoints of the
interval that it came from. The exponent scales all coordinates alike, so it
changes no decision of the clip. It is returned in each record for the hit
scheduler.

``rne(v, n)`` below is v / 2^n rounded to the nearest integer, with ties to the
even integer, for v of either sign. ``floor`` and ``ceil`` are taken on the
exact rational value.

Clip step arithmetic
--------------------

This section is the bit-exact definition of a step. The reference model
(``model/ciu_model.py``) follows it line by line. A step has the control points,
the interval [A, B] (0 <= A <= B <= 2^24) and the tolerance exponent T.

Normalizing
~~~~~~~~~~~

x, y and r are shifted left by s, the largest shift from 0 to 15 that keeps
every x and y value in the 16-bit two's complement range and every r value
below 2^15. D is multiplied by 4^s, which changes no sign and no decision of
the clip, and the rounding below then costs 2^s times less against the
segment's own size. z is not shifted. Everything from here to the hull clip
works on the shifted values.

Power basis
~~~~~~~~~~~

For each of x, y, r and z, with control values c0 to c3, the power coefficients
are exact integers:

.. code-block:: text

   p0 = c0
   p1 = 3 (c1 - c0)
   p2 = 3 (c0 - 2 c1 + c2)
   p3 = c3 - c0 + 3 (c1 - c2)

They need 20 bits with sign. Only adders are used.

Parameter powers
~~~~~~~~~~~~~~~~

.. code-block:: text

   W  = B - A
   A2 = rne(A * A, 24)     A3 = rne(A2 * A, 24)
   W2 = rne(W * W, 24)     W3 = rne(W2 * W, 24)

All four lie in 0 to 2^24. With W1 = W, these take 4 products a step.

Taylor shift to A
~~~~~~~~~~~~~~~~~

For each of x, y and r (18 products a step), at scale 2^24:

.. code-block:: text

   m1 = p1 * A    m2 = p2 * A    m3 = p3 * A
   n2 = p2 * A2   n3 = p3 * A2   o3 = p3 * A3
   Q0 = p0 * 2^24 + m1 + n2 + o3
   Q1 = p1 * 2^24 + 2 m2 + 3 n3
   Q2 = p2 * 2^24 + 3 m3
   Q3 = p3 * 2^24
   q_k = rne(Q_k, 17)          (k = 0 .. 3, scale 2^7)

Q1 is the derivative at A and Q2 half the second derivative, so abs(q1) < 2^25,
abs(q2) < 2^26 and abs(q3) < 2^25. q0 is the curve at A, below 2^22.

Scaling to the interval
~~~~~~~~~~~~~~~~~~~~~~~

For each of x, y and r (9 products a step), at scale 2^7:

.. code-block:: text

   X0 = q0
   X_k = rne(q_k * W_k, 24)    (k = 1 .. 3, W_1 = W, W_2 = W2, W_3 = W3)

X0 to X3 (and Y, R alike) are the power coefficients of the coordinate on the
local parameter s in [0, 1], where t = a + (b - a) s.

Distance polynomial
~~~~~~~~~~~~~~~~~~~

The 30 pair products X_i X_j, Y_i Y_j and R_i R_j (i <= j) give the power
coefficients of D at scale 2^14:

.. code-block:: text

   E_k = sum over i <= j, i + j = k of  m_ij (X_i X_j + Y_i Y_j - R_i R_j)
   m_ij = 1 if i = j, else 2                          (k = 0 .. 6)

The Bernstein coefficients times 60 follow with constant weights, which are
shifts and adds:

.. code-block:: text

   G_i = sum over k = 0 .. i of  C(i, k) * (60 / C(6, k)) * E_k
   c_i = rne(G_i, 17)                                  (i = 0 .. 6)

====  ==========================
i     weights on E_0 .. E_i
====  ==========================
0     60
1     60 10
2     60 20 4
3     60 30 12 3
4     60 40 24 12 4
5     60 50 40 30 20 10
6     60 60 60 60 60 60 60
====  ==========================

The factor 60 clears the denominators and changes no sign or ratio. c_i is 7.5
times the Bernstein coefficient of D in shifted coordinate units. Each
Bernstein coefficient of x^2 is a weighted mean of products of restricted
control values, so it lies below 2^30, and abs(c_i) < 7.5 (2^30 + 2^30 + 2^30)
< 2^34. The coefficients are held in 36 bits with margin, and no step
saturates them.

Error bound
~~~~~~~~~~~

The rounding of the parameter powers, of q_k and of X_k leaves each
restricted coefficient within K 2^-8 coordinate units of its exact value,
with

.. code-block:: text

   K = 6 + ceil((P2 + 5 P3) / 2^16)
   e = floor(M K / 2^11) + 3

where P2 and P3 are the largest magnitudes of p2 and p3 over x, y and r, and M
is the sum of the magnitudes of the twelve coefficients X_k, Y_k and R_k. Each
c_i lies within e of 7.5 times the exact Bernstein coefficient of D on [A, B].

The six roundings at scale 2^7 give 6 2^-8. A2 and W2 are within 2^-25 of the
exact squares and A3 and W3 within 2^-24 of the cubes. Through the Taylor
shift and the scaling, these reach X0 with p2 2^-25 + p3 2^-24, X1 with 3 p3
2^-25, X2 with (p2 + 3 p3) 2^-25 and X3 with p3 2^-24, which add up to
(P2 + 5 P3) 2^-24. Since the Bernstein weights are at most 1, an error of at
most D_x in the sum of a coordinate's coefficients, whose magnitudes add up to
S_x, moves each Bernstein coefficient of x^2 by at most 2 S_x D_x + 3 D_x^2.
Over x, y and r, and with the final rounding, this is below 15 M K 2^-15 +
67.5 K^2 2^-16 + 0.5, which e covers. ``model/test_model.py`` checks the bound
against exact rational arithmetic on random steps. M K is formed with shifts
and adds, so the step still takes 66 products.

Hull clip
~~~~~~~~~

The control points of D are (k/6, c_k), and each may lie anywhere within e of
its computed height. The clip keeps every point where the hull of any such
points crosses zero. Let P, N and L be the indices with c_k > e, c_k < -e and
abs(c_k) <= e, and let f_k = floor(65536 k / 6) and g_k = ceil(65536 k / 6).

* With L empty and P or N empty, no hull can reach zero and the result is
  drop.
* Each index z in L is a candidate, f_z below and g_z above.
* Each pair of i in P and j in N is a candidate crossing

  .. math::

     u_{ij} = \frac{j c_i - i c_j}{6 (c_i - c_j)}

  It gives floor(65536 u) - m below and ceil(65536 u) + m above, held within
  f_min(i,j) and g_max(i,j). The margin m covers the crossing's move when
  both points move by e, which is e abs(j - i) / (6 (c_i - c_j)).
* Each index z in L with each k in P or N gives f_z - m below, held at or
  above f_k, when k < z, and g_z + m above, held at or below g_k, when k > z.
  The margin covers a segment from k to a point within 2e below or above
  zero at z.
* lo is the least candidate below and hi the greatest above.

Each margin is the span g_d, with d the distance between the two indices,
divided by a power of two and rounded up:

.. code-block:: text

   m = ceil(g_d / 2^(n - E))     (n > E)
   m = g_d                       (n <= E)

E is the least integer with 2^E >= e. For a pair of P and N, 2^n <= c_i - c_j
< 2^(n+1). For an index of L with k, 2^(n+1) <= abs(c_k) - e < 2^(n+2).

With p, n and l indices in P, N and L there are p n + l candidates through the
divider, at most 12, and at most 12 margins of the second kind. The numerator
is below 2^38 and the denominator below 2^39. Candidates are rounded outward,
so the clip never loses a crossing of D.

Decide
~~~~~~

.. code-block:: text

   A' = A + floor(W * lo / 2^16)
   B' = A + ceil(W * hi / 2^16)
   W' = B' - A'

The rules are taken in this order:

#. no candidate: drop;
#. every abs(c_k) <= 2 e, or W' <= 2^T: hit at t = A';
#. 2 W' > W: split into [A', M] and [M, B'], with M = A' + floor(W' / 2);
#. otherwise: continue with [A', B'].

The crossing lies in [A', B'] of its hit. Either B' - A' <= 2^T, or every
true Bernstein coefficient lies within 3e of zero, so that abs(D) <= 3e / (7.5
4^s) in coordinate units squared across the interval, and the unit cannot
tell D from zero there. Since T >= 0, an interval of one ulp or less is always
a hit and is never halved. A continue at least halves the width, and each half of a split is
narrower than the interval that was popped, so every job ends.

The depth of a hit is z at t = A', by Horner's rule on the power coefficients
of z (3 products):

.. code-block:: text

   h2    = pz2 * 2^7 + rne(pz3 * A', 17)     (scale 2^7)
   h1    = pz1 * 2^7 + rne(h2 * A', 24)      (scale 2^7)
   depth = pz0 * 2^10 + rne(h1 * A', 21)     (scale 2^10)

abs(h2) <= max(abs(pz2), abs(pz2 + pz3)) < 2^19 and abs(h1) is a secant slope below
3 * 2^16, so both fit 27 bits at scale 2^7. Depth lies within the segment's z
range, plus rounding.

A step takes 4 + 18 + 9 + 30 + 2 + 3 = 66 products, within the 72 that six
multipliers give in 12 cycles. Every product fits a signed 27 x 27 bit
multiplier.

Job control
-----------

Each job has a stack of up to eight intervals (levels 0 to 7), a count of steps
left, its tolerance exponent T, an incomplete flag and a hit-found flag. T and
the step limit are taken from the registers in the cycle in which the job is
accepted on ``job_in``. Admission pushes [0, 2^24] as level 0.

The job then repeats, one step in flight at a time:

#. If the stack is empty, the job ends.
#. If no steps are left, the remaining intervals are discarded, the job is
   marked incomplete, and the job ends.
#. The top interval (level L) is popped and sent as a step. One step is
   counted.
#. The result is applied:

   ========  =============================================================
   Result    Stack after the step
   ========  =============================================================
   drop      levels 0 .. L-1
   continue  [A', B'] at level L
   split     upper half [M, B'] at level L, lower half [A', M] at L+1;
             when L = 7 the upper half is dropped, the lower half is
             written at level 7 and the job is marked incomplete
   hit       levels 0 .. L-1; the hit record is sent, and the job waits
             until it has left on ``hit_out``
   ========  =============================================================

When the job ends, its closing record is sent: ``miss`` if it found no hit,
``end`` if it did, flagged last, and flagged incomplete if an overflow or the
step limit cut it short. The job's slot is free once the closing record has
left. Records of one job leave in the order found. Records of different jobs
may interleave in any order.

Step limit
  A step limit of S allows exactly S steps. A job whose stack empties on its
  S-th step is complete.

Overflow
  Only a split popped from level 7 overflows. The dropped upper half is the
  part of the interval with the larger parameters, so a job that overflows
  still returns the hits of smallest t that it reaches.

Tile
----

A tile holds four stages, each with an initiation interval of 12 cycles, so a
tile works on up to four steps at once and starts one every 12 cycles.

==================  =========================================================
Stage               Work
==================  =========================================================
Subdivision         normalizing shift, power basis, parameter powers, Taylor
                    shift and scaling for x, y and r, error factor K (31
                    products)
Distance            pair products, power to Bernstein, rounding to 36 bits,
polynomial          error bound e (30 products)
Hull clip           classes against e, candidates, divider, margins, least
                    floor and greatest ceil
Decide              map back, decision, halving, depth (5 products)
==================  =========================================================

The six multipliers (``MULTIPLIERS`` = 6) are shared by all four stages on a
fixed 12-cycle schedule. The multiplier schedule gives each product's cycle,
multiplier and operand widths, the divider, and each stage's latency. Each multiplier is a signed 27 x 27 bit
multiplier with a two-cycle pipeline. The hull clip has its own divider, which
accepts one candidate a cycle.

Chains
------

Work travels north and results travel south through the four tiles of a column.
Each chain has exactly one register in each tile, and no chain register ever
stalls. Tiles are identical and carry no position. A work item carries a hop
count. A tile whose work register holds a valid item with hop 0 takes the item
into its input buffer, and otherwise passes it north with the hop count reduced
by one. The dispatcher sets the hop count to the target tile's row.

A tile's input buffer has two entries. The dispatcher holds two credits for each
tile. Credits return on the result chain as a 4-bit vector: each tile passes
south the vector that it received, shifted up by one place, with its own credit
in bit 0. A tile sets its credit bit in the cycle after an entry of its buffer is
freed. At the strip, bit k of the vector is the credit of the tile in row k.

The strip accepts a result in every cycle, so the result chain needs no credits.
A tile passes on every valid result that it receives from the north, and puts
its own result on the chain in a cycle when the register that it loads is free.

Work item (312 bits, ``work_in`` and ``work_out``)

=========  =====  ===========================================================
Bits       Width  Field
=========  =====  ===========================================================
247:0      248    job record without the tag: control points and exponent,
                  in the layout of ``job_in_data[247:0]``
272:248    25     interval lower end A
297:273    25     interval upper end B
302:298    5      tolerance exponent T
308:303    6      job slot in the column
310:309    2      hop count
311        1      valid
=========  =====  ===========================================================

Result item (88 bits, ``result_in`` and ``result_out``)

=========  =====  ===========================================================
Bits       Width  Field
=========  =====  ===========================================================
74:0       75     payload, by kind: continue A' [24:0], B' [49:25];
                  split A' [24:0], M [49:25], B' [74:50];
                  hit t [24:0], depth [51:25]; unused bits are zero
76:75      2      kind: 0 drop, 1 continue, 2 split, 3 hit
82:77      6      job slot
83         1      valid
87:84      4      credit vector
=========  =====  ===========================================================

Without contention an item reaches the tile in row 3 in five cycles from the
dispatcher's output register, and a result from that tile reaches the strip in
five cycles, against a limit of six.

Tile ports

==============  =========  =====  ============================================
Port            Direction  Edge   Function
==============  =========  =====  ============================================
clk             in         south  core clock
rst_n_in        in         south  core reset from the tile below or the strip
rst_n_out       out        north  core reset, registered once in the tile
scan_en_in      in         south  scan enable
scan_en_out     out        north  scan enable, buffered through
scan_in[1:0]    in         south  chains 0 and 1, running north
scan_out[1:0]   out        north  chains 0 and 1
scan_in[3:2]    in         north  chains 2 and 3, running south
scan_out[3:2]   out        south  chains 2 and 3
work_in         in         south  work item from below
work_out        out        north  work item to the tile above
result_in       in         north  result item from the tile above
result_out      out        south  result item to the tile below
==============  =========  =====  ============================================

The tile's reset is the registered ``rst_n_out``. ``scan_in`` and ``scan_out``
are stitched after synthesis. In the RTL the scan outputs are driven low.

Top
---

The strip holds, for each column, a work-list manager, a dispatcher, one record
SRAM (``ciu_sram_64x256``: 64 records of 256 bits) and two stack SRAMs
(``ciu_sram_256x64``: even levels in one, odd levels in the other, word
address slot * 4 + level / 2). A result that writes two levels writes one in
each macro.

Admission
  registers ``job_in`` at the pins, together with T and the step limit, picks
  the column with the most free slots (the lowest column on a tie), writes the
  record into that column's record SRAM at a free slot and pushes [0, 2^24].

Work-list manager
  keeps each slot's state, stack depth, steps left, T and flags, the list of
  jobs ready to dispatch, and the credits. It writes results into the stack,
  ahead of pops, and ends a job at the result that leaves its stack empty. A
  result takes three cycles in the manager: the result register, the read
  of its slot's depth and steps, and the stack write with the slot's update.

Dispatcher
  pops a ready job's top interval, reads its record, joins them into a work
  item, and drives the column base register, which feeds the tile in row 0.

Hit return
  forms records from the four columns, taken round robin, into
  ``hit_out_data``. A hit waits in its job's stack word, and its job is not
  dispatched until it has left. Backpressure on ``hit_out_ready`` holds only
  such jobs, never a chain. Each column picks its waiting jobs in turn and
  reads their records into two holding registers that the hit return keeps
  for it. A record that is taken goes to the output register, or to a skid
  register behind it while the port is stalled, and the holding registers
  wait while the skid register is full. The round robin therefore never
  depends on ``hit_out_ready``, which reaches only the two registers' enables
  and valid bits. With the round robin on the port, its port budget left no
  room for the port's hold delay (run top-16).

  A column can have up to five records in flight: one picked, two read, and
  one each in the skid and output registers. Each record carries its column,
  its slot and the slot's next state. The slot stays taken, and its job is
  not dispatched, until the cycle after the record leaves. The slot then
  becomes free after a closing record, waits for its closing record when the
  hit left the stack empty, and is otherwise ready again. A holding register
  returns to its column one cycle after its record is taken, so a column
  reads at most one record every two cycles. With records waiting in every
  column and ``hit_out_ready`` high, ``hit_out`` carries one record a cycle.

Registers
  the AXI4-Lite slave on ``aclk`` holds the control and settings registers.
  Counters and sticky status bits live on ``clk`` and are read over timed paths.

Clocks and resets
-----------------

``clk`` enters on the west edge. ``aclk`` is ``clk`` through the clock gate
wrapper ``ciu_clock_gate``, enabled by ``axi_clk_en``. The GPU's clock
controller drives ``axi_clk_en`` high in every second cycle, so ``aclk`` runs at
half the rate of ``clk`` and in phase with the GPU's own AXI clock. Both clocks
come from one source and every path between them is timed.

Both resets are active low and synchronous. ``rst_n`` is registered at the pin,
again at each column base, and once in each tile. ``s_axi_aresetn`` resets the
AXI4-Lite slave and the settings registers on ``aclk``. What each reset alone
does, and its minimum length, is in the interface specification.

Every flip-flop is a scan flip-flop. Register banks are clock gated through
``ciu_clock_gate``, whose test enable is ``scan_en``. Every flip-flop with a
reset value is on an ungated clock or has the reset in its gate's enable.

The clock arrival is held to 100 ps at SS and at FF, measured flat over every
register of all sixteen tiles and of the strip and over the twelve SRAM clock
pins. The budget is shared out as follows.

==============================  ========  ==========================================
Part                            Budget    Reason
==============================  ========  ==========================================
Registers inside one tile       50 ps     half the budget, for the tile's own tree
                                          behind its one clock pin
Tile clock pins                 10 ps     chain paths between neighboring tiles
                                          see the difference of two pin arrivals
Strip registers                 inside    so that the band of all registers is
                                the band  the tiles' band of 60 ps
Port registers of one clock     35 ps     from their mean, at SS, TT and FF, under
                                          the sign-off port-skew limit of 44.4 ps
SRAM clock pins                 lead      the earliest SRAM pin at most 100 ps
                                60 ps     before the latest tile register
==============================  ========  ==========================================

The tiles' band is 10 ps of pin spread plus 50 ps inside a tile, 60 ps in all,
and the strip's registers must fall inside it. The SRAMs are clocked about 60
ps ahead of the strip's mean, because each of their inputs has a 50 ps hold
time. With the strip's mean at the middle of the band, the latest tile register
is 30 ps after it and the SRAMs' mean 60 ps before it, so the earliest SRAM pin
may lie at most 10 ps before the SRAMs' mean. The lead is set at SS, where the
cells are slowest; at FF it is shorter, and the SRAM inputs' remaining hold is
met with hold buffers.

Port timing and power
---------------------

Every port budget counts from the mean clock arrival at the unit's own port
registers at each corner, and the constraints give every port delay against
that arrival. The GPU's registers on ``job_in``, ``hit_out`` and the AXI4-Lite
port must be clocked at it. The integration notes give the arrival at each
corner once the top's clock tree is built.

The IR-drop limit is shared out as 1.0% inside the tile, measured from its M6
supply pins, and 2.0% in the top. The top's drop analysis loads every tile
instance with the tile's own power from the sustained workload, and the twelve
SRAMs with 3 mW for each ``fakeram_256x64`` and 5 mW for each
``fakeram7_64x256``. A tile instance without a power figure fails the
analysis.

Size
----

The planned size is 87,000 cells for the tile and 49,000 for the top's own
cells, from the first full synthesis with every unit at full function and
``MULTIPLIERS`` = 6. The first estimates were 26,000 and 15,000. The size check
allows 1.5 times the planned count.

The tile's figures come from the flow's tile synthesis of 24 December 2026
(report written at 20:51 UTC), on the tile RTL of commit 0f0ee71. That
synthesis keeps the module boundaries. Each unit's count includes its clock
gates and the buffers that synthesis put inside it.

The error bound of the clip arithmetic (normalizing, K, M K and the hull's
classes and margins) brings the tile to 91,598 cells in the flow's flat
synthesis of 26 December 2026, on the tile RTL of commit 6526301. The split
below is from before it. At the routed utilization of 54%, that count gives a
tile die of 24,684 um2 (run tile-17) and a top die of 476,759 um2 (run
top-22). The die-area goals, set at RTL freeze by one calculation and
recomputed by the same calculation on the tile with the error bound, are
23,650 to 24,900 um2 for the tile and 458,000 to 484,000 um2 for the top.

=======================================  =========  ======  ==========
Tile unit                                Instances  Cells   Flip-flops
=======================================  =========  ======  ==========
Multipliers, each with its operand mux   6          26,412  1,038
and select registers
Operand selects (``ciu_tile_operands``)  1          3,025   0
Subdivision: power basis, Taylor sums    1          13,983  1,101
and scaling
Distance polynomial: pair sums and the   1          13,290  872
weighted sums G
Hull clip without its divider            1          9,458   486
Divider (nine stages)                    1          12,685  723
Frame registers (``ciu_tile_record``)    1          2,509   616
Input buffer                             1          1,924   604
Decide                                   1          1,873   216
Chain registers, credits, frame phase    1          1,038   413
Total                                               86,197  6,069
=======================================  =========  ======  ==========

A multiplier takes 4,402 cells. The operand selects are almost entirely
buffers (3,014 of 3,025) that fan the shared sources out to the six lanes,
since each lane's mux sits in its multiplier. Subdivision, distance and hull
clip are mostly wide adders and their pipeline registers, 36,731 cells
together. Buffers make up 9,072 cells of the tile, so about 77,100 cells remain
without buffers and ties.

No value of ``MULTIPLIERS`` brings the tile near 26,000 cells, because the
multipliers are only 31% of it and the other 59,785 cells are already 2.3
times the estimate. The count is set by the rate. A step takes 66 products,
and six multipliers give 72 slots in a 12-cycle frame, so each tile starts a
step every 12 cycles and the sixteen tiles reach 16 steps every 12 cycles.
Five multipliers would give only 60 slots. With 4, a step needs 17 cycles and
the schedule takes 18, so the unit would start 16 steps every 18 cycles (10.7
every 12). The two multipliers saved (8,804 cells) would leave about 77,400
cells, and holding the rate would take 24 tiles. With 8, a step takes 9
cycles, which the rate does not need, and the tile gains two multipliers and
a second divider, about 21,500 cells.

The top is synthesized flat by its flow. That synthesis on commit 6450e08
gives 49,889 standard cells, beside the 16 tiles and the 12 SRAMs. On commit
abe20b3, whose hit return holds two records for each column and whose slots
have a returning state, it gives 52,810. The split
below comes from a second synthesis with the same settings on the same commit,
in which the top's modules are kept as hierarchy (``SYNTH_KEEP_MODULES``). The
kept boundaries cost 1,945 cells, so its total is 51,834.

=======================================  =========  ======  ==========
Top unit                                 Instances  Cells   Flip-flops
=======================================  =========  ======  ==========
Slot tables (``ciu_slot_table``)         4          33,276  6,400
Work-list managers with their slot       4          9,220   1,428
pickers
Dispatchers with their slot pickers      4          6,604   1,432
Hit return                               1          780     374
Admission                                1          775     287
Status registers and counters            1          626     138
AXI4-Lite slave                          1          536     56
Pin and column registers, ``aclk`` gate             17      7
Total                                               51,834  10,122
=======================================  =========  ======  ==========

The slot tables hold two thirds of the top. Each keeps 25 bits of state for
each of its 64 slots (state, depth, steps left, T and two flags) in 1,600
flip-flops behind 128 clock gates, and reads them on three ports (dispatch,
results and hit return).

Accuracy
--------

Every crossing of the tube lies in the interval of one of the job's hits, as
Decide states, so no crossing is lost to rounding. Where the hit comes from the
tolerance, t lies at most 2^T ulp below the crossing. Where D cannot be told
from zero, the hit can lie further from it, and a job can report more than
one hit near one crossing (at most four in the draw below), on either side of
it, inside the stretch where abs(D) is within 3e / (7.5 4^s). A segment on which D stays that close to zero
throughout, such as a ray that runs along the tube's wall, gives a single hit
at the start of the first interval that is wholly inside the stretch.

``model/f1_rate.py`` measures this on random segments. It draws jobs as the
case generator does, with the spread of the control points chosen from 60,
400, 3000 and 20000 coordinate units, and runs each in the reference model
with a step limit of 1023. A floating-point root finder, independent of the
model, takes the roots of D from its power form. A root counts as simple when
it lies in (2^-12, 1 - 2^-12) and every other root of D, complex roots
included, is at least 2^-6 away, so tangent and grazing rays are left out. A
root is found when a hit lies within 2^-7 of it. Before it draws, the script
checks that the root of ``root_on_half`` is found at T = 0 and T = 10, and
that a hit moved out of the window counts as a miss.

With seed 20261222 and 20,000 jobs drawn, 7,966 jobs hold 12,174 simple roots,
and every job ends complete.

===========================  ==========  ==========
Figure                       T = 0       T = 10
===========================  ==========  ==========
Simple roots missed          0           0
Farthest hit from its root   3,159 ulp   3,159 ulp
Hits near a root, average    1.97        1.08
Hits near a root, most       4           3
===========================  ==========  ==========

The four jobs below each lost their root in an earlier revision of this
arithmetic, which rounded the coefficients without a bound. Each now returns a
hit within 2^-7 of it at T = 0 and at T = 10, which ``model/f1_rate.py
--record WORD --tolerance T`` shows alone.

====================================================================  =============
``job_in_data``                                                       Root
====================================================================  =============
``884082f99c40678018d59764910a8c08501705391fc63f7ff116666f07700586``  0.926133405
``3a401dee118f76006fa85265e40a5004ed0294a210725fbf4abd1aa8ff68f8b7``  0.262539813
``7e40b354c4a018a09042f3bbb309ec097d57307850784fb8b5ed56d10d43f5e6``  0.922312235
``07a1172d14f003500440a551c601c0024a16fe78a023d01ec021ac9d002a016d``  0.869591695
====================================================================  =============
