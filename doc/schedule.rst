Multiplier schedule
===================

The clip tile runs every step on one fixed timetable. A step enters the
subdivision registers at the end of a cycle in phase 11 of the tile's 12-cycle
frame, so its step cycle 0 is a phase-0 cycle, and step cycle t falls in phase
t mod 12. Because a new step can start only in phase 0 and every stage keeps
the same offset from the start, each multiplier, adder and register bank does
the same work in the same phase of every frame, whichever step it serves. No
stage ever stalls, and the tile needs no arbitration between stages.

The six multipliers (``MULTIPLIERS`` = 6) are signed 27 x 27 bit multipliers.
In the issue cycle each multiplier selects its operands, recodes operand b in
radix 4 (Booth) into 14 partial products, and reduces them in six carry-save
levels to a sum word and a carry word, which are registered at its end. The
next cycle adds the two words into the product register. A product issued in
step cycle t can therefore be used in cycle t + 2, and a value that needs
rounding or a sum after the product can be an operand again in cycle t + 3. The
operand selects are registered one cycle ahead from the frame phase, so that
the operand mux starts from flip-flops. Only 6 multipliers are scheduled. The
4- and 8-multiplier variants need their own timetables.

Multipliers 0, 1 and 2 carry x, y and r in that order, and so do multipliers
3, 4 and 5 for the second coordinate triple of a phase. A pair product of one
kind (for example X1 X3) is always issued for x, y and r together on one such
lane, so its three products arrive together and enter one distance sum.

Products of a step
------------------

Widths are those of the values, with s for two's complement and u for
unsigned. The parameter values A, W, A2, A3, W2, W3 and A' lie in 0 to 2^24,
so they take 25 bits. W is B - A, lo and hi are the hull clip's bounds, A' is
the clipped lower end, and pz0 to pz3 are the power coefficients of z.

========  ==========  =====  ==========  ====================  =================
Stage     Step cycle  Phase  Multiplier  Product               Operand widths
========  ==========  =====  ==========  ====================  =================
Subdiv.   0           0      0, 1, 2     m1 = p1 A             s19 x u25
Subdiv.   0           0      3           A A                   u25 x u25
Subdiv.   0           0      4           W W                   u25 x u25
Subdiv.   1           1      0, 1, 2     m2 = p2 A             s20 x u25
Subdiv.   1           1      3, 4, 5     m3 = p3 A             s19 x u25
Subdiv.   3           3      0, 1, 2     n2 = p2 A2            s20 x u25
Subdiv.   3           3      3           A2 A                  u25 x u25
Subdiv.   3           3      4           W2 W                  u25 x u25
Subdiv.   4           4      0, 1, 2     n3 = p3 A2            s19 x u25
Subdiv.   5           5      0, 1, 2     q2 W2                 s27 x u25
Subdiv.   6           6      0, 1, 2     o3 = p3 A3            s19 x u25
Subdiv.   6           6      3, 4, 5     p3 W3 (q3 = 2^7 p3)   s19 x u25
Subdiv.   8           8      0, 1, 2     q1 W                  s26 x u25
Distance  8           8      3, 4, 5     X2 X2 (to E4)         s27 x s27
Distance  9           9      0, 1, 2     X2 X3 (to E5)         s27 x s26
Distance  10          10     0, 1, 2     X3 X3 (to E6)         s26 x s26
Distance  10          10     3, 4, 5     X0 X2 (to E2)         s23 x s27
Distance  11          11     0, 1, 2     X1 X2 (to E3)         s26 x s27
Distance  11          11     3, 4, 5     X0 X1 (to E1)         s23 x s26
Distance  14          2      0, 1, 2     X1 X1 (to E2)         s26 x s26
Distance  14          2      3, 4, 5     X1 X3 (to E4)         s26 x s26
Distance  16          4      3, 4, 5     X0 X0 (to E0)         s23 x s23
Distance  17          5      3, 4, 5     X0 X3 (to E3)         s23 x s26
Decide    45          9      3           W lo                  u25 x u17
Decide    45          9      4           W hi                  u25 x u17
Decide    48          0      5           pz3 A'                s19 x u25
Decide    51          3      5           h2 A'                 s27 x u25
Decide    57          9      5           h1 A'                 s27 x u25
========  ==========  =====  ==========  ====================  =================

