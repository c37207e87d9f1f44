Interface specification
=======================

This document gives everything that can be seen at the ports and registers of
``ciu_top``, with enough detail to verify the unit from outside. Numbers and
rules that the clip step follows are in the specification.

Ports
-----

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
clk                    in     1      core clock, 888.888 ps, west edge
rst_n                  in     1      core reset, active low, synchronous
axi_clk_en             in     1      high in every second ``clk`` cycle
scan_en                in     1      scan shift enable, 0 in functional use
scan_in                in     8      scan chain inputs
scan_out               out    8      scan chain outputs
job_in_valid           in     1      a job is offered
job_in_ready           out    1      the unit takes the job at this edge
job_in_data            in     256    job record
hit_out_valid          out    1      a record is offered
hit_out_ready          in     1      the hit scheduler takes it
hit_out_data           out    72     hit or closing record
s_axi_aresetn          in     1      AXI4-Lite reset, active low, on ``aclk``
s_axi_awvalid          in     1      write address valid
s_axi_awready          out    1      write address ready
s_axi_awaddr           in     8      write byte address
s_axi_wvalid           in     1      write data valid
s_axi_wready           out    1      write data ready
s_axi_wdata            in     32     write data
s_axi_wstrb            in     4      write byte strobes
s_axi_bvalid           out    1      write response valid
s_axi_bready           in     1      write response ready
s_axi_bresp            out    2      write response
s_axi_arvalid          in     1      read address valid
s_axi_arready          out    1      read address ready
s_axi_araddr           in     8      read byte address
s_axi_rvalid           out    1      read data valid
s_axi_rready           in     1      read data ready
s_axi_rdata            out    32     read data
s_axi_rresp            out    2      read response
=====================  =====  =====  ==========================================

``job_in`` and ``hit_out`` are on ``clk`` and sit on the south edge. The
AXI4-Lite port is on ``aclk`` and sits on the west edge. ``aclk`` is internal:
it rises at the ``clk`` edges that follow a cycle in which ``axi_clk_en`` was
high. The ``s_axi_*`` inputs are sampled, and the outputs change, only at those
edges. The protection signals of AXI4-Lite are not implemented.

Job record
----------

``job_in_data`` holds four control points, the shared exponent and a tag.
Point i (0 to 3) occupies bits 60 i + 59 to 60 i.

==============  =====================================================
Bits            Field
==============  =====================================================
60i+15:60i      x of point i, two's complement
60i+31:60i+16   y of point i, two's complement
60i+47:60i+32   z of point i, two's complement
60i+59:60i+48   r of point i, unsigned
247:240         shared exponent
255:248         tag
==============  =====================================================

A transfer happens at a ``clk`` edge at which ``job_in_valid`` and
``job_in_ready`` are both high. ``job_in_valid`` and the data may change in any
cycle. The unit holds at most 256 jobs, 64 in each column, and
``job_in_ready`` stays low while every slot is taken. A job's slot is freed
after its closing record has left. The unit never looks at the tag: it returns
it in each of the job's records. To tell records apart, give jobs in flight
different tags, which the 256 tag values always allow.

Hit-out record
--------------

=======  =====  ===========================================================
Bits     Width  Field
=======  =====  ===========================================================
7:0      8      tag of the job
9:8      2      kind: 0 hit, 1 miss, 2 end (3 is never sent)
10       1      last: set on the closing record only
11       1      incomplete: set on a closing record of a job cut short
36:12    25     t of the hit, scale 2^24 (zero in a closing record)
63:37    27     depth z(t), two's complement, scale 2^10 (zero in a
                closing record)
71:64    8      shared exponent of the job
=======  =====  ===========================================================

A transfer happens at a ``clk`` edge at which ``hit_out_valid`` and
``hit_out_ready`` are both high. Once ``hit_out_valid`` is high, it and
``hit_out_data`` hold until the transfer.

