Verification plan
=================

Two self-checking testbenches verify the unit from its ports: ``tb/ciu_top_tb.sv``
drives ``ciu_top`` and ``tb/ciu_tile_tb.sv`` drives one ``ciu_tile``. Both were
written from the specification and the interface specification, not from the
RTL. Every record, result and register value that they check comes either from
the reference model, through the case files in ``tests/cases/``, or from the
bench's own count of what happened at the ports.

Each run is one set of plusargs. A run prints its progress, ends with
``BENCH PASS`` or ``BENCH FAIL``, and stops with ``BENCH FAIL`` when its
watchdog expires. ``+period_ns`` sets the clock period and ``+seed`` the
bench's own random sequence.

Expected results
----------------

``tests/gen_bench_cases.py`` writes the top bench's job sets from the model. Each
set holds every job at every pair of T and step limit in its list, so that any
order of register writes leaves every accepted job with a setting that the set
holds. For each job and setting, ``<set>_steps.hex`` gives the model's step
count and whether the job overflowed or reached its step limit.

===================  =====  ============================  ==================================
Set                  Jobs   Settings (T x step limit)     Use
===================  =====  ============================  ==================================
``bench_traffic``    384    {0, 4, 10, 24} x              random jobs of at most 40 steps,
                            {1, 3, 8, 256, 1023}          for traffic, resets and registers
``bench_review``     28     {0, 4, 10, 24} x {1, 12, 64}  the design review's directed jobs,
                                                          ten rounding-tie jobs and three
                                                          jobs that overflow
``bench_workload``   384    {2} x {1, 48}                 jobs of 10 to 48 steps
``bench_sustained``  1,024  {10} x {256}                  512 random jobs, then 512 jobs
                                                          centred near the ray, for the
                                                          sustained workloads
``bench_crossings``  256    {0, 10} x {256}               four jobs that lost their
                                                          crossing, then 252 random jobs,
                                                          for the crossing check
===================  =====  ============================  ==================================

Random jobs are drawn as for ``bench_traffic``, with the spread of the control
points chosen from 60, 400, 3000 and 20000 coordinate units. The centred jobs
of ``bench_sustained`` have a centre within 750 units of the ray in x and y,
control points within 3000 units of it, z anywhere in the 16-bit range and r
from 0 to 3000. They hit more often than the random jobs and take more steps.

Beside ``bench_crossings`` the generator writes ``bench_crossings_crossings.hex``,
the crossings of the tube, which it finds without the model. It forms D from
the control points in exact integers, finds all of its roots, complex ones
included, by the Aberth method in floating point, and keeps each root in
(2^-12, 1 - 2^-12) whose other roots lie at least 2^-6 away. D must change sign
there, which bisection on exact values of D confirms while it places the root
to 2^-40. Each crossing is written as floor(t * 2^32), with the start of the
stretch below it in which the clip may take D for zero. That start is the
highest t below the crossing at which 5 4^s abs(D) reaches 2e, with e bounded
over every interval of the job. The bound uses the specification's error bound
with each restricted coefficient at most its Taylor term's largest Bernstein
coefficient on [0, 1], plus K 2^-8. The set holds 123 crossings in 85 jobs.
The method uses no library function other than exact scaling, so the file is
the same on every machine.

The tile bench reads ``tile_steps_work.hex`` and ``tile_steps_result.hex``
from the model's own generator: 2,400 steps from job traces and random
intervals at T of 0, 4, 10 and 24.

Random steps almost never meet the boundaries of the clip arithmetic
(specification, Clip step arithmetic), where an error of one in a rounding or a
comparison of the RTL would change a result. ``tests/gen_bench_cases.py``
therefore searches for steps and jobs that meet them. It runs the model with
hooks on its roundings, its shift, its error factor and its hull clip, so that
it sees which boundaries each step meets, and it can move one step across one
boundary, for example round one tie to the other integer or put c_k on the
other side of e. A tile case is kept when moving its boundary changes the
step's result, and a top case when it changes the job's records at one of the
set's settings. A few boundaries cannot be moved, or are moved by no step that
the searches find, and their cases only reach the boundary (see below). The
hooks are used only in the searches, and every expected result comes from the
model as it stands.

The generator stops with an error when a search falls short of its count, and
it checks each tile case again as it writes it, so a change to the generator or
the model that loses a boundary fails at once. As it runs it prints, for each
set and group of boundaries, the number of cases, how many of them the boundary
decides, and how many different boundaries they reach. It takes about 20 s.

The tile set ``tile_ties_work.hex`` and ``tile_ties_result.hex`` holds 200
steps at exact ties of rne(), all on normalized coordinates. Each rounding,
coordinate, k and parity of the lower integer has four steps, so that ties are
rounded both down and up.

======================  =====  =======  ==============================================
Rounding                Steps  Decided  How the ties are found
======================  =====  =======  ==============================================
X_k = rne(q_k W_k, 24)  72     72       W_k is an odd multiple of 2^(23 - v), with 2^v
k = 1 to 3                              the power of two in q_k, and the width W that
                                        gives it is then found
q_k = rne(Q_k, 17)      72     72       for q_2, A is an odd multiple of 2^(16 - v),
k = 0 to 2                              with 2^v the power of two in p_3. For q_0 and
                                        q_1, 4,096 starts are searched on segments of
                                        small spread, whose normalized p_k carry a
                                        large power of two
c_k = rne(G_k, 17)      56     0        [0, 1], its halves and its quarters, on
k = 0 to 6                              segments of shift 0 or 1, where nothing is
                                        rounded before G_k
======================  =====  =======  ==============================================

Q_3 = p_3 2^24 never ties, and neither do A2 and W2. A tie of G_k moves c_k by
one, which changes a result only where c_k also stands at another boundary,
such as e, 2e or a candidate's rounding, so these steps only reach their ties.
A wrong comparison of c_k with e is caught by the classes below instead.

The tile set ``tile_boundaries_work.hex`` and ``tile_boundaries_result.hex``
holds 206 steps, and the top set ``bench_boundaries`` holds 49 jobs at T of 0,
4 and 10 and a step limit of 12. Of the tile steps, 157 come from the tile's own
searches, and the other 49 are the steps at which the top jobs meet their
boundaries.

====================================================  ==========  ==========
Boundary                                              Tile steps  Top jobs
                                                      (decided)   (decided)
====================================================  ==========  ==========
Shift: a value of x, y or r at either end of the      55 (54)     7 (7)
range of its shift (16383 and 16384, -16384 and
-16385, r at 2^(15-s) - 1 and 2^(14-s)), for every
s from 0 to 15, and all values zero
Error factor: P2 + 5 P3 = j 2^16 and j 2^16 + 1,      12 (12)     4 (4)
j = 1, 2, 3, 5, 8 and 11 (2 and 5 at the top)
Classes: c_k = e, e + 1, -e and -e - 1, every k       56 (56)     8 (8)
(c_0 and c_6 at the top)
Flat rule: max abs(c_k) = 2e and 2e + 1               4 (4)       1 (1)
Bound: e = 2^E and 2^E + 1                            4 (4)       2 (2)
Margins: n - E = 0 and 1, for a pair of P and N and   8 (6)       4 (3)
for an index of L with one of P or N
Clamped margins: low and high, for both kinds         8 (8)       4 (4)
Cases: drop with L empty and only P or only N, all    10          5
seven in L, 12 pair candidates, 12 margins of an
index of L
Ties of c_k in the first step, on [0, 1]                          14
====================================================  ==========  ==========