That is 31 subdivision, 30 distance and 5 decide products, 66 in all. The
occupancy of the frame follows. Phase 7 is free on every multiplier, which
leaves 6 of the 72 slots unused.

=====  =========  =========  =========  =========  =========  =========
Phase  Mult. 0    Mult. 1    Mult. 2    Mult. 3    Mult. 4    Mult. 5
=====  =========  =========  =========  =========  =========  =========
0      p1 A       p1 A       p1 A       A A        W W        pz3 A'
1      p2 A       p2 A       p2 A       p3 A       p3 A       p3 A
2      X1 X1      X1 X1      X1 X1      X1 X3      X1 X3      X1 X3
3      p2 A2      p2 A2      p2 A2      A2 A       W2 W       h2 A'
4      p3 A2      p3 A2      p3 A2      X0 X0      X0 X0      X0 X0
5      q2 W2      q2 W2      q2 W2      X0 X3      X0 X3      X0 X3
6      p3 A3      p3 A3      p3 A3      p3 W3      p3 W3      p3 W3
7      free       free       free       free       free       free
8      q1 W       q1 W       q1 W       X2 X2      X2 X2      X2 X2
9      X2 X3      X2 X3      X2 X3      W lo       W hi       h1 A'
10     X3 X3      X3 X3      X3 X3      X0 X2      X0 X2      X0 X2
11     X1 X2      X1 X2      X1 X2      X0 X1      X0 X1      X0 X1
=====  =========  =========  =========  =========  =========  =========

The two parameter-power products and one decide product share a lane in phases
0 and 3 because the two chains have the same spacing of three cycles. That fixes
the decide products at phases 9, 0, 3 and 9 again, so the last Horner product
waits three cycles for its slot.

Results and registers
---------------------

When you trace a step in simulation, you find every intermediate value written
in the cycle given here and read before the same register is written for the
next step, 12 cycles later.

==========================  =============  ========  =============================
Value                       Written in     Phase     Read in cycles
==========================  =============  ========  =============================
p0..p3 of x, y, r; A, W     cycle -1       11        0 to 11
A2, W2                      2              2         3 to 5
Taylor sum Q0               2, 5, 8        2,5,8     9
Taylor sum Q1               3, 6           3, 6      7
Taylor sum Q2, then q2      3, then 4      3, 4      4, then 5
A3, W3                      5              5         6
q1, X2                      7              7         8, and X2 to 11
X3                          8              8         9 to 17
X0                          9              9         10 to 17
X1                          10             10        11 to 14
Largest magnitude           6 to 11        6..11     the next cycle
P2                          9              9         12
K                           12             0         13 to 18
Magnitude sum M             8 to 11        8..11     the next cycle, M to 18
Pair sums, lane 0           11 to 16       11..4     the next cycle
Pair sums, lane 1           10 to 19       10..7     the next cycle
M K                         13 to 18       1..6      the next cycle, e in 21
G0..G6, sum and carry       11 to 20       11..8     21
c0..c6, signs, pair list    21             9         22 to 33
e                           21             9         22 to 33
Classes, E                  22             10        23 to 34
Found flag, z0 and z1       23             11        25 to 33
abs(c_k) - e                22 to 28       10..4     the next cycle
Shift, span, flat test      23 to 29       11..5     the next cycle, flat in 33
Level margin                24 to 30       0..6      the next cycle
Level bound                 25 to 31       1..7      the next cycle
Start bounds of lo and hi   23, 26 to 32   11, 2..8  33
lo, hi, found               33 to 44       9..8      45
flat                        33             9         45
A', B'                      47             11        48 to 59
kind, M                     48             0         59
h2                          50             2         51
h1                          53             5         57
Holding register            59             11        from 60
==========================  =============  ========  =============================