Every accepted job yields zero or more hit records and then exactly one closing
record. The closing record is ``miss`` when the job found no hit and ``end``
when it did. A hit record is never flagged last or incomplete. A job is cut short
when a split overflows its eight-level stack or when it reaches its step limit
with intervals left. Each crossing lies at or above the t of one of the job's
hits, and near a crossing a job can report more than one hit (specification,
Accuracy). The records of one job leave in the order found. Records of
different jobs interleave in any order.

Rates
-----

``job_in`` takes at most one job every second cycle, because ``job_in_ready``
is low for at least one cycle after each transfer.

Each tile starts a clip step every 12 cycles while its input buffer holds
work, so the unit starts 16 steps every 12 cycles while every column holds
enough jobs with a step ready to keep its four tiles supplied. That is so
whenever all 256 slots hold jobs that are not waiting for ``hit_out``. To keep
the slots filled at that rate, jobs must be offered whenever ``job_in_ready``
is high and average about 2.7 steps or more, since 16 steps every 12 cycles at
one job every second cycle is 8/3 steps a job. A job is not dispatched while
its hit record waits for ``hit_out``, so ``hit_out`` must take records as fast
as the jobs produce them. While records wait in every column and
``hit_out_ready`` is high, ``hit_out`` carries one record a cycle. A column
alone delivers at most one record every two cycles.

Registers
---------

