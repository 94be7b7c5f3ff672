============================
Sanfordite-MTE specification
============================

Sanfordite-MTE checks the 16 logic channels of the oscilloscope's acquisition ASIC against a
display mask. In every clock cycle the front end delivers up to four timestamped edges per
channel. The block places each edge on a display grid of 1,024 columns, compares the channel's
levels and edges with the mask of those columns, and raises a fail flag per channel for the
trigger block, which stops acquisition on a mask failure. It also counts failures per column
and channel in 16-bit saturating counters, which you read out as a raster over a 64-bit
valid/ready stream, and it logs every failing cycle in an event log that you read over APB.

The top level, ``mte_top``, holds four instances (``u_part0`` to ``u_part3``) of one hardened
partition, ``mte_part``, and partition p checks channels 4p to 4p+3. The block is built in the
ASAP7 PDK. Figures are at the SS corner (0.63 V, 100 C) with 5% OCV unless stated otherwise.
Figures that rest on the typical-only SRAM timing model are estimates. The ports, formats,
rules and registers are specified in the Sanfordite-MTE interface.

The RTL is frozen. It was frozen after the first full pass through layout and sign-off, with
the top's register-group clock gates that the power ratios called for (run power-01). A change
to the RTL now needs a reason from a report, a review finding, a failing test or a change
request, and each change is recorded with its reason in the runs. The last one, the fail-seen
bit of release 1.4, is recorded in run rtl-02-fail-seen.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.800 ns (1.25 GHz); release 1.2 is the 0.8889 ns (1.125 GHz) grade
     - everything except the APB slave
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB slave (``mte_apb_slave``)

The two domains meet only in the APB handshake and in the ``clk`` domain's reset state, which
is synchronized into the ``pclk`` domain. The block has two modes. In ``func``, ``scan_en`` is
held at 0 and the clocks run as above. In ``shift``, ``scan_en`` is held at 1, both clocks run
at 10 ns and both resets are held inactive. Both modes are timed with a setup uncertainty of
27 ps, a hold uncertainty of 8 ps and 5% OCV, and the SRAMs take a further 10% derate because
their timing view is typical only.

Reset structure
---------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each passes through a
reset synchronizer of its own domain (``mte_reset_sync``): two flops that are asserted
asynchronously and released on the clock, followed by two plain flops. The plain flops make
the assertion synchronous too, which matters because no ASAP7 scan flop has an asynchronous
reset, so every other flop has a synchronous reset or none. Without them a reset would reach
some flops one edge before others, and a partition could, for example, accept a mask write that
the top had already forgotten.

In the ``clk`` domain one more register stage distributes the reset. Each partition takes
``rst`` from a top flop of that stage, and the top's own ``clk`` logic is reset from flops of
the same stage, so every ``clk`` flop in the top and in the partitions sees reset at the same
edge. That is the fourth ``clk`` edge after ``rst_n`` falls, and the last edge under reset is
the fifth after ``rst_n`` rises. Either edge is one later when the change of ``rst_n`` meets a
synchronizer flop's sampling window. ``rst`` also holds the partition's root clock gate open,
so a partition whose clock was stopped is reset with the rest, and the distribution gates are
open in reset too. The ``pclk`` flops take the synchronizer's output directly.
They see reset at the third ``pclk`` edge after ``presetn`` falls and leave it after the fourth
edge after ``presetn`` rises, again one edge later when the change meets the sampling window.

The ``clk`` domain's reset state is sent to the ``pclk`` side from a register one stage behind
the distribution register. It therefore rises no earlier than any acknowledge that the ``clk``
side raises before the reset, or at its first edge for a mask write. Either signal can miss its
first ``pclk`` sample, so after the ``pclk`` side sees the reset state it waits one more
``pclk`` cycle for an acknowledge before it ends the access with ``apb_slverr``.

Minimum reset lengths
---------------------

Every ``clk`` pipeline is cleared by a single edge of its synchronous reset, because the valid
and control flops of each stage are reset and the clock gates are held open. The length of
``rst_n`` is therefore set by the APB crossing. The ``pclk`` side must see the ``clk`` reset,
and a request that it raised just before seeing it must still find the ``clk`` side in reset,
or that access could be performed and also refused. A request that the ``clk`` side sees
during its reset is never served, because after the reset it waits to see the request low.

.. list-table:: ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - ``rst_n`` to every ``clk`` flop (two plain flops and the distribution register)
     - 4
   * - reset state register
     - 1
   * - reset state to the ``pclk`` side through a two-flop synchronizer whose first sample can
       miss (three ``pclk`` edges, 30 ns)
     - 38
   * - a request raised at that edge, through the ``clk`` side's request synchronizer
     - 3
   * - needed
     - 46 (36.8 ns)

``rst_n`` must be low for at least 64 ``clk`` cycles (51.2 ns). The 18 cycles above the need
are margin, and they also cover an assertion that is taken one edge late.

The ``pclk`` side must not take a new access while the acknowledge of an interrupted access is
still high, or it could mistake that acknowledge for the answer to its next request. After its
reset the slave therefore waits until it sees the acknowledge low, and the minimum length of
``presetn`` lets that wait end inside the reset.

.. list-table:: ``presetn``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``pclk`` edges after ``presetn`` falls
   * - the ``pclk`` flops are reset and the request drops
     - 3
   * - the ``clk`` side sees the request low and drops its acknowledge, within 4 ``clk``
       cycles (3.2 ns). An access in service then gets no acknowledge.
     - 4
   * - the low acknowledge reaches the ``pclk`` side (first sample can miss)
     - 6

The ``pclk`` flops stay in reset through the fourth edge after ``presetn`` rises, so a low time
of 4 ``pclk`` cycles (40 ns) keeps them in reset through the eighth edge. That is still after
the acknowledge is seen low when the assertion is taken one edge late.

A reset of one domain alone
---------------------------