The tile steps are found as follows.

* Shift: segments are drawn around one edge value, with the other values inside
  the same shift, and intervals are drawn until a shift of one more or one less
  changes the result. All zero keeps D at zero at any shift.
* Error factor: x is built so that it sets P2 and P3 at the wanted sum, and the
  steps come from the segment's own job and from random intervals.
* Classes of c_0 and c_6: c_0 depends on A alone, and c_6 on B alone but for
  rounding, while e grows by one at a time with the width. The generator places that end where
  the coefficient lies between the bounds of the narrowest and the widest
  interval from it, and then moves the other end until e reaches the
  coefficient. The bound at a power of two is found the same way.
* Classes of c_1 to c_5, and the flat rule: these move by hundreds of units or
  more for one ulp of either end, except next to a point where x, y and r all
  vanish.
  The generator draws segments that start or end on the ray with radius 0 and
  bisects the far end until c_k - e, c_k + e or max abs(c_k) - 2e reaches its
  target.
* Margins, clamps and cases: from steps within 4e of zero of random jobs and
  of segments that run along the tube's wall, which meet them often.

A pair's margin at n - E = 0 is always held by its clamp, at f and g of its
two indices, so a step shows it only where that pair alone sets lo or hi with
its crossing past the middle. The searches found no such step, so those cases
only reach the boundary. A value of n - E that is one too small is still caught
at n - E = 1.

The top jobs meet the shift and the error factor in every step, and the other
boundaries in one step, which their records depend on. The classes of c_0 and
c_6, the flat rule and the bound are met in the first step, on [0, 1]. For the
classes, the segment starts or ends next to the wall of a wide tube and leaves
it so fast that the first clip keeps only a few ulp next to that end while the
coefficient lies within e, and the job's records then depend on its class. The
bound is moved onto a power of two by x_3, and the flat rule by x_3 and r_3
together on a segment with x = r, where D = y^2. On [0, 1] a D that close to
zero needs shift 3 or more, and every c_k is then exact and even, so the flat
rule's 2e + 1 is left to the tile set. Margins, clamps and cases are taken from
where random jobs meet them.

The ten rounding-tie jobs at the end of ``bench_review`` carry ties to the
top, one for each rounding, coordinate and parity. X_3 ties on about one
interval in 32 when the coordinate's normalized p_3 is an odd multiple of
2^12, for x, y and r. q_0 ties at every A with 4 as its power of two when x or
y is a straight line with normalized p_1 = 3 2^14. A job is kept when its
records at a step limit of 64, with T of 0, 4 or 10, change when those ties
round the other way.

The three jobs that follow them overflow their eight stack levels within 12
steps at T of 0, 4 and 10, and keep stepping at the limit of 12, so the
``columns`` run takes the first of them for OVERFLOW. With the error bound,
the all-zero job hits at once, and none of the random jobs of the other sets
overflows. These jobs come from a local search, a few minutes long, from curves
that wind round the ray, x = (A, -3A + d, 3A + d, -A), which reach eight levels
but do not split there. It perturbed the control points and kept a change when
the steps at level 7 came no further from a split. The generator lists the three
jobs and stops if one no longer overflows at T = 0 within 12 steps.

``bench_boundaries`` and ``tile_boundaries`` come from a random stream of their
own, so that changing them leaves the earlier sets unchanged, and so do
``bench_crossings`` and ``bench_sustained``.

Regenerate the sets after any change to the model:

.. code-block:: sh

   python3 model/gen_cases.py
   python3 tests/gen_bench_cases.py

What every run checks
---------------------

The top bench samples the ports at the falling edge of ``clk`` and drives them a
quarter period after the rising edge. ``axi_clk_en`` is high in every second
cycle, the AXI4-Lite inputs change only after ``aclk`` edges, and the AXI4-Lite
outputs are sampled at the ``clk`` edges that are ``aclk`` edges. In every
cycle of every run the bench checks the following.

* Every ``hit_out`` record matches the model's next record for the job with its
  tag, at the T and step limit that the registers held before the edge at which
  the job was accepted. The last flag is set on the job's final record only.
  A record for a tag with no job in flight fails, so records of jobs discarded
  by a reset are caught. Tags of discarded jobs are reused last.
* ``hit_out_valid`` and ``hit_out_data`` hold until the transfer.
* ``job_in_ready`` and ``hit_out_valid`` are low from the edge after ``rst_n``
  is first sampled low up to and including the first edge that samples it high.
  A job taken at the first edge of the reset counts as discarded.
* After a write of CTRL.ENABLE = 0, no job is taken from the edge that the
  interface specification gives (section Registers).
* The AXI4-Lite outputs change only at ``aclk`` edges. A write is taken at
  every ``aclk`` edge with ``s_axi_awvalid`` and ``s_axi_wvalid`` high and no
  write response waiting, and at no other, with ``s_axi_awready`` equal to
  ``s_axi_wready``. A read is taken at every ``aclk`` edge with
  ``s_axi_arvalid`` high and no read response waiting. Each response is valid
  at the next ``aclk`` edge and holds, with its data, until its ready.
  While ``s_axi_aresetn`` is sampled low after its first low edge, every
  AXI4-Lite ready and valid output is low, and a pending response is dropped.
* Every read returns what the bench expects. CTRL, HIT_TOL and STEP_LIMIT
  hold the value before any write taken at the same edge. JOBS, HITS and
  CLOSED equal the bench's counts of transfers up to the edge before the read
  is taken. STEPS lies between the step counts of the jobs closed and of the
  jobs accepted, which pins it exactly once the unit is idle. Unused bits read
  as 0. Addresses that are not one of the eight registers answer SLVERR and
  read as 0.
* STATUS.BUSY is checked wherever the interface specification defines the
  value that a read returns (section Registers). OVERFLOW and LIMIT must read
  1 once a job with that event, accepted after the last clear, has closed, and
  0 when no such job has been in flight since the clear. Between these, and within six cycles of a core
  reset, the bits are not checked.

The tile bench checks in every cycle that ``rst_n_out`` is ``rst_n_in``
delayed by one cycle and that ``scan_en_out`` follows ``scan_en_in``. An item
with hop 1 to 3 leaves on ``work_out`` in the next cycle with its hop reduced
by one and nothing else changed, and an item with hop 0 never leaves. A valid
``result_in`` leaves on ``result_out`` in the next cycle, unchanged. Bits 3 to 1
of the credit vector are the north's bits 2 to 0 of the cycle before. Each own
credit returns one buffer entry, never more than the two in use, and two own
credits are at least 12 cycles apart. Each own result matches the model for its
slot. While the tile is in reset, ``work_out`` and ``result_out`` carry no valid
item and, from the second reset cycle, no credit. At an edge where
``scan_en_in`` is high, and at the edge after it, only ``scan_en_out`` is
checked. In the final netlist every flip-flop then shifts its chain, so
the outputs carry chain data, and the reset register may hold a shifted 1
for one more edge.