The distance stage first adds the x and y products of a lane and subtracts the
r product into a pair sum, in the cycle after the product register is written.
In the next cycle it adds the pair sum, times the weight C(i, k) (60 / C(6, k))
m_ij of its power coefficient E_k, straight into every G_i with i >= k. The
weights are split into two or three signed powers of two. No power coefficient
is formed, and G is held in carry-save form, as a sum word and a carry word.
The hull stage adds the two words in cycle 21, in the cycle in which it rounds
G to c and takes the signs. The Taylor sums are kept modulo 2^41 (Q0) and 2^44
(Q1, Q2), and G0 to G6 modulo 2^53. The specification's bounds (magnitudes
below 2^22 for q0, 2^25 for q1, 2^26 for q2 and 2^51 for G) put every true
value inside these ranges, so the wrap never shows in a rounded result. The
depth terms h2, h1 and the depth are kept modulo 2^27 for the same reason.

The error bound takes no multiplier. Subdivision takes the largest magnitude
of p2 over x, y and r in cycles 6 to 8 and of p3 in cycles 9 to 11, one value
a cycle through one negator and one compare, and forms K in cycle 12. The
distance stage adds the magnitudes of X2, X3, X0 and X1 of x, y and r into M in
the cycle after each is written, each as its ones' complement with the sign in
a free carry bit. It then forms M K in cycles 13 to 18 over the six bits of K,
the top bit first, by doubling and adding M. The sum starts at 3 2^6, which the
five doublings make 3 2^11, so that e is the sum with its 11 low bits dropped.
M and M K share one adder. The sum is kept until cycle 25, and the hull takes e
with the coefficients in cycle 21.

The fields that the decide stage needs (A, W, T, the slot and z) ride through
five frame registers, one for each 12-cycle frame of a step's life. The fifth
holds the power coefficients of z in place of the control values.

Stages
------

============  =============  ==========  =======  ================================
Stage         Step cycles    Latency     Steps    Notes
                                         held
============  =============  ==========  =======  ================================
Subdivision   0 to 12        13          1        X2, X3, X0, X1 ready at 8 to 11,
                                                  K at 13
Distance      8 to 21        14          2        products 8 to 17, e at 19,
                                                  c at 22
Hull clip     22 to 44       23          2        classes at 22, level margins 22
                                                  to 32, 12 issue cycles,
                                                  9-cycle divider
Decide        45 to 59       15          2        result in the holding register
                                                  at 60
============  =============  ==========  =======  ================================

The normalizing shift is taken before the step. When the input buffer takes an
item, it finds the shift from the redundant sign bits of the twelve x, y and r
values and keeps it with the item, and the head entry holds x, y and r shifted,
with r widened to 15 bits. Subdivision therefore starts from registers, as
before.

A step takes 60 cycles from its start to the holding register, and the tile
holds up to six steps at once: one in each of the first five frames and one in
its result path.

Hull clip
---------

The pair list splits the coefficients in two by the sign of G + 2^16, taken
in cycle 21. Every coefficient of P (c_k > e >= 3) falls on one side and every
coefficient of N (c_k < -e) on the other, so the list holds every pair of P and
N. Any split of seven coefficients in two gives at most 12 pairs, so the list
is never longer than the issue cycles.

To keep the add and the rounding within the cycle, the sum and carry words are
added to 2^16 in one carry-save layer and go through a prefix carry tree. Then
c is bits 52 to 17 of G + 2^16, with its last bit cleared when bits 16 to 0 are
zero (a tie), so no increment follows the add, and the sign of the split is
bit 52.