A ``clk`` reset alone returns the registers to their reset values, which clears ``CTRL.run``
and ends any record. Levels become unknown, the pipelines empty, ``trig_fail`` goes low, the
event log is emptied, and a readout or count clear stops. The SRAM contents are kept: masks,
counts and log entries (the log reads as empty). Commits still in flight and a gathered column
are lost, so an interrupted record can miss counts in its last columns, and a clear or a
readout with clear that is cut short leaves the counts partly cleared. The ``pclk`` domain runs
on, and accesses during the reset end as the Sanfordite-MTE interface (Resets) gives. The
``clk`` side's acknowledge flop and read-data holding register have no reset, so an access
acknowledged just before the reset still completes with its data.

A ``pclk`` reset alone resets the APB slave and drops its request. The ``clk`` domain goes on
checking, counting and reading out, and its registers keep their values. An access that was
open may or may not have taken effect.

Data flow
=========

Timebase
--------

You program the column increment C, the number of display columns that one clock cycle spans,
as an unsigned fixed-point value with 3 integer and 13 fraction bits. The fastest timebase is
C equal to ``COLUMNS_PER_CYCLE``, the sizing parameter in ``mte_pkg`` (planned 4, and legal
from 2 to 4 after trial synthesis). Every other legal value is at most
``COLUMNS_PER_CYCLE`` - 1, so that one cycle never touches more than ``COLUMNS_PER_CYCLE``
columns even when it starts part way through a column. At the fastest timebase a record takes
1,024 / ``COLUMNS_PER_CYCLE`` cycles.

Record framing
--------------

``mte_framer`` counts record cycles n from the start and forms the end of each cycle,
E(n) = (n+1) x C, with a multiply of the 23-bit count by the 16-bit increment in two pipelined
stages. The base B(n) is a register copy of E(n-1), so no base is an accumulated sum and none
needs arithmetic of its own. A start cannot be predicted and a product is used three cycles
after its count is loaded, so the ends of a record's first three cycles (C, 2C and
3C) come from the increment, a shift of it and a register that holds 3C. B(n) and the record
flags reach every partition in the same cycle as cycle n's edges. The framer ends a record
after its last cycle, the one in which the next base would reach column 1,024, so the tail of
column 1,023 is always checked, and positions at column 1,024 and beyond are discarded. A new
start ends the current record at once and starts the next at column 0 in the same cycle. The
framer also tells each partition which cycle is the first and which the last, and it drives the
partition clock enables.

Levels
------

``mte_edge_in`` tracks all 16 channels' levels in every cycle, whatever the channel enables
and whether or not a record runs, and sends each partition the level at the start of the cycle
and a known flag beside the edges. A partition therefore holds no level across a period with
its clock stopped. Reset marks every level unknown, and a level becomes known with the
channel's first valid edge.

Checks
------

In a partition, ``mte_col_map`` forms the 16 products f x C from the radix-4 digits of f, with
a register that holds 3C, and adds the fraction of B(n), giving each edge's exact position from
the cycle's first column. ``mte_mask_fetch`` reads the two mask words that cover the cycle's
columns, one from the even bank and one from the odd bank, and selects from those eight columns
the expected state and edge permissions of each touched column. ``mte_checker`` derives each
channel's level segments inside each touched column, compares every segment of positive length
with the expected state, checks every edge against its own column's permissions, and registers
one fail flag per channel. The exact rules are in the Sanfordite-MTE interface (Checks).

Counting
--------

A count increases by one for each record in which its channel failed in its column. A column
touched by more than one cycle (any C that is not an integer) gathers its failures over those
cycles and is committed once, when the span leaves it or the record ends. A record cut short
by a restart or a stop leaves its gathered column uncounted, although its failures were
flagged and logged. Each cycle therefore commits only consecutive columns, at most
``COLUMNS_PER_CYCLE`` of them, and because bank = column mod 8, every accumulator bank takes at
most one commit per cycle. ``mte_fail_acc`` reads the bank, passes the read data through a
forwarding multiplexer, registers it, and increments and writes in the next stage. A read of
an address whose write is still in flight takes the in-flight value. At the fastest timebase
each bank is revisited every two cycles, and a restart brings the same addresses back within
one to three cycles.

Event log
---------

``mte_event_log`` merges the four partitions' flags into one 64-bit entry for each record
cycle with a failure and writes it into two banks, entry k into bank k mod 2. An entry is
counted in ``LOG_COUNT`` as it enters the write register, and it reaches its bank at the next
edge. The writer adds at most one entry per cycle and consecutive entries alternate banks, so
an APB read that meets the writer on its bank waits at most one cycle, and it then returns the
new entry. When the log is full, further entries are counted as lost.

Readout
-------

An APB command starts ``mte_readout``, which streams the raster out of ``rdo_data``, one word
per column and partition, partitions in order. It can clear each word after reading it. The
sequencer issues bank reads only against credits for its output FIFO, which is deeper than the
round trip (see Sizes and margins), so back-pressure on ``rdo_ready`` never drops or repeats a
word. An output register and a one-word skid register stand between the FIFO and the east
pins. The FIFO feeds them only while the skid register is empty, so ``rdo_ready`` only decides
whether they hold or load and never reaches the FIFO. The sequencer reads one partition at a
time and can wait a cycle at each partition boundary while the next partition's root gate
opens. Readout, mask access and the count clear are accepted only while checking is stopped
and the block is not busy.

Pipeline and fail-flag latency
==============================

Latency is counted in ``clk`` cycles from the edge-stream pins. Because the trigger block stops
acquisition on the flag, pipelining cannot absorb this path.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Level
     - Work
   * - 1
     - top, west channel
     - edge and record-start input registers, level tracking
   * - 2
     - top, west channel
     - distribution registers, gated per partition, and base column and record flags from the
       framer
   * - 3
     - partition
     - input registers, mask addresses from the base column
   * - 4
     - partition
     - 16 products f x C, mask SRAMs read
   * - 5
     - partition
     - edge positions (sum with the fraction of B(n)), mask read data registered
   * - 6
     - partition
     - mask select (the fields of each touched column), and the levels and edge directions
       present in each column
   * - 7
     - partition
     - comparison with the mask, column fail bits
   * - 8
     - partition
     - fail flags registered at the south pins, gathering, commits of finished columns to the
       accumulator
   * - 9
     - top
     - flag register in the spine band
   * - 10
     - top
     - ``trig_fail`` output register, masked by ``TRIG_EN``, in the middle channel below the
       north pins