Top bench runs
--------------

===============================  ====================================================  ==================
Run                              What it adds                                          Covers
===============================  ====================================================  ==================
``+test=workload``               Jobs of 10 to 48 steps from ``bench_workload`` fill   R2, R10, the
                                 all 256 slots at T = 2. STEPS is read twice, 3,120    throughput and
                                 cycles apart, first with ``hit_out_ready`` high,      chain targets,
                                 then again with it high in 85% of cycles. Then lone   power activity
                                 single-step jobs at each offset of the tiles'
                                 12-cycle frame, and bursts of four jobs for the
                                 chain figures (see below). Last, each half of
                                 ``bench_sustained`` at T = 10 and a step limit of
                                 256, with ``hit_out_ready`` high in every cycle and
                                 a job offered whenever fewer than 256 are held.
                                 STEPS is read 6,000 cycles after the first job and
                                 again 12,120 cycles later. The run fails when the
                                 lowest of the four rates is below 16 steps per 12
                                 cycles.
``+test=reset_core +seed=1``     Four core resets of 8 or 9 cycles in random traffic   Resets, R12
                                 with register traffic, first sampled at an ``aclk``
                                 edge and between two. A job is offered and an
                                 AXI4-Lite read queued in the first cycle after each
                                 reset.
``+test=reset_axi +seed=2``      Four AXI4-Lite resets of two ``aclk`` cycles in the   Resets, R5
                                 same traffic, each with a read and a write response
                                 waiting, which it must drop. Jobs in flight keep
                                 their settings, later jobs take the reset values,
                                 counters continue.
``+test=reset_both +seed=3``     Four resets of both for 8 cycles, the core reset      Resets
                                 starting with the AXI4-Lite reset or a cycle later.
``+test=registers``              Reset values, every writable bit, ``wstrb``, the      Interface rules,
                                 HIT_TOL clamp, STEP_LIMIT 0 stores 1, read-only       R6
                                 registers, SLVERR on eight bad addresses, a read and
                                 a write of each register at one edge, responses held
                                 by their ready with requests waiting,
                                 CTRL.ENABLE = 0, each W1C bit alone and a strobe
                                 that misses them, then W1C clears against new events
                                 with counters read in mid-traffic.
``+test=settings +seed=4``       900 jobs offered back to back while random register   R5, R6
                                 writes change T and the step limit, so writes and
                                 acceptances meet at one edge, with counter reads and
                                 W1C clears.
``+test=backpressure +seed=5``   ``hit_out_ready`` held low until all 256 slots hold   R1, R2
                                 a job, then random at 25% while 1,200 more jobs
                                 reuse slots under full occupancy.
``+test=review +seed=6``         All 28 jobs of ``bench_review`` at all 12 settings,   R1, R3, R4,
                                 with ``hit_out_ready`` random at 50%: the three       overflow and step
                                 straight-strand segments, all-zero coefficients,      limit, rounding
                                 roots at t = 0, 1 - 2^-24 and 1.0, a root on the      ties
                                 halving point, split jobs with hits first and last,
                                 T = 0, the ten rounding-tie jobs and the three
                                 jobs that overflow their eight levels.
``+test=columns +seed=7``        OVERFLOW and LIMIT raised from each column in turn,   STATUS, hit-out
                                 then eight trials of the round robin at ``hit_out``   round robin
                                 (see below).
``+test=fill +seed=8``           The 49 ``bench_boundaries`` jobs fill every slot      boundaries of
                                 with ``hit_out_ready`` low, then drain, once at each  the arithmetic
                                                                                       on every tile
                                 of the set's three settings. Only a full array
                                 spreads first steps over all sixteen tiles, since
                                 a lightly loaded column keeps its steps in its
                                 lowest rows.
``+test=record_rate``            The jobs of ``bench_traffic`` whose only step at      ``hit_out`` rate
                                 T = 24 is a hit fill all 256 slots with
                                 ``hit_out_ready`` low, so that every slot holds a
                                 waiting record. ``hit_out_ready`` then stays high
                                 while jobs are still offered, and the run fails
                                 when fewer than one record a cycle (the rate of
                                 the interface specification, Rates) leaves in
                                 the next 400 cycles.
``+test=crossings``              ``bench_crossings`` at T = 0 and at T = 10, each      accuracy, F1
                                 crossing held against the hits of its job (see
                                 below).
===============================  ====================================================  ==================

Each column has its own overflow and limit events and its own place in the
round robin, so the ``columns`` run steers jobs into chosen columns. It relies
on the admission rule of the specification (section Top): a job goes to the
column with the most free slots, the lowest on a tie. From an idle unit, with
``hit_out_ready`` low so that no job can close, jobs sent 12 cycles apart
therefore land in columns 0, 1, 2 and 3 in that order. The run waits 20 cycles
after the unit goes idle before it sends the first one, because a freed slot
reaches admission's count a few cycles after the closing record has left.

For each column in turn, the run clears the bit with a W1C write and reads it
as 0. It then holds one short job in each lower column and sends a flagged job,
which lands in the chosen column. It raises ``hit_out_ready`` and reads the bit
as 1 once every job has closed. OVERFLOW is raised by the first overflow job of
``bench_review`` at T = 0 and a step limit of 12, and LIMIT by a job whose only
step is a split, at a step limit of 1.

For the round robin, the run programs T = 0 and a step limit of 12 and sends
one job of one record into each column with ``hit_out_ready`` low. The jobs
are picked by step count (1, 3 to 5, 6 to 8 and 10 to 12 steps, about 72
cycles a step) so that they close in turn from a chosen first column k, and
the run waits 1,200 to 1,223 cycles. The first record taken then stands in
the output register and the second in the skid register, and the other two
wait in their columns. The run then holds ``hit_out_ready`` high. The first
record must come from column k, and the next three from the columns that
follow it in turn, in rising or falling order. The eight trials start from
columns 0, 1, 2, 3, 0, 1, 2 and 3, so that the round-robin pointer stands on
each column when the two waiting records are picked. The order between jobs
of one column is not checked. Because the first two records leave in the
order their jobs closed, only a rising round robin can pass this check,
which is what the RTL implements. The check on the first column has not
been seen to fail.

Crossing check
~~~~~~~~~~~~~~

In the ``crossings`` run, every crossing of a job that ends complete needs a hit
near it. A hit is the lower end of a clipped interval that holds the crossing
(specification, Decide). That interval is at most 2^T ulp wide, or else the clip
cannot tell D from zero across it, and the hit then lies no lower than the
start of that stretch. A hit at t therefore finds a crossing at t* when

.. code-block:: text

   t* - max(2^T ulp, t* - start) - 1 ulp  <=  t  <=  t* + 1 ulp