The registers are 32 bits wide at byte addresses that are multiples of 4. Bits
not listed read as 0 and ignore writes. ``s_axi_wstrb`` selects the bytes that
a write changes. An access to any other address, or to an address whose two low
bits are not zero, is answered with SLVERR (``2'b10``), reads as 0 and changes
nothing. Every other access is answered with OKAY.

=======  ==========  ======  =====  ===========  ==================================
Address  Name        Access  Bits   Reset        Function
=======  ==========  ======  =====  ===========  ==================================
0x00     CTRL        RW      0      1            ENABLE: admission takes jobs.
                                                 After a write of 0, no job is
                                                 taken from the third ``clk``
                                                 edge after the edge that
                                                 takes the write.
0x04     HIT_TOL     RW      4:0    10           T: a hit is reported when the
                                                 clipped interval is at most 2^T
                                                 ulp wide, or when the clip
                                                 cannot tell D from zero on it
                                                 (specification, Accuracy).
                                                 Bits 4:0 of the
                                                 write are stored, and a value
                                                 above 24 stores 24 (a write
                                                 of 42 stores 10).
0x08     STEP_LIMIT  RW      9:0    256          steps allowed a job. When bits
                                                 9:0 are 0 after ``s_axi_wstrb``
                                                 has merged the written bytes
                                                 with the old value, 1 is
                                                 stored (a write of 0x400
                                                 stores 1).
0x0C     STATUS      RO      0      0            BUSY: a job is held anywhere
                                                 in the unit, from the edge
                                                 that accepts it to the
                                                 transfer of its closing
                                                 record. A read returns 1 when
                                                 jobs have been held for the
                                                 six ``clk`` cycles before the
                                                 edge that takes it, and 0
                                                 when none have.
                     W1C     8      0            OVERFLOW: a split overflowed
                     W1C     9      0            LIMIT: a job reached its step
                                                 limit with intervals left
0x10     JOBS        RO      31:0   0            jobs accepted on ``job_in``
0x14     HITS        RO      31:0   0            hit records sent
0x18     CLOSED      RO      31:0   0            closing records sent
0x1C     STEPS       RO      31:0   0            clip steps dispatched
=======  ==========  ======  =====  ===========  ==================================

CTRL, HIT_TOL and STEP_LIMIT live on ``aclk`` and are reset by
``s_axi_aresetn``. STATUS and the counters live on ``clk`` and are reset by
``rst_n``, so every one-cycle event is counted. Counters wrap at 2^32. A write
of 1 to a W1C bit clears it in one ``clk`` cycle. An event in that cycle sets the
bit again.

The AXI4-Lite slave registers its ready outputs. When it samples
``s_axi_awvalid`` and ``s_axi_wvalid`` both high at an ``aclk`` edge, with no
write response waiting and its ready low, it raises ``s_axi_awready`` and
``s_axi_wready`` together for the next ``aclk`` cycle and takes the write at the
edge that ends it. A read is taken the same way, one edge after
``s_axi_arvalid`` is sampled high with no read response waiting. A master must
therefore hold its valid signals until the transfer, as AXI requires. Each
response is raised at the edge that takes its request and holds until its
ready. A response counts as waiting up to and including the edge that takes
it, so the ready for a request held behind it rises one ``aclk`` edge later.

Where requests meet
-------------------

==========================================  ===================================
Requests                                    Outcome
==========================================  ===================================
AXI read and write of one register taken    The read returns the value before
at the same ``aclk`` edge                   the write.
Register write and a job accepted at the    The job takes T and the step limit
same ``clk`` edge                           that held before that edge. Jobs
                                            accepted at later edges take the
                                            new values.
Counter read and a counted event            The read returns the count up to
                                            the ``clk`` edge before the one at
                                            which the read data is captured.
W1C clear and a new event                   The event wins: the bit stays set.
Admission write and dispatcher read on a    The write goes first. They never
record SRAM                                 address the same slot.
Result write and pop on a stack SRAM        The write goes first. A result and
                                            a pop of one job never meet, since
                                            a job has one step in flight.
Result write and hit-return read on a       The write goes first. They never
stack SRAM                                  address one job: a job with a
                                            record waiting has no step in
                                            flight.
Four columns offering records to            Round robin. The order between
``hit_out``                                 jobs is free.
Several jobs ready in one column            The order in which they are
                                            dispatched is free.
==========================================  ===================================

None of these choices changes any record. The records of each job depend only
on its ``job_in_data``, its T and its step limit.

Resets
------

=================  ===========  ==============================================
Reset              Minimum      What it does
=================  ===========  ==============================================
``rst_n`` alone    8 ``clk``    Discards every job, including one accepted at
                   cycles       the edge at which ``rst_n`` is first sampled
                                low. A record that ``hit_out`` offers at that
                                edge is transferred if ``hit_out_ready`` is
                                high, and no record of a discarded job
                                follows. Clears STATUS and the
                                counters. ``job_in_ready`` and
                                ``hit_out_valid`` stay low while the reset
                                lasts. The settings keep their values and the
                                AXI4-Lite port keeps working.
``s_axi_aresetn``  2 ``aclk``   Returns CTRL, HIT_TOL and STEP_LIMIT to their
alone              cycles       reset values, and drops any pending response,
                                at the first ``aclk`` edge that samples it
                                low. The AXI4-Lite ready and valid outputs
                                stay low while the reset lasts. Jobs in
                                flight keep the T and step limit that they
                                took. A job accepted at or before that edge
                                takes the values that held before it, as
                                with a write at that edge, and later jobs
                                take the reset values.
Both               8 ``clk``    Both of the above.
                   cycles
=================  ===========  ==============================================

The core reset is registered at the pin, again at each column base and once in
each tile, so it reaches the tile in row 3 six cycles after the pin. Eight
cycles hold every register of the strip, both chains and all tiles in reset
together in at least one cycle, so no item in flight on a chain survives, and
the credit counters restart at two a tile with every input buffer empty.
``s_axi_aresetn`` is sampled at ``aclk`` edges, so it must be held across two of
them. ``job_in`` may offer a job in the first cycle after ``rst_n`` rises, and
it is taken once ``job_in_ready`` rises. An AXI4-Lite request may be offered at
the first ``aclk`` edge after ``s_axi_aresetn`` rises.

In scan shift (``scan_en`` high) every flip-flop of the unit forms part of the
eight chains. The values on ``job_in_ready``, ``hit_out`` and the AXI4-Lite
outputs then have no meaning, and the unit must be reset with both resets
before functional use.