The flag reaches the trigger port in 10 cycles, against the requirements' limit of 12. The two
spare cycles are kept for a register that layout may need on a long top route. The partition
itself takes exactly 6 cycles from its input pins to ``fail_flags``. The accumulator's
read-increment-write follows stage 8 and has no latency limit.

Every partition output is captured by a register in the spine band before any logic, and every
partition input is driven straight from a top register, because the partition's port budgets
assume both. The any-fail bit that enables a log write is registered beside stage 9 from the
partitions' flags, so the 80 log write registers do not hang on the stage 9 flags.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 10 38

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Organisation
   * - mask banks
     - ``fakeram7_128x64`` (single port)
     - 16.72 x 21.60
     - 2 per partition
     - even and odd 64-bit mask words
   * - accumulator banks
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.60
     - 8 per partition
     - bank = column mod 8, address = column / 8, one column's four counts per word
   * - event log banks
     - ``fakeram_256x64`` (single port)
     - 16.72 x 42.00
     - 2 at the top
     - entry k in bank k mod 2

That makes 42 SRAMs. Each sits behind a wrapper (``mte_mask_ram``, ``mte_acc_ram``,
``mte_log_ram``) that holds the macro and wiring only, and in the log bank's case the bank's
clock gate. The PDK ships no usable simulation model
for them, so the project writes its own from the LEF pins in ``models/``. A single-port macro
leaves its read data unchanged in a write cycle, and the 1R1W macro returns the old word when
it reads and writes one address at the same edge. All signal pins lie on the macro's west edge
on M4, so a macro mirrored about the y axis faces east.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Job
   * - top
     - ``mte_apb_slave``
     - APB on ``pclk``, handshake to the ``clk`` domain
   * - top
     - ``mte_regs``
     - register file, commands, status
   * - top
     - ``mte_edge_in``
     - input registers, level tracking, distribution
   * - top
     - ``mte_framer``
     - record framing, base-column multiply, partition clock enables
   * - top
     - ``mte_event_log``
     - entry merge from four partitions, log banks, APB reads
   * - top
     - ``mte_readout``
     - raster readout sequencer, FIFO and valid/ready output
   * - top
     - ``mte_trigger``
     - fail-flag registers
   * - partition
     - ``mte_col_map``
     - edge positions and columns
   * - partition
     - ``mte_mask_fetch``
     - mask banks, fetch addresses, wide selects, mask access path
   * - partition
     - ``mte_checker``
     - segment and edge checks, gathering of column fail bits into commits
   * - partition
     - ``mte_fail_acc``
     - accumulator banks, read-increment-write with forwarding, readout and clear ports
   * - partition
     - ``mte_part_ctl``
     - root clock gate, readout and clear sequencing

Clock gates, synchronizers and SRAMs sit behind wrappers (``mte_clock_gate``, ``mte_sync``,
``mte_reset_sync`` and the three RAM wrappers). The hardest units are ``mte_fail_acc``, then
``mte_col_map`` with ``mte_checker``.

Floorplan
=========

.. code-block:: text

                    north: apb_*, pclk, presetn, trig_fail
       +---+------------------+----+------------------+---+
       |   |  u_part0  (R0)   |    |  u_part1  (R0)   |   |
       | W |  channels 0-3    | ch |  channels 4-7    | E |
       |   +------------------+    +------------------+   |
     W |   spine band: framer, registers, log RAMs, readout  | E
       |   +------------------+    +------------------+   |
       |   |  u_part2  (MX)   | ch |  u_part3  (MX)   |   |
       |   |  channels 8-11   |    |  channels 12-15  |   |
       +---+------------------+----+------------------+---+
                    south: clk, rst_n, scan_*

The edge stream enters on the west, the readout leaves on the east, and APB and the trigger
flags sit on the north. Partitions route on M1 to M6 and the top on M1 to M7, with M8 and M9
for power.

Partition outline
-----------------

Each partition is a rectangle of width to height 3:2 whose standard cells, taps and SRAMs fill
53% of its core at the floorplan stage.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Content
     - Area (um2)
   * - 22,000 cells with taps (estimate)
     - 3,300
   * - 2 mask banks of 16.72 x 21.60 um
     - 722
   * - 8 accumulator banks of 8.36 x 33.60 um
     - 2,247
   * - total
     - 6,269
   * - core at 53%
     - 11,829

A 3:2 core of 11,829 um2 is 133 um wide (the square root of 1.5 x 11,829) and 89 um high. The
outline is an estimate, and it is re-derived from the first synthesis's cell area at the same
utilization. The eight accumulator banks stand along the north edge in four facing pairs (one
of each pair mirrored), each pair around its own read-increment-write logic. The two mask
banks stand in the west half, mirrored to face east towards the checkers. The column mapper
sits along the west edge by the edge pins, and the spine interface along the south edge.

The south side carries 288 pins (clock, reset, framer control, configuration access,
readout, fail flags and scan), one per 0.46 um of its 133 um. The west side carries 136 edge
and level pins on its southern half, one per 0.33 um of 44.5 um. Both leave ample room on
M4 to M6.

Die
---

The south row is mirrored about the x axis, so every partition's south side faces the spine
band and its west side faces west. Channels between partitions and along the die edges are at
most 10 um wide. The band's height of about 48 um is set by the 42 um log SRAMs, which stand
side by side near its centre. The plan's estimate was a die of 296 um (three channels of 10 um and two
partitions of 133 um) by 246 um (two edge channels, two partitions of 89 um and the band).
The partition came out smaller, and the die is fixed at RTL freeze at 276.960 um by
235.434 um (65,206 um2), with partitions of 123.498 um by 83.700 um.