The classes against e follow in cycle 22, from the registered c and e. A
coefficient is in L when its bits 35 to 23 repeat its sign and the carry of
e + ~abs(c) + 1 is set (for a negative c, abs(c) - 1 is its ones' complement).
The same cycle registers E, and the next registers z0, z1 and the found flag,
which is set when L is not empty or when P and N both are not.

The 21 pairs (a, b) with a < b are numbered from (0, 1) to (5, 6), and a pair
list holds those split apart, together with the side of c_a, so that the issue
cycle can register c_i and c_j in order. From cycle 22 to cycle 33 the
lowest listed pair is issued, one a cycle. The next cycle forms the numerator
j c_i - i c_j (38 bits) and the denominator 6 (c_i - c_j) (38 bits), each
from its partial products in carry-save layers and one prefix add. It drops a
pair with a level index, and the divider takes the others in the cycle after.

The level candidates need no division. Every other candidate of an index z in
L lies above f_z0 or below g_z1, where z0 and z1 are the first and last level
index, so only f_z0 and g_z1 are kept. A coefficient k in P or N raises hi only
when k > z1 and lowers lo only when k < z0, since its bound is held at g_k or
f_k. Of the level indices, z1 or z0 gives k its extreme bound, because f_z - m
and g_z + m move with z by more than the margin does. The margins are therefore
formed for one k a cycle in five stages, which start in cycles 22 to 28:
abs(c_k) - e, its leading one with the shift n - E held to 0 to 16 and the
span to z0 or z1, the margin, the held bound, and the least lo and greatest hi.
Each stage starts from registers: stage 1 takes its selects from a copy of the
frame phase made a cycle ahead. The second stage also takes
the flat test, abs(c_k) - e <= e, for every k not in L. lo starts at f_z0 and
hi at g_z1 in cycle 23 (or at 2^17 - 1 and 0 with L empty), and both are final
in cycle 32, so that the merge of the step's first result in cycle 33 starts
from a register.

The divider is a restoring divider with one pipeline for the hull clip. It
computes floor(65536 num / den) in eight stages of two quotient bits. For
c_i > 0 > c_j the crossing lies strictly between 0 and 1, so num < den and the
quotient is below 65536. A stage forms 4r - d, 4r - 2d and 4r - 3d side by side
(the last as 4r - 4d + d) and keeps the largest that is not negative, so that
no subtraction waits for another.

Each pair carries its indices and its margin shift. The first stage finds n
from the denominator, since 6 (c_i - c_j) has its leading one three places
above that of c_i - c_j, or two when the bit below the leading one is set. The
eighth stage turns the shift into the margin m, and a last stage forms
floor - m held at or above f_min(i,j) and ceil + m held at or below
g_max(i,j), where the ceiling is the quotient plus one when the final
remainder is not zero. A pair issued in cycle t leaves the divider in cycle
t + 11, so the results of a step arrive in cycles 33 to 44 and lo and hi are
complete in cycle 45. The hull stage holds two steps: the second step's pairs
issue while the first step's divisions drain.

One divider is enough for 6 multipliers because a step has at most 12 pairs
and the divider takes one a cycle in a 12-cycle frame.

Tile latency
------------

A work item on ``work_in`` in cycle k is in the work register in cycle k + 1 and
in the input buffer in cycle k + 2. Its step starts in the first phase-0 cycle
after that, which is cycle k + 3 to k + 14 for a lone item. The result is in
the holding register in step cycle 60 and on ``result_out`` in step cycle 61.

================================  ====================
Path                              Cycles after k
================================  ====================
``work_in`` to the input buffer   2
``work_in`` to the credit bit     3 to 14
``work_in`` to ``result_out``     64 to 75
================================  ====================

The buffer entry is freed at the clock edge that starts the step, and the
tile's credit bit is set on ``result_out`` in the next cycle, which is step
cycle 0. With the buffer never empty, the tile starts a step in every phase-0
cycle and its results leave 12 cycles apart.

In a column, an item from the dispatcher's output register in cycle k reaches
the work register of row 0 in cycle k + 1 and that of row 3 in cycle k + 4,
and it is in row 3's input buffer in cycle k + 5. A result in the holding
register of row 3 in cycle h is on its ``result_out`` in h + 1 and on row 0's
``result_out`` in h + 4, so the strip registers it in cycle h + 5.

Result holding
--------------

The result register takes a result from the north whenever one arrives, and the
tile's own result otherwise, so a result from the north is never delayed. The
own result waits in one holding register. It is ready in phase 0 of the tile's
frame, once a frame at most.

The core reset is registered once in each tile, so the frame of the tile in row
j runs j cycles behind that of row 0. The own result of row j is on its
``result_out`` in its phase 1, which is row-0 phase 1 + j, and it then moves one
row south each cycle. It is on ``result_in`` of row k in row-0 phase
1 + j + (j - k - 1) = 2j - k, while row k offers its own result in row-0 phase k.
The two meet only if 2 (j - k) is a multiple of 12, and j - k is 1, 2 or 3, so
an own result never waits and a holding register of one entry is enough. The
tile still keeps the register, so that a column whose tiles are reset in another
order only delays its results. It would lose one only if results from the
north filled 12 consecutive cycles, while the three tiles above send at most one
each a frame.