The extra ulp on either side allows for rounding. ``near_crossing`` in the bench
holds this rule, and the start comes with each crossing from the case file. The
run prints every crossing without such a hit with the distance to the nearest
hit, and fails if there is one, or if no crossing was judged at a setting. Jobs
that end incomplete are counted by T and printed with the number of crossings
that they hold, and those crossings are not judged. The four named jobs each
lose their one crossing when the coefficients are rounded without a bound
(specification, Accuracy). The records of every job are checked against the
model as in every run.

Chain latencies
~~~~~~~~~~~~~~~

The work and result chains cannot be seen at the ports, and the bench does not
reach inside the design, so the ``workload`` run measures them from the ports
alone, and the measurement runs unchanged on the netlists. It compares
single-step jobs that run in rows 0 and 3 of column 0 and are otherwise alike, so
that admission, the tile and the hit return cancel out.

A tile starts a step only in phase 0 of its 12-cycle frame (multiplier schedule,
Tile latency), so a lone job waits 0 to 11 cycles for the frame, depending on the
cycle in which it is accepted. The run first sends lone single-step jobs into the
idle unit, one accepted at each of the 12 offsets within the frame. Each of them
runs in column 0 and row 0, and its latency from ``job_in`` to ``hit_out`` is the
least of the 12 plus its row-0 wait. The run fails unless the 12 latencies hold
each wait from 0 to 11 once.

To reach row 3, the run holds one single-step job in column 0 and three of the
longest one-record jobs (11 to 18 steps at T = 2 and a step limit of 48) in each
other column, and then lets the column-0 jobs leave. Column 0 then has three more free slots than any other column, so
four jobs accepted two cycles apart all land in it. The dispatcher sends an item
to the row with the most credits, the lowest on a tie, and no credit can return
before the fourth pick, so the four jobs run in rows 0, 1, 2 and 3. The long jobs
send no record until they end, and a burst counts only if all nine are still held
after its last record. The run repeats the burst until the fourth job has met
each of the 12 row-0 waits, and prints each burst's latencies less those of lone
jobs accepted at the same offsets.

Two facts from the multiplier schedule relate these differences to the chains.
The frame of row 3 runs 3 cycles behind that of row 0, because the core reset is
registered once in each tile (Result holding). The parts of the chains that a
row-0 job also uses take 2 cycles each way, from the dispatcher's output
register to the input buffer of row 0 and from the holding register of row 0 to
the strip's register (Tile latency). With Dn and Ds the cycles that the work and
result chains add from row 0 to row 3, a job in row 3 takes

.. code-block:: text

   extra(w) = 3 + Ds + (12 if w < Dn - 3, else 0)

cycles more than a lone job in row 0 with the wait w at the same offset. The
frame lag absorbs the first 3 cycles of Dn, and each further cycle costs a whole
frame at one more of the smallest waits. Ds adds at every wait. The run fails
unless the 12 differences take this form, and it then prints the figures below.

=========================  ===========  ==========================================
Figure                     Formula      Source
=========================  ===========  ==========================================
``row_spread_cycles``      Dn + Ds      measured
``work_chain_cycles``      2 + Dn       the split of the row spread rests on the
                                        3-cycle frame lag, and the 2 cycles at
                                        row 0 are taken from the schedule
``result_chain_cycles``    2 + Ds       as for the work chain
=========================  ===========  ==========================================

The run fails unless both chain figures are five cycles, as the specification
states (Chains). The requirement allows six, and the goals in
``signoff/ciu_top.limits.toml`` hold that limit. Contention on the way can only
add cycles, so it cannot hide a long chain, and a fourth job that ran in a lower
row would read too few cycles and fail. A work chain longer by a whole frame
would be charged to the result chain, and the run would still fail.

On the RTL, row 3 takes 6 cycles more than row 0 at every wait, so each chain
takes five cycles. In a copy of the design with one more register on the work
chain of column 0, between rows 1 and 2, the run read 18 cycles at wait 0 and 6
at the other waits, gave a work chain of six cycles and failed. With the extra
register on the result chain instead, it read 7 cycles at every wait, gave a
result chain of six cycles and failed.

Measured figures
~~~~~~~~~~~~~~~~

The figures below were measured on the RTL of this revision with the run
lists as they stand, and every run passes.

===========================================  ======  =====================================
Figure                                       Value   How it is measured
===========================================  ======  =====================================
``short_job_clip_steps_per_12_cycles``       16.000  STEPS difference over 260 windows of
                                                     12 cycles on ``bench_workload``,
                                                     ``hit_out_ready`` high
``stalled_clip_steps_per_12_cycles``         16.000  the same with ``hit_out_ready`` at
                                                     85%
``mixed_spread_clip_steps_per_12_cycles``    16.000  STEPS over 1,010 windows on the
                                                     random half of ``bench_sustained``
``centred_clip_steps_per_12_cycles``         16.000  the same on the centred half
``clip_steps_per_12_cycles``                 16.000  the lowest of the four, which the
                                                     goal reads
``hit_out_records_per_cycle``                1.000   400 records in 400 cycles from a
                                                     full unit
``lost_crossings_t0``                        0       of 123 crossings judged, no job
                                                     incomplete
``lost_crossings_t10``                       0       of 123 crossings judged, no job
                                                     incomplete
``lone_job_cycles``                          77      least ``job_in`` to ``hit_out``
                                                     latency of a single-step job in an
                                                     idle unit, over the 12 frame
                                                     offsets
``row_spread_cycles``                        6       row 3's latency less row 0's, both
                                                     chains (see Chain latencies)
``work_chain_cycles``                        5       the work chain's part, with the 2
                                                     cycles at row 0
``result_chain_cycles``                      5       the result chain's part, with the 2
                                                     cycles at row 0
``tile_steps_per_12_cycles``                 1.000   credits of one tile with a full
                                                     buffer
``tile_step_latency_cycles``                 83      longest ``work_in`` to
                                                     ``result_out`` with a full buffer
===========================================  ======  =====================================

In the sustained workloads, 7,758 and 6,392 records left in the 12,120 cycles,
about 0.58 a cycle. The two draws average 3.4 and 6.2 steps and 1.6 and 2.5
records a job.

The power check takes its activity from the whole ``workload`` run (``[power]``
in ``signoff/ciu_top.toml``). About two thirds of its 55,000 cycles belong to
the sustained workloads at T = 10.

On the current RTL the twelve top runs take 22 s of simulation together, of
which the workload run takes 9.4 s, the ``crossings`` run 3.7 s, the
``columns`` run 2.3 s, the ``registers`` run 1.3 s and the ``record_rate`` run
0.3 s, and the eight tile runs take 2 s. These times were measured by
``signoff`` with four runs at a time. The 40 s that ``signoff`` allows before
it warns that gate simulation and mutants will be slow leaves little room on a
loaded machine.

The STEPS counter is read at two ``aclk`` edges whose distance is a multiple of
12 cycles. A read returns the count up to the edge before the one at which it is
taken, so the difference covers exactly the cycles between the two takes. If a
read is not taken at the planned edge, the bench plans a later one and fails
unless the distance is a whole number of windows.

Tile bench runs
---------------