The 512 input registers, the level trackers and the distribution registers stand in the west
channel beside the pins. The eastern partitions' 256 edge bits run from their distribution
registers across the west end of the band and turn into the middle channel, about 200 um in
one cycle, and stay still whenever those registers are gated. The band holds the rest of the
top. Of the die's 72,816 um2, the partitions take 47,348 um2, which leaves about 25,500 um2 of
band and channels for an estimated 2,100 um2 of top cells (14,000 cells) and 1,405 um2 of log
SRAM.

Clock and power structure
=========================

Clock distribution
------------------

``clk`` enters at the south end of the middle channel. A trunk runs up that channel to the
centre of the band, and a balanced tree in the band feeds the top's registers and the four
partitions' clock pins. Skew must stay within 80 ps inside a partition and 100 ps flat across
the hierarchy. ``pclk`` feeds only the APB slave at the north edge.

The tree builder balances the partitions' clock pins with their insertion delay from the
partition's slow timing model at both corners. Balanced on the fast model's 122 to 160 ps
instead of the slow model's 199 to 245 ps, the partitions' registers came 80 ps after the
top's at SS (run trial-03-period). Clock latency is used as skew in one place only. The edge
input registers, the position gates, the level trackers and the distribution gates are
clocked ahead of the mean, because input hold counts from the mean and every hold buffer on
an edge input toggles with the probes' edges (Idle power). They stay within the port
registers' skew limit of 5% of the period (40 ps at 0.800 ns), and the tree stage trims each
group of them to within 25 ps of the mean on the placement, which leaves room for the routed
wires (run clock-01-port-skew).

Root clock gates
----------------

Each partition has a clock gate (``mte_clock_gate``) at its clock pin, at the root of its
tree, with enable ``ctl_gate_en | rst`` and test enable ``scan_en``. ``ctl_gate_en`` comes from
a top flop beside that pin. The mask banks and all partition control sit behind the gate, so
the top opens it for every use of the partition:

* For a record, when the partition has an enabled channel, the flop is set at edge 1 from
  ``edge_record_start`` at the pin, while ``CTRL.run`` is 1. The gate then passes edge 2, at
  which the partition loads C and the column mapper's 3C register, and edge 3, at which it
  takes the record's first edges. It stays open through the record and the accumulator drain.
* For a mask access, a count clear or a readout, the flop is set at least one cycle before the
  request reaches the partition and stays set until the request completes (``cfg_busy`` low
  and every readout return back).

Every use holds the gate open for the length of the drain after it ends. The record term is
taken from the pin, so the ``edge_record_start`` input path ends at the enable flops beside the
four partitions' clock pins. The enable path from those flops loses the partition's insertion
delay from its cycle. Its budget is derived in Sizes and margins.

Distribution gating
-------------------

A per-partition clock gate in the west channel gates that partition's stage 2 distribution
registers. Its enable is high while the partition has an enabled channel and a record is
starting or running, and comes from the stage 1 record-start register and the framer's record
state. It opens for edge 2, at which the record's first cycle is distributed, and closes after
the record's last cycle has passed stage 2. It is also open while the ``clk`` domain is in
reset, like the root gates, so the registers are clocked through the reset. The gated subtree
is small (about 140 flops), so the enable loses little of its cycle. The long nets to the
eastern partitions are driven from these registers and stay still while they are gated.

A second gate per partition, beside the distribution gate, clocks the position bits of that
partition's stage 1 input registers. Outside records only the valid and level bits of each
8-bit slot (bits 7 and 6) are needed, by the level trackers, so those 128 flops stay on ``clk``.
The position bits (5:0) of the partition's 16 slots, 96 flops, sit behind the gate. Its enable
is the framer's ``position_enable`` or-ed with ``rst``. ``position_enable`` is the record term
of the root gate's demand. It is high while the partition has an enabled channel and either
the distribution gate's enable is high or ``edge_record_start`` is high at the pin while
``CTRL.run`` is set or being set.

The gate therefore passes edge 1 of a record, at which stage 1 takes the record's first edges,
and every edge at which the distribution gate passes. Two kinds of edge are passed without need.
At a record's last distribution load, also when a stop ends the record, stage 1 takes edges that
are never distributed unless a new record starts there. A start at the pin in a cycle in which a
``CTRL`` write clears ``run`` opens the gate for one edge without a record. In every other cycle
outside reset the gate is closed, so it stays closed in idle. Stage 2 pairs each slot's position
bits with valid and level bits that stage 1 takes in every cycle, so the position gate must pass
every edge before an edge at which the distribution gate loads. The pin term ends the
``edge_record_start`` input path at these four gate enables too, and the gates stand in the west
channel with the registers they clock.

Workloads
---------

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Workload
     - Definition
     - Standard-cell power limit
   * - full load
     - all 16 channels enabled and toggling at four edges per cycle, fastest timebase, records
       back to back
     - reference
   * - idle
     - armed (``CTRL.run`` set), full-rate edges on all 16 channels, no record start
     - 15% of full load
   * - partial load
     - one partition's four channels enabled, full-rate edges on all 16, records back to back
     - 40% of full load

Armed probes still see signals, so idle and partial load carry full-rate edges. In idle the
four root gates, the four distribution gates, the four stage 1 position gates, the two log
bank gates and the register-group gates below are off. The top then clocks only the 128 valid
and level input registers, the record-start register, the level trackers, the framer, the
trigger flag registers, the event log's column delay and read control, the band return
registers, the readout's control, the reset distribution, the register file's control and the
APB crossing. In partial load one root gate, one distribution gate and
one position gate are open during records. Power and the two ratios are judged at SS, like
every other target.

Idle power
----------