====================================  ================================================  ==============
Run                                   What it adds                                      Time
====================================  ================================================  ==============
``+test=steps``                       All 2,400 vectors with the buffer kept full.      0.35 s
                                      Credits and results must come exactly 12
                                      cycles apart.
``+test=steps +set=ties``             The same with the 200 rounding-tie steps.         0.02 s
``+test=steps +set=boundaries``       The same with the 206 boundary steps.             0.03 s
``+test=latency +count=48``           Lone steps into an idle tile. Prints the least    0.05 s
                                      and greatest latency (63 and 74 cycles).
``+test=forward +count=1200``         Items for the tiles above in 40% of cycles,       0.23 s
``+first=1200``                       mixed with own steps and gaps.
``+test=south +count=1200``           Results and credits from the north, at most       0.17 s
                                      three in 12 cycles as from three tiles above.
``+test=reset +count=800 +seed=2``    Six resets of 8 to 12 cycles in mid-traffic,      0.06 s
                                      half of them with ``scan_en_in`` pulsed
                                      inside the reset.
``+test=random +count=600 +seed=3``   Everything at once, with one reset.               0.15 s
====================================  ================================================  ==============

Mutation testing
----------------

``signoff`` draws mutants from the RTL and requires the runs above to catch 26
of 30 mutants over all modules and 14 of 20 in control logic. A run that fails
or hangs catches its mutant. With the default seed, the current RTL gives:

=====  ========================  ===================  =======================
Level  All modules               Control logic        Time of the run
=====  ========================  ===================  =======================
Top    26 of 30                  17 of 20             9 min with ``-j 10``
Tile   30 of 30, and 4 more      20 of 20, and 1      2 min with ``-j 5``
       proved equivalent         set aside
=====  ========================  ===================  =======================

The two runs ran side by side, on a machine shared with other jobs. You can
repeat the draw with ``signoff run signoff/ciu_top.toml --only
lock,design,bench,mutants --out <folder>``, and the same with
``signoff/ciu_tile.toml``. ``mutants/mutants.csv`` in the output folder gives
each mutant's number, place, change and verdict.

Seven top mutants survive. Four of them make the same change as a survivor
of an earlier draw, whose reason below follows from the change to the RTL and
was checked by simulation side by side with the unmutated RTL. The other three
(0, 26 and 96) are in the hull stage and change nothing that leaves the tile in
functional use. Their reasons were proved on the hull stage, as described below
the table. The tile's own draw catches every mutant that it draws.

==========  =========================================  ==========================================
Survivor    Change                                     Why no port check can catch it
==========  =========================================  ==========================================
Top 16      ``ciu_slot_picker.v`` line 27, in column   After slot 33 or 34 is dispatched, a ready
            1's dispatcher: the compare for slot 33    slot 33 goes ahead of slots 35 to 63. A
            is made against 35 (bit 1 of the           job has one step in flight, so slot 33 is
            constant inverted).                        never ready again at the pick after its
                                                       own dispatch, and every ready slot is
                                                       still served. Only the order of dispatch
                                                       within column 1 changes, which the
                                                       interface specification leaves free.
Top 7       ``ciu_manager.v``, column 1:               The record SRAM also reads in cycles
            ``record_ce`` stuck at 1.                  without an access. The dispatcher and the
                                                       hit return take its output only in the
                                                       cycle after their own read, which the
                                                       mutant makes as well, so the extra reads
                                                       are never used.
Top 90      ``ciu_axi_regs.v`` line 112:               The slave raises ``s_axi_arready`` only in
            ``s_axi_arvalid`` stuck at 1 in the read   the ``aclk`` cycle after it sampled
            take, so a read is taken at every          ``s_axi_arvalid`` high with its ready low
            ``aclk`` edge with ``s_axi_arready``       and no read response waiting, and the
            high.                                      interface specification requires the
                                                       master to hold ``s_axi_arvalid`` until
                                                       the transfer. At every edge with
                                                       ``s_axi_arready`` high, ``s_axi_arvalid``
                                                       is therefore high too, and the mutant
                                                       takes the same reads. It differs only for
                                                       a master that withdraws a read, for which
                                                       no outcome is defined.
Top 97      ``ciu_manager.v`` line 173, column 2:      When the step limit ends a job on a
            ``!discard`` stuck at 1 in the second      split, the mutant still writes the lower
            stack write.                               half into the job's own stack at the next
                                                       level. The job closes at that result, its
                                                       closing record carries no stack data, and
                                                       a job admitted into the slot later writes
                                                       each level before reading it. The write
                                                       takes the stack SRAM for one cycle, which
                                                       can delay an admission, a pop or a
                                                       hit-return read of column 2 by a cycle.
                                                       The interface specification leaves that
                                                       timing and the order between jobs free.
                                                       The ``columns`` run puts such a job (a
                                                       split as its only step, at a step limit
                                                       of 1) into column 2.
Top 0       ``ciu_tile_hull.v`` line 88, in            The compare reads only the carry out of
            ``tile_c1_r2``: the carry term of bit 36   the add, bit 41. In the prefix tree the
            at level 2 of the prefix add stuck at 1,   generate of bit 36 feeds no other carry,
            in the compare that updates                only sum bit 37, which nothing reads, so
            ``upper_start``.                           the compare gives the same result for
                                                       every input.
Top 26      ``ciu_tile_hull.v`` line 87, in            As for top 0. The generate of bit 22
            ``tile_c3_r1``: the generate of bit 22     feeds only sum bit 23, and the compare
            after level 2 of the prefix add inverted,  reads only bit 41.
            in the compare that chooses
            ``upper_candidate``.
Top 96      ``ciu_tile_hull.v`` line 566, in           The decide stage reads ``found`` only at
            ``tile_c0_r0``: the output of the          phase-9 edges, eleven toggles after the
            ``found`` register inverted, its hold      load, and an odd count cancels the
            path included, so ``found`` toggles in     inversion. A reset restarts the frame
            every cycle between its loads at phase 9.  count, so the first read after it can be
                                                       wrong. That read reaches the holding
                                                       register at the second frame end after
                                                       the reset, and the step record allows no
                                                       holding load before the sixth. With
                                                       ``scan_en`` high every read is taken, but
                                                       the interface specification requires it
                                                       low in functional use and both resets
                                                       after shifting.
Tile 90     ``ciu_tile_distance.v``:                   The accumulators read ``pair_1`` only in
            ``phase[0]`` stuck at 1 in the enable of   frame phases 11, 1, 2, 5, 7 and 8, each
            ``gate_pair_1``, so the lane-1 pair        time the value loaded at the edge before,
            register is clocked in every cycle (set    which the mutant loads as well. The extra
            aside by ``signoff`` in this draw).        loads are overwritten before any read.
==========  =========================================  ==========================================

Tile 90, and tile 109 of earlier draws (the enable of ``gate_sum_5`` stuck at
1), change only how often a gated bank is clocked. The
specification states that register banks are clock gated, but it gives no
schedule for these banks, which follow the frame phase and are clocked while
the tile is idle as well. A count of their clock edges would test the RTL
against itself, so no run counts them.