Release 1.1 drew 4.845 mW of standard-cell power in idle, 13.6% of its 35.637 mW at full load,
and the two log banks added 2.8 mW, since they were clocked in every cycle (run
power-04-idle-breakdown). The edge input path took 2.50 mW of the top's 4.245 mW. The gates
below were derived from that run's tables, with full load held at its figure:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change
     - Cells saved (mW)
     - Die cells (mW)
     - Die idle (mW)
     - Idle ratio
   * - none (release 1.1)
     - 0
     - 4.845
     - 7.645
     - 13.6%
   * - clock gate per log bank
     - 0.025
     - 4.820
     - 4.820
     - 13.5%
   * - stage 1 position bits gated outside records
     - 0.960
     - 3.885
     - 6.685
     - 10.9%
   * - both
     - 0.986
     - 3.859
     - 3.859
     - 10.8%
   * - every edge hold buffer taken out
     - 0.365
     - 4.480
     - 7.280
     - 12.6%

The release goals are at most 5.0 mW of die idle power and an idle ratio of at most 12.5%.
The log bank gates take 2.8 mW off die idle power because a stopped bank counts at 0 mW. The
kit's leakage of a stopped bank is 0.129 mW, which the power page gives in a second column.
The position gates save the flops' own power (0.574 mW), their share of the clock leaves
(0.200 mW) and the downstream nets that fall still (0.188 mW), less the 0.002 mW that the four
closed gates draw. The input nets, their buffers and the hold buffers keep toggling with the
probes' edges, so the two gates' figures assume the 1,283 edge hold buffers of release 1.1.
The last row is the most that fewer hold buffers can save. The layout therefore clocks the
stage 1 registers and the position gates ahead of the mean, within 25 ps of it on the
placement under the port registers' limit of 40 ps, so that input hold needs fewer delay
buffers. The number that remain is a figure of
the layout, not of this derivation.

Register-group gating
---------------------

The readout, the register file and the event log hold still in idle and during records. Each
of their load-enabled register groups has its own clock gate, whose enable is exactly the
group's load condition, or-ed with ``rst`` where the group is reset.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Unit
     - Gated groups
     - Flops
   * - ``u_readout``
     - output FIFO, skid word, output data, request column
     - 1,181
   * - ``u_regs``
     - access capture, decode, settings, mask staging, mask read data, acknowledge data
     - 369
   * - ``u_event_log``
     - record number, status counters, entry, entry reads
     - 223

Without them, the idle power was 19.9% of full load and the partial-load power 41.1%.

Each event log bank also has a clock gate, placed in its wrapper (``mte_log_ram``) beside the
macro. The gate's enable is the bank's access enable, the macro's ``ce_in``, which is high in a
cycle in which the bank is written or read. Its test enable is ``scan_en``, which opens it in
``shift``. In ``func`` the macro's clock pin sees a rising edge only at the end of a cycle that
accesses the bank, and both
banks stop in idle and in records without failures. The gate holds no flops, and it is not
opened in reset because the macro has no reset and nothing reads it then.

Power grid
----------

Supply enters from bumps on a 50 um array, VDD and VSS alternating in a checkerboard, which
gives about 30 bump sites over the die. Each bump row carries a pair of M8 straps and each bump
column a pair of M9 straps, one strap of each net. M8 and the partitions' M6 both run
horizontally, so the top also lays M7 straps of each net across every partition at a pitch of
10 um or less, joined to M8 and to every crossing of the partition's M6 supply pins. Partitions
use M1 rails and M5 and M6 straps, with M5 crossing the SRAMs' M4 supply stripes. A
partition's drop analysis takes its sources at the M7 landing points, so the drop along its M6
counts in its own share.

In the channels the top's rails run only between the partitions' halos, so a rail there is
fed by the straps that cross it in the channel. The west channel, which holds the edge input
registers and their buffers, has one more M7 strap of each net (VSS 1 um and VDD 6 um from
the die's edge, release 1.2), so that no rail there runs more than about 2.3 um beyond a
strap of its net (run top-09-full-load).

The requirements allow a static drop of 3% per rail at 1.25 times full-load power. Because the
drops of the two levels add, the limit is split as 2.5% at the top and 0.5% in a partition.
The top takes the larger share because its M9, M8 and M7 carry the whole die's current from
the bumps to every landing point, while a partition's current travels at most about 5 um from
a landing point. The sign-off tool measures the drop at the workload's own power, and static
drop scales with current, so its bars are 2.5% / 1.25 = 2.0% at the top and
0.5% / 1.25 = 0.4% in a partition (12.6 mV and 2.5 mV of the 0.63 V supply). A project script
adds the drops of both levels at 1.25 times full load.

The SRAMs' fake Liberty views carry their own internal and leakage power, about 3 mW per macro
at this clock. The requirements fix SRAM power instead at 1.0 mW per mask bank, 1.5 mW per
accumulator bank and 1.4 mW per log bank when active (14 mW per partition). Power analysis
therefore reads a run-time copy of each SRAM Liberty without its power groups, and the
sign-off configuration adds those figures per instance.

The SRAM figures are read as figures at 1.125 GHz, the clock for which they were given. At
0.800 ns the project's own workload power and drop scale them by 1.25/1.125 (1.1111), as
dynamic power that follows the clock, and call the result an estimate. Sign-off's own power
check adds the figures as given.

Test
====

Full scan uses ASAP7's SDFH scan flops. They have a QN output only, so every flop inverts the
scan data, and a chain of an odd length inverts. The fail-seen flop of release 1.4 is a spare
DFFHQN behind a multiplexer of spare NAND gates, which also inverts once. Chains hold at most
500 flops and are separate for each level and each clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Chains
     - Clock
   * - ``mte_part``
     - 8
     - ``clk`` (gated clock, with the root gate forced on by ``scan_en``)
   * - ``mte_top``
     - 9
     - ``clk``
   * - ``mte_top``
     - 1
     - ``pclk``

A partition stitches its chains to its own south-side scan pins after placement, and the top
wires them to its own scan ports. Every clock gate takes ``scan_en`` on its test enable, so
every flop shifts. The two asynchronously asserted flops of each reset synchronizer and the
SRAMs are not on chains, and no chain ends on a synchronizer's first stage. In ``shift`` mode
both resets are held inactive. A scan shift simulation through every chain and a four-state
reset simulation, in which no control output is unknown after reset, are part of the project's
own checks. Every flop uses LVT or RVT, and SLVT cells make up at most 25% of the cells.

The testbench runs ``workload``, ``idle`` and ``partial`` give the activity for the three
workloads above.

Spare cells
===========

Both levels carry groups of spare gates so that a later fix of the control logic can be made
by changing metal and via masks alone. A group is placed, tied and locked after global
placement and then kept through every later step. It contains eleven RVT cells of normal drive
and one tie cell:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - In a group
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - AND-OR
     - ``AO21x1_ASAP7_75t_R``
     - 1
   * - AND-OR-invert
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
   * - flop
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1

The flop is the plain twin of the scan flop that the flow uses, and it has no reset pin. It is
not on a scan chain, and a fix that uses it must either stitch it or accept one flop without
scan. Full scan is the target, so a fix stitches it through a multiplexer of spare gates, as
release 1.4 does. Every input of the
group, the flop's clock among them, is tied low through the group's tie cell, and every output
is left open. The number of groups follows from the placement, so that the spare cells make
up 1.5% of the level's placed cells before the clock tree and repair add theirs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Groups
     - Cells
     - Share of the routed level's cells
   * - ``mte_part``
     - 16
     - 192
     - 1.17% of 16,386
   * - ``mte_top`` own logic
     - 21
     - 252
     - 1.22% of 20,627

A group is placed in each tile of a grid over the core that holds at least 150 placed cells
(30 um tiles in the partition and 55 um tiles in the top), and the remaining groups are placed
by the registers of the control units. Those units are ``mte_part_ctl`` and
``mte_mask_fetch`` in the partition, and ``mte_framer``, ``mte_regs``, ``mte_trigger``,
``mte_event_log``, ``mte_readout`` and ``mte_apb_slave`` in the top. Every cell of a group must
stand within 5 um of its group's anchor in both directions. ``make check-spares`` checks every
group in both routed layouts, and ``make check-spares-fault`` must see it fail on a removed
spare, a moved spare and a floating input.

The spare cells and their ties count in every power figure, because they are in the final
netlists. Their leakage is small: at TT, 180 spares of a partition leaked 0.019 uW, 0.13% of
the partition's standard-cell leakage, and the top's 252 leaked 0.026 uW, 0.6% of its own
(run spares-01, on the 0.8889 ns layouts).

Sizes and margins
=================

Planned size
------------

The first estimate was 22,000 cells in each partition and 14,000 in the top's own logic,
102,000 in all. The first synthesis of the full function came out at about half of that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - ``mte_part``
     - ``mte_top`` own logic
     - all levels
   * - first estimate
     - 22,000
     - 14,000
     - 102,000
   * - first synthesis, ``COLUMNS_PER_CYCLE`` = 4
     - 11,966
     - 11,802
     - 59,666
   * - frozen RTL, at synthesis
     - 11,699
     - 11,807
     - 58,603
   * - frozen RTL, routed, buffers and ties left out
     - 11,689
     - 11,795
     - 58,551
   * - planned size, corrected
     - 12,000
     - 12,000
     - 60,000

``COLUMNS_PER_CYCLE`` sets how many checker and accumulator lanes a partition has, so it is
the only setting that moves the count much. Trial builds of the partition gave 10,980 cells
at 2 and 11,953 at 3. The record must cover its 1,024 columns at no more than 4 columns a
cycle, so 4 is the largest legal setting and the one nearest the estimate. No logic was added
to reach the estimate and none was left out. The sign-off limits give each level a planned
size of 24,000 cells, twice the corrected size, because synthesis settings alone move the
count by about half.

SRAM read path
--------------

The accumulator's read data passes the forwarding multiplexer within the read cycle, and the
mask read data is registered straight away. The worst case is the accumulator path.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``clk`` period
     - 800
   * - setup uncertainty
     - -27
   * - SRAM read, 218 ps with the 10% derate
     - -240
   * - skew between the SRAM clock pin and the capture flop, at the partition's limit
     - -80
   * - left for the forwarding multiplexer, the wires from the bank pins and the capture
       flop's setup
     - 453

The macro's input setup of 50 ps (55 ps with derate) bounds the other side, where the mask
addresses are formed from the stage 3 registers.

Root gate enable
----------------

The top's tree balances the top's flops with the partitions' flops, so the enable flop beside
a partition's pin is clocked at the common leaf time, while the gate at the pin is clocked one
partition insertion delay earlier.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``clk`` period
     - 800
   * - setup uncertainty
     - -27
   * - partition insertion delay, by which the gate's clock leads the enable flop's
       (estimate 250 to 300)
     - -300
   * - OCV on about 600 ps of clock path (estimate)
     - -30
   * - gate enable setup (estimate)
     - -30
   * - left for the enable flop's clock-to-output and its wire to the gate
     - about 410

The flop stands beside the pin and its logic lies before it, so the path is a flop and a short
wire. The figures are re-derived from the clock tree once it is built.

Partition port budgets
----------------------

A partition's port budget is the top's share of the cycle, counted from the mean clock
arrival at that partition's registers. An input budget bounds the latest (or earliest)
arrival at the pin, and an output budget the delay that the top's capture puts after the pin.
The budgets were set from the routed top: each is the most that the top gave any of the four
partitions at SS, rounded up with 30 to 70 ps to spare, and the partition closes its own
timing against them. The flat timing check measures them again on every routed build.

For the 0.800 ns clock the edge and band input budgets were set again from the trial's routed
top (run trial-03-period), because 620 ps of edge budget left the partition 153 ps of the
cycle, too little for the hold buffers on its edge inputs. The other budgets stand, since the
top gave them with room to spare. The last column gives the worst figure of that routed top,
once its tree was balanced on the slow model.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Late (ps)
     - Early (ps)
     - Worst given by the top at 0.800 ns
   * - ``edge_*``
     - 460
     - -5
     - 411 late, 10 early
   * - ``rst``
     - 240
     - -5
     - 177, 15
   * - ``ctl_gate_en``
     - 340
     - -20
     - 246, 18
   * - other ``ctl_*``, ``cfg_*`` and ``rdo_*`` inputs
     - 470
     - -5
     - 424, 16
   * - ``scan_in``
     - 460
     - -5
     - carries data in ``shift`` only
   * - ``scan_en``
     - 240
     - -5
     - held constant in both modes
   * - ``fail_flags``, ``cfg_*`` and ``rdo_*`` outputs
     - 420
     - -40
     - 260, -2
   * - ``scan_out``
     - 420
     - -40
     - carries data in ``shift`` only

The eastern partitions take their edges from distribution registers in the west channel,
about 200 um away, and the configuration and readout requests fan out from the band to all
four partitions, so both take more than half the cycle. Every such path ends at a register
or a root gate close to the pin inside the partition. The root gate's enable meets the gate
at the clock pin, a whole insertion delay before the registers' clock, so an early enable
costs no hold. In ``shift`` the scan ports take 4,480 ps in and 4,510 ps out. In ``func`` no
chain shifts and only their hold is timed, and the layout holds them to the edge input and
band output budgets, so that the chain ends stay near their pins.

Accumulator drain
-----------------

Let the record's last cycle, or the last cycle before a stop, enter stage 2 at edge L. The
partition sends its commits at edge L+6 and the accumulator writes them at edge L+10. The
flags reach ``trig_fail`` at edge L+8 and the log entry is written at edge L+9. The framer
keeps the block busy for 16 cycles after edge L and the root gate open through edge L+17, so
the drain leaves 6 cycles of margin over the last write.

Readout FIFO depth
------------------

The sequencer takes a credit for every bank read it issues and gets it back when the word
leaves the FIFO for the output or skid register. For a word per cycle the FIFO must hold as
many words as that loop is long.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - sequencer request register to the partition's return (partition readout latency)
     - 5
   * - partition output to the band's return register
     - 1
   * - return register into the FIFO
     - 1
   * - word leaves the FIFO, credit back to the sequencer
     - 1
   * - credit used for the next bank read
     - 1
   * - round trip
     - 9

The FIFO holds 16 words, which leaves 7 for a longer partition latency or an added register on
the return path. ``rdo_ready`` then only decides when words leave, and a stall of any length
drops nothing.

Release 1.1 change
==================

Release 1.1 adds ``TRIG_EN``, one trigger enable per channel, which masks ``trig_fail`` alone
so that software can count a channel's failures without letting it stop acquisition. The
register, its timing and its resets are given in the Sanfordite-MTE interface (Trigger flags,
Registers). ``ID[7:4]`` becomes 2, so that software can tell that the register exists.

The change is made as a functional ECO on the routed top of release 1.0, so that the closed
timing, clock tree, grid and partitions of that release stand. The released RTL stays as it
is, so that make rebuilds the base, and the change to the RTL and testbench is a patch that
make applies to a copy. The partition is not touched: the top keeps the release 1.0
partition's GDS, views and sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Logic
     - Cells on the routed top
   * - select register for offset 0x01C
     - one scan flop on the decode gate's clock, with its next-state and inverter cells, fed
       by the base's decode terms for address bits 11:8, 7:4 and 3:0
   * - acceptance of 0x01C
     - one NAND and one AND that cut the refusal of an unlisted offset for 0x01C alone
   * - ``TRIG_EN`` register
     - 16 scan flops on the settings gate's leaves beside ``CHAN_EN``, each with an AOI22
       next-state cell, and shared load and hold terms that include ``rst``
   * - trigger mask
     - for each bit an inverter beside the register and an AND at the data pin of its
       ``trig_fail`` register
   * - read data
     - for each bit one gate that adds the register to the complement of that bit's read
       terms, where bit 4 drops the ID term and bit 5 takes it, and a buffer for the select
       towards the read data registers

That is 88 cells. The new registers join the top chain that held ``CHAN_EN`` bit 4, which
grows from 435 to 452 flops. In commit 62882bb, eco/trig_en.tcl lists every cell and
connection, and flow/top/eco.tcl applies the list: new cells at free sites beside the base cells they serve,
every base cell locked and checked, incremental global and detailed routing of the touched
nets, and fill restored. The ECO's sign-off configuration keeps the base's ports, placement,
pins, pin order, outline and clock tree, with the 17 new clock sinks as its one named
exception, and proves the ECO's netlist equal to a synthesis of the changed RTL.

Release 1.3 change
==================

Release 1.3 is a faster grade of the same block: ``clk`` at 0.800 ns (1.25 GHz) at SS,
0.63 V and 100 C, with 5% OCV and the same uncertainty, in release 1.2's outline and with its
ports, registers and cycle counts. The top's port budgets stay in absolute time (Partition
port budgets), so the inside of each port path has less time, and scan shift and ``pclk``
stay at 100 MHz. Both levels are built again from the RTL of release 1.2, which does not
change.