The reasons were checked once, outside the repository, on the RTL before the
hit return's skid register and the kept reset stages (commit 5534caa), by
driving the mutated design and the unmutated RTL side by side from every
bench run, with the same
inputs, and comparing every valid and ready output in every cycle and the data
while it is valid, with the mutants numbered as in that draw, where this
draw's 16, 7 and 97 were 13, 28 and 96. Top mutants 13, 27, 28 and 90 and tile mutants 90 and 109
changed no output in any cycle of the ten top or the eight tile runs. Top
mutant 96 of that draw changed the order and timing of ``hit_out`` records
between jobs in the ``settings`` and ``reset_both`` runs, and every record
still matched the model.

The reasons for top mutants 0, 26 and 96 were checked outside the repository
on the current RTL. For 0 and 26, a copy of ``ciu_tile_hull`` with the changed
compare was proved equivalent to the RTL with Yosys (``equiv_make``,
``equiv_simple`` and ``equiv_induct``), and the compare alone was proved
equal for every pair of 40-bit inputs. The same kinds of change at bits 40 and
39, which feed the carry out, fail both proofs. For 96, a SymbiYosys k-induction
proof on the hull stage with the tile's frame counter shows that the mutated
and the unmutated ``found`` agree at every phase-9 edge after the first one
that follows a reset. A second proof, on the step record, shows that every
holding load comes after at least three phase-9 edges since the last reset, so
its decision was read at the second edge or later. The mutant build of this
draw was also driven side by side with the unmutated RTL from all twelve top
runs, 122,556 cycles each, and none of the three changed any output in any
cycle. Mutants 106 and 29, which the runs catch, differed in the same
comparison.

``signoff`` sets aside a mutant that changes only a RAM's idle pins or reads
that no output uses, such as top mutant 28, but only when its analysis of the
design finishes. On the top it does not finish, so such a mutant stays a
survivor.

Earlier draws left two more survivors, which the current draw does not hold.
``fifth_valid`` inverted in ``ciu_tile_record.v`` toggles only between the
frame ends at which it is read, and reads the loaded value again at each one.
Bit 55 of the hit-return slot picker's mask stuck at 0 in column 1 moves only
the point from which the next pick starts, so it changes the order between
jobs and nothing else.

The rounding-tie steps and the ``columns`` run were added for mutants that the
other runs missed. The ``steps +set=ties`` tile run catches a fault in the tie
of X_3 for r. The ``columns`` run catches a column whose overflow events no
longer reach STATUS.OVERFLOW, and a round-robin pointer in the hit return that
served the columns as 0, 2, 1, 3. Its trials start from every column since
the hit return gained its skid register: with every trial starting from
column 0, a pointer whose low bit was read inverted left the two picks after
the output and skid registers unchanged and survived; from columns 1 and 3
it gives 1, 2, 0, 3 and 3, 0, 2, 1 and is caught. A fault that classifies a coefficient as
positive at G_k = +2^16 can show only for k = 2 or 4, where the coefficient-tie
steps expose it. For the other coefficients it cannot show, since their G_k
never ties.

The ``steps +set=boundaries`` tile run catches bit 15 of the hull unit's
G - 2^16 - 1 sum stuck at 1 (``ciu_tile_hull.v`` line 96): all six steps of
the window just above +2^16 fail. The ``fill`` run catches bit 2 of the
distance unit's ``next_5`` carry-save word stuck at 1 in one tile
(``ciu_tile_distance.v`` line 50), which adds 8 to G_5 on each of its seven
accumulation cycles and moves c_5 only when G_5 sits just below a rounding
point. The bench cannot choose the tile that takes a step, so this catch
rests on the draw of seed 8. The mutant failed at 10 of the 11 seeds tried,
and passed at seed 4.

Open items
----------

* The same-edge race between a W1C clear and a new event cannot be aimed at
  from the ports, since the event's cycle is internal. The runs clear the bits
  repeatedly while flagged jobs are in flight and check the outcome before
  and after.
* The order of dispatch within a column and the order of records between jobs
  are free, so they are not checked. Only the turn of the four columns at
  ``hit_out`` is checked, in the ``columns`` run.

Reset and scan simulations
--------------------------

Two scripts of the project's own cover what ``signoff`` does not: a four-state
simulation in which no control output may be unknown after reset (design
review R12), and a shift simulation through every scan chain of a netlist. Both
print their progress, end with PASS or FAIL, and exit with 1 when a check fails
and with 2 when they cannot run (a missing file, a tool error or a time-out).
Each has fault cases that damage a copy of the input, and a make target that
requires them to fail. Neither runs in CI.

Both scripts model the kit's cells with ``scripts/cell_models.py``. It finds
every kit cell that the sources instantiate and writes a Verilog model of it
from the slow-corner Liberty function. The clock gate is written by hand from
its Liberty kind, and it passes no edge while its latched enable is unknown.
A register that can only be reset through a gate whose enable is unknown in
reset therefore stays at X. With the plain ``CLK & IQ`` model, Verilog takes
the X pulse for a rising edge and resets the register, which hides exactly the
fault that R12 describes. The models are generated into the build folder and
are not committed.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run it with ``make check-reset-x``. ``scripts/reset_x_sim.sh`` compiles
``tb/ciu_tile_reset_x_tb.v`` with ``ciu_tile`` and ``tb/ciu_reset_x_tb.v`` with
``ciu_top`` in Icarus Verilog (``-g2012``). Every flip-flop and SRAM word
starts at X, and the script refuses a source that holds an ``initial`` block.
The clocks run from time zero, and the inputs are idle: valids low, data zero,
``scan_en`` low, and ``hit_out_ready``, ``s_axi_bready`` and ``s_axi_rready``
high. Both resets are low from the start. ``s_axi_aresetn`` rises after two
``aclk`` edges and ``rst_n`` after eight ``clk`` edges, the minimum lengths in
the interface specification, section Resets. Each check below runs at every
``clk`` edge of its window.

=================================  ==================================================
Window                             Check
=================================  ==================================================
Last cycle of each reset           The ready and valid outputs of that reset's port
                                   are low.
From ``s_axi_aresetn`` rising      ``s_axi_awready``, ``wready``, ``bvalid``,
                                   ``arready`` and ``rvalid`` are 0 or 1.
                                   ``bresp``, ``rdata`` and ``rresp`` are known
                                   while their valid is high.
From ``rst_n`` rising              ``job_in_ready`` and ``hit_out_valid`` are 0 or
                                   1, and ``hit_out_data`` is known while
                                   ``hit_out_valid`` is high.
After 200 idle cycles              Every register reads its reset value with OKAY,
                                   and a write of CTRL is answered with OKAY.
Then                               Job 1 of ``bench_traffic`` at T = 10 and a step
                                   limit of 256 returns the model's two records
                                   within 3,000 cycles. 200 more cycles are judged.
=================================  ==================================================

The tile bench holds ``rst_n_in`` low for eight edges. From the second cycle
after it rises, ``rst_n_out`` must be high, ``scan_en_out`` low, and the valid
bits ``work_out[311]`` and ``result_out[83]`` and the credits
``result_out[87:84]`` known, with the item bits known while their valid is
high. After 200 idle cycles, vector 0 of ``tile_steps`` in slot 5 must return
one credit and the model's result within 400 cycles.