Trial and budgets
-----------------

Both levels were synthesized, placed and routed at 0.800 ns and timed flat at SS by path
group (run trial-03-period). No group needed the RTL retimed. The worst inside a partition
is the column map's fine-time product, which stays inside its stage with about 27 ps of
slack. Three faults of the physical build showed, and each was fixed at its cause:

* The top's tree balanced the partitions on their fast model, so their registers came 80 ps
  after the top's at SS (Clock distribution).
* The partition's edge and band input budgets left it too little of the cycle for the hold
  buffers on its edge inputs. They were set again from what the routed top delivers
  (Partition port budgets).
* The tree stage's moves for the edge input registers and late leaves loaded some branch
  nets heavily, and later ones shifted the groups that earlier ones had judged. Those nets'
  drivers take the strongest buffer, and a last step trims each edge input group to within
  25 ps of the mean (Clock distribution).

Spare cells
-----------

Both levels carry spare gate groups for fixes in metal alone (Spare cells).

Crosstalk
---------

Sign-off times the wires with their coupling capacitance counted to ground, and the router's
timing can also count what switching neighbours add to a late edge or take from an early
one. On the first layouts at 0.800 ns that timing missed setup by 38.2 ps in the partition and by 56.9 ps flat at the top, and hold by 3.7 and 3.8 ps (run
xtalk-01-coupled). Both levels' route stages therefore repair with coupling counted, on the
global routes and again on the detailed routes, with smaller hold margins on the global
routes, since the timing then pays for the neighbours itself. The router's crosstalk cures
stay off, so that only the paths that coupling makes miss are mended. ``make coupled-timing``
times both final layouts this way on sign-off's extraction, setup at SS and hold at FF, and
fails below 0.

Power at 1.25 GHz
-----------------

The dynamic part of the block's power follows the clock, so full-load power rises by about
the ratio of the clocks, 1.111, while leakage and the idle figures, in which most of the
logic stands still, rise less. The SRAM figures are scaled with the clock as an estimate
(Power grid). The idle and partial ratios, the die idle power and the drop keep release
1.2's goals, and die power at full load is reported beside release 1.2's 93.84 mW.

Release 1.4 change
==================

Release 1.4 adds ``STATUS[7]``, fail seen, which tells software whether any channel has failed
since acquisition was armed without reading the event log, and raises ``ID[7:4]`` to 3. The
bit, its clear by the run-setting write and by a ``clk`` reset, and the cycle that a read
returns are given in the Sanfordite-MTE interface (Fail seen, Registers). The change is
made in metal and via masks alone, on the spare cells of release 1.3's routed top, so that the
masks of every cell, of the fill and of the upper layers stand.

The register file holds the bit in one flop that the run-setting write and ``rst``, the
``clk`` domain's synchronized reset, clear through its next-state logic:

.. code-block:: systemverilog

   if (rst || run_set) fail_seen <= 1'b0;
   else if (trig_fail != '0) fail_seen <= 1'b1;

The flop is a spare flop, which has no reset pin, so the RTL gives it a synchronous clear, and
it clears at the same edge as every other ``clk`` register.

Base
----

The base is release 1.3's partition and top, rebuilt from commit 3ce0900 by that commit's own
make, with both GDS files byte for byte those of run release-07 (``make base`` compares the
hashes in eco/base.sha256). The partition is not touched: release 1.4 signs off that
partition's build, and its GDS is the one of release 1.3.

Change list
-----------

``make eco`` finds every cell and net by query in the base's routed top. A term of the base
that the change needs is tapped where a base net already holds it. The query finds such a net
by its function over the registers that it reads, and takes it only if it equals the term in
every case of those registers. A term that the base lacks is built from the free spare of its
kind nearest the logic that it joins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Logic
     - Spare cells
     - Base nets tapped
   * - OR of the 16 flags, for the 12 registers by the north pins
     - six NAND-type (NAND2, or AOI22 with its B pins left tied), three NOR2 and two AO21 as
       AND beside those registers, and a buffer that drives the result down the middle
       channel
     - the QN of each ``u_trigger.trig_fail`` register, the complement of its bit
   * - OR of the 4 flags by the middle channel, and of both parts
     - two NAND2, a NOR2 and an AO21 as AND
     - the QN of each of those registers
   * - next state
     - a NAND2 and an AO21 as AND, which give ``~clear & (fail_seen | any)``
     - the complement of ``rst || run_set``, which the framer's record number clear holds
   * - scan multiplexer and flop
     - an inverter and three NAND2 in front of the spare flop
     - a copy of ``scan_en``, the scan link into the next flop of its chain, and a leaf of
       the free-running ``clk`` tree
   * - ``STATUS[7]`` read term
     - an inverter, an AOI22 as NAND for the select and the bit, and an AO21 as AND on one
       input of bit 7's AND of read terms
     - ``selected[STATUS]`` and that input's net
   * - ``ID[4]`` read term
     - an AO21 as AND on one input of bit 4's AND of read terms
     - ``selected[ID]``'s complement and that input's net

The read data of each bit enters its register through an OAI22 that holds the register while
the acknowledge is not loaded. Its data input comes from an OA332, one of whose groups ORs
the read enable's complement with an AND of the other registers' complemented read terms.
The new register's term is one more factor of that AND. It enters on the AND's input with
the most slack in the base (329 ps at SS for bit 7 and 279 ps for bit 4, against 262 and
202 ps on the worst inputs), so the path through the new gate and its wire stays off the
bit's worst path. The query proves that the group's other inputs are the read enable's
complement. The spare flop takes the name that synthesis gives the changed RTL's register,
``u_regs.fail_seen$_SDFFE_PP0P_``, because the equivalence proof pairs registers by name. No
cell is added, removed, resized or moved.

The trigger registers by the north pins stand about 90 um from the register file. Their part
of the OR is reduced beside them, so a single buffered wire makes that run. A first change
list that took the flags at the ``trig_fail`` pins and reduced them in the middle channel,
with the read terms ANDed into the read data beside the registers, passed sign-off's timing
but missed by up to 158 ps with switching neighbours counted (Crosstalk), on those long wires
and on the read data's way to the spares and back.

The new flop joins the top chain whose next flop lies nearest it, on the same ungated clock,
which grows to 438 flops. Its multiplexer passes the scan data unchanged, so the chain has one
more inverting stage than before and no longer inverts (Test).

Routes
------

The changed nets are routed on M1 to M3 with V1 and V2, in a session of their own from the
base's DEF in which every other net's wires are held as fixed shapes. A net that only gains a
pin keeps its wires and gets a branch from its driver to the new pins. A net that loses a pin
is routed afresh, so the query takes only such nets whose wires already lie on M1 to M3. The
routes are then joined to the base's DEF wire for wire, and the router's rule check of the
joined layout must find no violation. V3 and every layer above it keep the base's wires and
vias, so the change needs new masks for M1, V1, M2, V2 and M3 alone, and the sign-off
configuration holds the rest unchanged. On M1 the change adds only the vias onto the cells'
pins and 28 stubs of at most 36 nm beside them. A route on M1 to M4 timed the same within
4 ps, so M4 and V3 stay as they were.