``scan_out`` is not judged at either level. In functional use it shows the
last flip-flop of a chain, which need not have a reset.

To run a netlist, set ``RESET_X_SOURCES`` to its files with
``rtl/models/*.v``, and ``RESET_X_LEVELS`` to its level. The kit's own Verilog
models in the platform cover only the RVT cells at the typical corner, while
the netlists also use LVT and SLVT cells, so the Liberty models serve here too.
At the top, Icarus has to carry about 1.5 million cells, and a run is expected
to take an hour or more.

=====================================  ===============================================  ======
Run                                    Result                                           Time
=====================================  ===============================================  ======
Tile, RTL                              PASS, 466 cycles judged                          5 s
Top, RTL                               PASS, 978 cycles judged                          163 s
Tile, ``head_valid`` without reset     FAIL as required: credits X from cycle 13        5 s
Tile, both valid bits on the gated     FAIL as required: credits X from cycle 13        5 s
head clock (R12)
Top, ``s_axi_bvalid`` without reset    FAIL as required: ``s_axi_bvalid`` X at the end  135 s
                                       of reset and in the first two cycles after it
Top, the tile's R12 fault in every     FAIL as required: STATUS and STEPS read X, and   450 s
tile                                   the job returns no record in 3,000 cycles
=====================================  ===============================================  ======

Note that the top's R12 fault leaves ``job_in_ready`` and ``hit_out_valid``
known in the idle stretch. It shows only in the register reads and the job,
which is why the bench goes on after the idle cycles. ``make check-reset-x-fault``
runs all four fault cases in 11 minutes.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The scan shift simulation runs on a netlist written from a placed or routed
database. You write the tile's netlist and run the check with:

.. code-block:: sh

   make sim-netlist ODB=build/ciu_tile/4_place.odb NETLIST=build/sim/ciu_tile_place.v
   make check-scan-shift LEVEL=tile NETLIST=build/sim/ciu_tile_place.v LENGTHS=1404,1405,1405,1405

At the top, give ``EXTRA_LIBS`` (the two SRAM views and the tile's slow view)
to ``sim-netlist``, and run ``make check-scan-shift LEVEL=top NETLIST=<top>
TILE_NETLIST=<tile>``. The tile's netlist must be the one whose views the top
was built with, since it is read as the separate module ``ciu_tile``.
``scripts/scan_shift_sim.sh`` also takes the chain ports, the scan enable port
and the clock port as options, which default to ``scan_in[i]`` to
``scan_out[i]``, ``scan_en_in`` or ``scan_en``, and ``clk``.

``scripts/scan_chains.py trace`` first follows each chain through the
netlist. It starts at the chain's ``scan_in`` port and steps from each net to
the ``SI`` pin that it drives, through buffers, inverters and assigns, and from
that flip-flop's ``QN`` onwards. At a ``ciu_tile`` instance it follows the
tile's own chain from the pin that it enters to the tile's ``scan_out`` pin. The
trace fails on a net that reaches no ``SI`` pin or output, on a fork, on a loop,
on a flip-flop in two chains, and when the chains together hold fewer
flip-flops than the netlist. ``LENGTHS`` adds the lengths that the flow
reported when it stitched the chains. Every ``SDFH`` stage inverts, since the
cell has only ``QN``, so a chain's output is inverted when its flip-flops and
inverters add up to an odd number.

A generated wrapper then ties every other input low and holds the scan enable
high, so that every clock gate passes the clock. ``tb/ciu_scan_shift_tb.v``
shifts random bits into every chain at 5 ns for twice the longest chain plus 64
cycles and records each cycle's inputs and outputs. ``scan_chains.py judge``
requires every output bit, from the cycle in which the chain is full, to equal
the bit shifted in one chain length earlier, inverted where the trace says so.
A bit that differs fails the chain, and the judge reports the delay and
polarity that would explain the output.

Verilator builds the netlist without C++ optimisation, and ``SIM_THREADS``
sets its build jobs (3 by default). At the top, the tile is built once as a
hierarchical block with one job, because a flat build of the 16 tiles passed
14 GB and parallel jobs raced on the block's files. Icarus can be chosen with
``--simulator icarus`` for a four-state run.

==============================================  ===================================  ========
Run on the tile of run tile-4                   Result                               Time
==============================================  ===================================  ========
Shift, Verilator, 2,874 cycles                  PASS: 1404, 1405, 1405 and 1405      4.2 min
                                                flip-flops, 5,619 of 5,619, every
                                                bit as expected
Shift, Icarus, 2,910 cycles                     the same chains and bits             13 min
``--fault link``: one flip-flop's SI on its     FAIL as required: the trace stops    4 min
own QN                                          after 870 flip-flops of chain 0,
                                                and 725 of 1,470 bits of chain 0
                                                differ in the simulation
``--fault enable``: one flip-flop's SE low      FAIL as required: the trace passes,  4 min
                                                and 726 of 1,470 bits of chain 0
                                                differ
==============================================  ===================================  ========

On the top's placed netlist of run top-3, with the netlist of the tile whose
views it was placed with (run tile-3), the trace found eight chains of 12,743
flip-flops each, 101,944 of 101,944, each with an inverted output. The
hierarchical Verilator build took 574 s and 25,550 shift cycles took 149 s,
and every bit of every chain came out as expected (``make check-scan-shift
LEVEL=top``, 12 min 48 s, 3.1 GB). The trace enters a tile only at its scan
inputs, since a strip flip-flop's output can also drive a tile's work pins.

The fault cases run with ``make check-scan-shift-fault`` and the same
variables, and ``make check-reset-x-fault`` runs the four reset faults.

Limits
~~~~~~

* Verilator simulates two states, so a chain flip-flop that powers up at X is
  seen only in an Icarus run.
* The trace knows buffers, inverters, assigns, ``SDFH`` cells and lower
  modules. A lockup latch or any other cell on a chain stops it, and would need
  to be added.
* The clock gate model passes no edge while its enable is unknown. That is
  stricter than the hardware and could keep a data register at X where the
  silicon would clock it.
* Reset is applied only from time zero, with one job and one tile step. Resets
  in mid-traffic are the top bench's runs.

Layout and flat timing checks
-----------------------------

``signoff`` judges each level on its own and times the top against the tile's
Liberty view. Two scripts of the project cover what it leaves out: the
layout figures of the specification that it does not measure, and timing
across the hierarchy with every tile's own netlist. Both print a line for each
check, end with a summary line and exit with 1 on any failure. A missing
file, a report that cannot be read or a crash is a failure.

Layout check
~~~~~~~~~~~~

``scripts/check_layout.tcl`` reads a routed database of either level. It
shares its measures with the floorplan check (``scripts/check_procs.tcl``),
which judges the placed database, and repeats them on the routed one.

==========================  ===============================================  ======
Check                       Rule                                             Level
==========================  ===============================================  ======
Routing                     every signal net with two or more pins has       both
                            routed wires
Utilization                 standard cells (taps included, fill and decap    tile
                            left out) over the core, between 44% and 54%
Utilization                 the top's own cells and SRAMs over the core      top
                            outside the array of tiles, at most 52%
SLVT share                  at most 28% of the standard cells                both
Hold buffers                under 8% of the standard cell area               both
Pins                        tile: signal pins on M5 on the north or south    both
                            edge, ``clk`` south, supply pins on M6. Top:
                            ``job_in_*`` and ``hit_out_*`` south,
                            ``s_axi_*`` and ``clk`` west
Macros                      tile: none. Top: 16 tiles in R0, record SRAMs    both
                            MY, stack SRAMs R0
Channels                    between tile columns and rows, 5 to 10 um        top
M7 reservation              every third M7 track, from x = 0.016 um, has     top
                            its obstruction over the whole die, and no
                            wire, via, strap, pin, fill or other
                            obstruction of the top overlaps one. Macros
                            have no M7.
Chain nets                  every net between two neighbouring tiles of a    top
                            column is routed and at most 2 um longer than
                            the straight distance between its pin centres
==========================  ===============================================  ======

Hold buffers are found by the names that the flow's hold steps give them,
which later stages keep. ``repair_timing -hold`` names its buffers ``hold``
followed by a number, in every stage and ECO of both levels. At the top, the
port chains of the hold stage (``port_hold.tcl``) are named ``port_hold_``
and the buffers of the hold mend (``hold_mend.tcl``) ``hold_mend_``, each
followed by a number. The check's line gives the count of each kind. A hold
buffer inserted by any other step, or by hand, must take one of these names
to be counted.

The routed length of a chain net is the sum of its wire segments between
their end points, vias left out. On a placed database no chain net has wires,
so the check reports that the length cannot be judged and fails. The eight
nets that turn a scan chain above the top row join two pins of one tile and
are counted, but not held to the rule.

.. code-block:: sh

   make check-layout LEVEL=tile INPUT=build/ciu_tile/6_final.odb
   make check-layout LEVEL=top INPUT=build/ciu_top/6_final.odb
   make check-layout-fault LEVEL=top INPUT=build/ciu_top/6_final.odb
   make check-layout-hold-fault LEVEL=top INPUT=build/ciu_top/6_final.odb

Without ``INPUT`` the level's ``6_final.odb`` is read. The fault run adds, in
memory only, buffers named as hold repair names them to 12% of the cell area,
and at the top a VSS strap on a reserved M7 track. It passes only when the
check fails on exactly these. The hold-name fault run adds HB4xp67 cells
named as the port chains name them and BUFx2 cells named as the hold mend
names them, 5% of the cell area each. Either kind alone stays under the
limit and both together exceed it, so the run passes only when the check
fails on the hold buffers and counts both kinds.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in ``sta`` with one corner a session: setup
at SS and hold at FF. It reads the top's and the tile's final netlists and
links the top with the tile netlist in all sixteen places, so the tile's
Liberty view is never read. It reads the top's SPEF, the tile's SPEF into
each copy (``read_spef -path tile_c<c>_r<r>``) and the top's ``func``
constraints, and propagates the clocks. It fails if either SPEF file is
missing.

The script finds every net that crosses a tile edge, from the tile pins
outwards, and takes the loads of each net that lie beyond the edge from its
driver. Every path through such a load crosses that edge and no other path
does, so the load's slack is the worst slack of the crossing. The loads fall
into three groups by where the driver and the load are:

* strip to tile, from the strip (a register, a buffer or a port) into a tile;
* tile to strip, from a tile into the strip;
* tile to tile, from one tile into another.

Each group reports its worst slack, its number of loads, how many fail and
how many are not timed (those behind the scan enable, which is held at 0).
It fails on any negative slack, and when none of its loads is timed. The
worst path of each group is written to ``flat_setup.rpt`` or
``flat_hold.rpt``. The tile's clock pin is left out, because the slack at a
register's clock pin is that of the paths that it launches.

The same session measures skew as the spread of the clock arrival over every
register of all tiles and the strip, the latest arrival less the earliest, at
most 100 ps. It takes late arrivals at SS and early ones at FF. The SRAMs are
left out, because they are clocked ahead of the strip's registers on purpose.
A register without a clock arrival fails.

The constraints are read while the clocks are still ideal, so that their port
delays do not measure the mean arrival over the flat netlist. Port paths are
judged by each level's own sign-off, not here.

.. code-block:: sh

   make flat-timing
   make flat-timing-fault

The netlists and SPEF files default to ``6_final.v`` and
``6_final.<corner>.spef`` of each level (``TOP_FINAL``, ``TILE_FINAL``).
``DEVELOPMENT=1`` lets a run go on without SPEF files, for work on placed
databases. Such a run prints that it is not a sign-off result. The fault run
first requires a run with a missing SPEF to stop. It then bounds the paths through one
tile-to-tile net's load at 1 ps of maximum delay at SS and 100 ns of minimum
delay at FF, and requires that load to be the worst failing crossing of its
group in both sessions. ``sta`` has no ``set_annotated_delay``, so the fault
damages the constraint on the net rather than its delay.

First runs
~~~~~~~~~~

Neither level is routed yet, so both scripts were run on placed databases
(the tile of run tile-4c and the top of run top-1, with stand-in scan
chains), and flat timing on netlists written from earlier placements by
``write_verilog`` with ``DEVELOPMENT=1``. These runs show that the checks work. Their figures
are not sign-off results.

========================  ============================================  ==========
Run                       Result                                        Time
========================  ============================================  ==========
Layout check, tile        fails: no net routed. Utilization 51.2%,      5 s
                          SLVT 2.4%, no hold buffers, pins pass
Layout check, top         fails: no net routed, chain nets not routed.  68 s
                          Utilization 46.2%, SLVT 4.9%, channels 5.13
                          to 5.18 um, 2,727 tracks reserved, nothing
                          on them
Layout fault, both        caught                                        6 s, 65 s
Hold-name fault, tile     caught on the floorplan database of the       4 s
                          present flow: 5,333 port chain cells and
                          7,466 mend buffers, 9.09% of the cell area.
                          With ``hold`` names alone counted, the check
                          read 0 hold buffers, and the run failed
Flat timing, SS and FF    fails: with no clock tree, one clock net      10 min a
                          drives 23,931 pins, so slacks reach -12.9 ns  session,
                          and skew 2.6 ns (SS) and 537 ps (FF)          16 GB
Flat timing fault         caught: a missing SPEF stops the run, and     20 min
                          the bounded load is the worst tile-to-tile
                          crossing at SS (-8,938.1 ps, against
                          -8,084 ps undamaged) and at FF
========================  ============================================  ==========

Planned checks
--------------

These checks need a routed layout and are not written or not run yet:

* the scan shift simulation through every chain of the routed top, and the
  four-state reset simulation on the final netlists;
* the layout check and flat timing, with skew, on the routed levels (both
  scripts are written and were run only on placed databases);
* the top's static IR drop with every tile instance loaded with the tile's
  workload power (review finding S1), failing when a tile has no figure;
* the mean clock arrival at the port registers at each corner, for the
  integration notes (review finding S2).
