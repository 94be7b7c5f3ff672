========================
Sanfordite-MTE interface
========================

This is what you see at the ports and registers of ``mte_top`` and of its partition
``mte_part``. Cycle numbers count rising edges of ``clk``. A value presented in cycle k is
sampled at the rising edge that ends cycle k, and a latency of N cycles means that a testbench
sampling on rising edges sees the result N edges after the edge that sampled the input.
``COLUMNS_PER_CYCLE`` (CPC below) is the sizing parameter of ``mte_pkg``, built as 4.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 12 49

   * - Port
     - Dir
     - Clock
     - Budget
     - Use
   * - ``clk``
     - in
     -
     - 0.800 ns
     - main clock
   * - ``rst_n``
     - in
     - async
     -
     - ``clk`` domain reset, active low
   * - ``pclk``
     - in
     -
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     -
     - ``pclk`` domain reset, active low
   * - ``edge_data[511:0]``
     - in
     - ``clk``
     - 355 ps in
     - edge stream, see Edge stream
   * - ``edge_record_start``
     - in
     - ``clk``
     - 355 ps in
     - high in the first cycle of a record
   * - ``trig_fail[15:0]``
     - out
     - ``clk``
     - 400 ps out
     - per-channel fail flags to the trigger block
   * - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``
     - in
     - ``pclk``
     - 4.5 ns in
     - APB request
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``pclk``
     - 4.5 ns out
     - APB response
   * - ``rdo_data[63:0]``, ``rdo_valid``, ``rdo_last``
     - out
     - ``clk``
     - 445 ps out
     - raster readout stream
   * - ``rdo_ready``
     - in
     - ``clk``
     - 445 ps in
     - readout back-pressure
   * - ``scan_en``
     - in
     -
     -
     - 1 in ``shift`` mode, 0 in ``func``
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - in, out
     -
     -
     - bits 0 to 8: the top's ``clk`` chains, bit 9: its ``pclk`` chain, bit 10+8p+k:
       chain k of partition p; 4 ns in and out in ``shift``, ignored in ``func``

Budgets are external delays relative to the port's clock. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. While ``scan_en`` is low, no flop takes
``scan_in`` and ``scan_out`` carries no data, so the scan ports are timed for setup in
``shift`` alone and the tester must not read ``scan_out`` in ``func``.

Partition ports
===============

Apart from ``clk``, ``scan_en`` and the root gate's enables (``rst`` and ``ctl_gate_en``),
every partition input reaches its first flops through at most a few gates and every output is
driven by a flop, so each path between the levels takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 7 71

   * - Port
     - Dir
     - Use
   * - ``clk``
     - in
     - ungated clock. The root clock gate is inside the partition.
   * - ``rst``
     - in
     - synchronous reset, active high. It also holds the root gate open.
   * - ``edge_data[127:0]``
     - in
     - slot e of local channel c at ``[32*c + 8*e +: 8]``, in the top's slot format
   * - ``edge_level[3:0]``
     - in
     - each local channel's level at the start of the cycle
   * - ``edge_known[3:0]``
     - in
     - 1 where that level is known
   * - ``ctl_gate_en``
     - in
     - root gate enable
   * - ``ctl_active``
     - in
     - the cycle is a record cycle
   * - ``ctl_first``
     - in
     - the cycle is cycle 0 of a record
   * - ``ctl_last``
     - in
     - the cycle is the record's last cycle
   * - ``ctl_base[22:0]``
     - in
     - B(n), unsigned 10.13
   * - ``ctl_step[15:0]``
     - in
     - C, unsigned 3.13
   * - ``ctl_chan_en[3:0]``
     - in
     - channel enables 4p to 4p+3
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[63:0]``
     - in
     - mask access request for one cycle (``cfg_write`` 1 for a write), mask word address and
       write data
   * - ``cfg_clear``
     - in
     - one-cycle pulse that zeroes all the partition's counts
   * - ``cfg_rvalid``, ``cfg_rdata[63:0]``
     - out
     - mask read data. ``cfg_rvalid`` is high for one cycle, and ``cfg_rdata`` holds the word
       until the next read returns.
   * - ``cfg_busy``
     - out
     - count clear in progress
   * - ``rdo_valid``, ``rdo_col[9:0]``, ``rdo_clear``
     - in
     - readout request for one column, and zero the word after reading it
   * - ``rdo_rvalid``, ``rdo_rdata[63:0]``
     - out
     - readout word, valid for one cycle
   * - ``fail_flags[3:0]``
     - out
     - local channel c failed in the record cycle
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan enable and eight chains

Partition p receives the top's ``edge_data[128*p +: 128]`` two cycles after the top's pins,
with ``edge_level``, ``edge_known`` and every ``ctl_`` signal of the same record cycle in the
same cycle. Its timing is fixed as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request in cycle k
     - Result
   * - edges and ``ctl_`` signals
     - ``fail_flags`` in cycle k+6
   * - ``cfg_valid`` with ``cfg_write``
     - the mask SRAM is written at the edge that ends cycle k+1
   * - ``cfg_valid`` without ``cfg_write``
     - ``cfg_rvalid`` in cycle k+4
   * - ``cfg_clear``
     - ``cfg_busy`` high in cycles k+1 to k+131. The last zero is written at the edge that
       ends cycle k+131.
   * - ``rdo_valid``
     - ``rdo_rvalid`` in cycle k+5, in request order

Readout requests may come in every cycle. The clear sweep waits in any cycle with a readout
request, and a ``cfg_clear`` during a clear starts it again from the first address.
``ctl_gate_en`` is high in every cycle whose ending edge the partition must see:

* For a record, it is high from the cycle before the record's first cycle reaches the pins,
  because the partition loads C and 3C at that edge, until the last commit is written, 9
  cycles after the record's last cycle reaches the pins.
* For a ``cfg_`` or ``rdo_`` request of cycle k, it is high from cycle k until the request
  completes.

The top raises it one cycle before any request and holds it for the drain after every use.
``ctl_step`` and ``ctl_chan_en`` do not change while a record runs or drains. Readout and clear
requests never meet commits in flight, but the accumulator gives commits priority and never
loses one. A readout that loses its bank to a commit still answers on time, with a zero word,
and clears nothing.

Edge stream
===========

``edge_data[32*ch + 8*e +: 8]`` is slot e (0 to 3) of channel ch (0 to 15), and partition p
takes channels 4p to 4p+3.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Slot bits
     - Field
     - Meaning
   * - [7]
     - valid
     - the slot holds an edge
   * - [6]
     - level
     - the channel's new level. 1 is a rising edge and 0 a falling edge, whatever the level
       before.
   * - [5:0]
     - fine
     - fine time f within the cycle, 0 to 63

Valid slots need not be contiguous. Among a channel's valid slots, the fine time never
decreases with the slot index, and equal fine times are legal. Results for other input are
not specified.

Timebase
========

C is ``TIMEBASE[15:0]``, an unsigned fixed-point value with 13 fraction bits, in columns per
cycle. Below, C, B and E are given as raw integers in units of 2^-13 column, so column c starts
at 8192*c. The legal raw values are 1 to (CPC-1)*8192 and exactly CPC*8192, the fastest
timebase. At CPC = 4 that is 0x0001 to 0x6000 and 0x8000. A write of any other value is
refused. The reset value is CPC*8192.

Records
=======

While ``CTRL.run`` is 1, a cycle in which ``edge_record_start`` is high is cycle 0 of a new
record, and its edges are the record's first. While ``CTRL.run`` is 0 the start is ignored.

* In record cycle n the base is B(n) = n*C and the end is E(n) = B(n) + C. The cycle's first
  column is b0 = floor(B(n)/8192).
* The last cycle is the first n with E(n) >= 1024*8192, so a record has ceil(2^23/C) cycles
  (1,024/CPC at the fastest timebase).
* A start inside a record makes its cycle cycle 0 of a new record at column 0, and the old
  record ends with the cycle before.
* Writing ``CTRL.run`` = 0 ends a running record at once, like a restart. Cycles presented
  before the write's setup phase are checked as usual, none presented after the write
  completes is checked, and the record is cut once in between.
* After a write that sets ``CTRL.run``, a start presented after the write completes is
  honoured and one presented before its setup phase is ignored.
* A start presented between the setup phase and the completion of a write that clears
  ``CTRL.run`` may be taken or ignored. One that is taken adds one to ``RECORD_NUMBER``, and
  the stop cuts its record.
* Cycles outside a record are not checked and give no flags, counts or log entries.
* Every position at column 1,024 or beyond is discarded from checks, flags, the log, mask
  lookups and counts.

Each start adds one to ``RECORD_NUMBER``, which is cleared when ``CTRL.run`` changes from 0
to 1. The record's log entries carry the value that ``RECORD_NUMBER`` shows while it runs, so
the first record after ``CTRL.run`` is set is record 1. The count wraps modulo 2^32.

Levels
======

The block tracks every channel's level in every cycle, whether or not the channel is enabled
or a record runs. After a cycle the level is that of the cycle's last valid slot, or unchanged
if it has none. Reset makes every level unknown, and a level becomes known with the channel's
first valid slot. A level that is unknown is never checked.

Checks
======

Checks run in record cycles, for every enabled channel and every touched column. The touched
columns of cycle n are c = b0 + j, for j = 0 to CPC-1, with 8192*c < E(n) and c < 1024. Edge
positions are exact, in units of 2^-19 column. Valid edge k of the cycle, of fine time f_k,
lies at P_k = 64*B(n) + f_k*C, and its column is floor(P_k / 2^19). For touched column c let
s = 64*max(B(n), 8192*c) and e = 64*min(E(n), 8192*(c+1)), the part of the column inside the
cycle in the same units.

A level counts in column c only if it is held for a positive length inside the column:

* The level in effect at s counts. It is the level after the last valid edge with P_k <= s,
  or the start level if there is none.
* The level of edge k counts if s < P_k < e, unless the next valid edge has the same fine time
  (its level then lasts no time).

An edge exactly on a column boundary belongs to the column that starts there, so it is never
checked in the column that ends there, and the level before it is held up to that column's
end. For example, at C = 4 (0x8000) an edge of fine time 16 lies exactly at B(n) + 1
column. It is checked in column b0+1, the level before it holds over all of column b0, and its
own level counts from column b0+1. Zero-length segments, such as the start level when an edge
has fine time 0, are never checked.

Every valid edge whose column is below 1,024 is checked against its own column's permissions.
A channel fails in a column if a counted level or an edge in it fails, and it fails in the
cycle if it fails in any column. Disabled channels never fail.

Mask words
==========

The mask field of one column and one channel has four bits.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - a high level in the column fails (expected state low)
   * - 1
     - a low level in the column fails (expected state high)
   * - 2
     - a rising edge is allowed
   * - 3
     - a falling edge is allowed

Bits 1:0 = 00 is don't care and 11 fails any level. Each partition holds 256 mask words of
64 bits, and word w holds columns 4w to 4w+3. The field of column 4w+k and local channel c is
``word[16*k + 4*c +: 4]``. Mask contents are not changed by reset and are undefined at power
up, so you write every word before the first record.

Counts
======

Each column and channel has a 16-bit count that saturates at 65,535. It increases by one for
each record in which the channel failed in that column.

* A column touched by several cycles gathers (ORs) its fail bits over them and is committed
  once, in the cycle whose E(n) reaches its end (8192*(c+1) <= E(n)). In the record's last cycle
  this holds for every touched column below 1,024.
* A restart or a stop drops the gathered column that is not yet committed. It is not counted,
  although its failures were flagged and logged.
* Commits of consecutive cycles, and of a new record right after a restart, can reach one
  address while an earlier write is in flight. Each commit sees every earlier one, so the count
  equals the number of commits with the channel's bit set, up to saturation.

A partition's accumulator word holds one column's four counts, local channel c at
``[16*c +: 16]``. Counts change only by commits, the count clear and readout with clear. They
are not changed by reset and are undefined at power up.

Trigger flags
=============

``trig_fail[ch]`` is high for one cycle for each record cycle in which channel ch failed and
``TRIG_EN[ch]`` is 1, and low otherwise. The fail-flag latency is 10 cycles, so for the record
cycle presented in cycle t the flag is high in cycle t+10.

``TRIG_EN`` acts on the trigger port alone. Fail counts, the event log, ``STATUS`` and the
fail-flag latency are the same whatever its value, so you can count a channel's failures
without letting it stop acquisition. ``TRIG_EN`` can be written at any time, during a record
too. Outside a ``clk`` reset no rule refuses the write.

All 16 bits change together at the ``clk`` edge at which the write's acknowledge rises. That
is the fifth ``clk`` edge after the request edge (the sixth when the request changes close to
a ``clk`` edge), where the request edge is the ``pclk`` edge at which the slave raises its
request, as given under APB access. Because ``trig_fail`` is one register further on, the
first ``trig_fail`` value masked by the new ``TRIG_EN`` is driven from the next ``clk`` edge,
the sixth (or seventh) after the request edge, and so always before ``apb_ready`` rises.
Every ``trig_fail`` value driven from that edge on is masked by the new value and every
earlier one by the old, whichever record cycle it belongs to.

A ``clk`` reset returns ``TRIG_EN`` to 0xFFFF, together with every other register, at the
edge given under Resets. A ``pclk`` reset does not change ``TRIG_EN`` itself, because it lives
in the ``clk`` domain, but a write that is open when ``presetn`` falls may or may not take
effect, as given under Resets.

Fail seen
---------

``STATUS[7]`` tells software whether any channel has failed since acquisition was armed,
without reading the event log. It follows the ``trig_fail`` port, so a channel that
``TRIG_EN`` masks never sets it, and a channel's failure sets it exactly when that channel's
``trig_fail`` bit is high.

- It is set at the first ``clk`` edge at which any bit of ``trig_fail`` is high, and then stays
  1. A flag driven from edge e is therefore seen from edge e+1 on.
- It is cleared by a write to ``CTRL`` that sets ``run`` from 0 to 1, at the ``clk`` edge at
  which that write takes effect (the edge at which its acknowledge rises), and by a ``clk``
  reset, at the edge from which every register holds its reset value (see Resets). A write
  that clears ``CTRL.run``, a write of 1 while ``run`` is already 1, and a refused write keep
  it, so software can read it after stopping.
- A flag and the run-setting write cannot meet in one cycle. Setting ``run`` is refused while
  ``STATUS.busy`` is 1, and ``busy`` stays high for 16 cycles after the last record cycle,
  whose flag is on ``trig_fail`` 10 cycles after that cycle, so every flag of an earlier
  record has been on the port at least 6 cycles before the write takes effect. No record runs
  while ``run`` is 0. The earliest start after the write that is taken is the one presented in
  the cycle that ends at the write's edge, which Record framing allows either way and the block
  takes. That record's first flag is driven at the earliest from the ninth ``clk`` edge after
  the write's edge and sets the bit at the tenth. Every flag after the write's edge belongs to
  the new run and sets the bit.
- A read of ``STATUS`` returns the bit as it stood just before the edge at which the read's
  acknowledge rises (the fifth ``clk`` edge after the request edge, or the sixth when the
  request changes close to a ``clk`` edge; see Trigger flags and APB access). A flag that is
  high at an earlier ``clk`` edge is seen by the read, and one first high at the acknowledge
  edge itself or later is seen by the next read.
- A ``pclk`` reset does not change it.

The register that holds the bit has no reset pin of its own: the ``clk`` domain's
synchronized reset clears it through its next-state logic, at the same edge as every other
``clk`` register.

Event log
=========

Each record cycle in which any channel fails adds one 64-bit entry while fewer than 512 are
held. Otherwise ``LOG_LOST`` increases by one, saturating at 2^32-1. Entries are held in the
order of their cycles, from index 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - fail mask, bit ch set if channel ch failed in the cycle
   * - [25:16]
     - b0, the cycle's first column
   * - [31:26]
     - 0
   * - [63:32]
     - record number

You read entry ``LOG_INDEX`` as ``LOG_DATA_LO`` and ``LOG_DATA_HI``. An entry below
``LOG_COUNT`` never changes until the log is cleared, so read ``LOG_COUNT`` first and then any
entry below it. A read with ``LOG_INDEX`` at or above ``LOG_COUNT`` returns 0. ``LOG_INDEX``
does not advance by itself. ``COMMAND[3]`` and a ``clk`` reset empty the log and zero
``LOG_LOST``.

Raster readout
==============

``COMMAND[1]`` streams 4,096 words on ``rdo_data``: partition 0 columns 0 to 1,023, then
partitions 1, 2 and 3. The word of partition p holds the counts of channels 4p to 4p+3 in the
accumulator word layout (channel 4p in ``[15:0]``). ``rdo_last`` is high with the last word.

* A word transfers in a cycle with ``rdo_valid`` and ``rdo_ready`` both high.
* Once high, ``rdo_valid`` stays high with ``rdo_data`` and ``rdo_last`` stable until the word
  transfers. Only a ``clk`` reset withdraws it.
* ``rdo_ready`` may stay low for any number of cycles, and no word is dropped or repeated.
* While ``rdo_ready`` is high, a word transfers in every cycle, apart from at most one cycle at
  each partition boundary.
* ``rdo_valid`` rises within 12 ``clk`` cycles of the edge at which the readout command's
  acknowledge rises.
* ``rdo_valid`` is low outside a readout.

With ``COMMAND[2]`` each count is zeroed after it is read, so a second readout returns zeros.
``COMMAND[0]`` zeroes every count in every partition. A count clear ends within 140 ``clk``
cycles of the edge at which its acknowledge rises; until it ends, ``STATUS.clear active`` and
``STATUS.busy`` are high.

Registers
=========

Offsets are byte offsets, and ``apb_addr[1:0]`` is ignored. Bits not listed read as 0 and
are ignored on write. RW registers read back what was written to their fields.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 66

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x4D5445, [7:4] 3, [3:0] CPC (0x4D544534 at CPC = 4)
   * - 0x004
     - ``CTRL``
     - RW
     - [0] run (0)
   * - 0x008
     - ``CHAN_EN``
     - RW
     - [15:0] channel enables, bit ch for channel ch (0xFFFF)
   * - 0x00C
     - ``TIMEBASE``
     - RW
     - [15:0] C (CPC*8192)
   * - 0x010
     - ``STATUS``
     - RO
     - [0] run, [1] record active, [2] busy, [3] readout active, [4] clear active, [5] log
       full, [6] entries lost, [7] fail seen (0)
   * - 0x014
     - ``COMMAND``
     - WO
     - [0] clear counts, [1] readout, [2] clear after read (with [1]), [3] clear log
   * - 0x018
     - ``RECORD_NUMBER``
     - RO
     - [31:0] records started since run was set (0)
   * - 0x01C
     - ``TRIG_EN``
     - RW
     - [15:0] trigger enables, bit ch for channel ch (0xFFFF)
   * - 0x020
     - ``MASK_ADDR``
     - RW
     - [7:0] mask word, [9:8] partition (0)
   * - 0x024
     - ``MASK_WDATA_LO``
     - RW
     - [31:0] mask word bits 31:0 (0)
   * - 0x028
     - ``MASK_WDATA_HI``
     - RW
     - [31:0] mask word bits 63:32 (0)
   * - 0x02C
     - ``MASK_CMD``
     - WO
     - [0] 1 writes ``MASK_WDATA`` to ``MASK_ADDR``, 0 reads ``MASK_ADDR`` into
       ``MASK_RDATA``
   * - 0x030
     - ``MASK_RDATA_LO``
     - RO
     - [31:0] mask word bits 31:0 (0)
   * - 0x034
     - ``MASK_RDATA_HI``
     - RO
     - [31:0] mask word bits 63:32 (0)
   * - 0x040
     - ``LOG_COUNT``
     - RO
     - [9:0] entries held, 0 to 512 (0)
   * - 0x044
     - ``LOG_LOST``
     - RO
     - [31:0] entries lost since the log was cleared (0)
   * - 0x048
     - ``LOG_INDEX``
     - RW
     - [8:0] entry to read (0)
   * - 0x04C
     - ``LOG_DATA_LO``
     - RO
     - entry bits 31:0
   * - 0x050
     - ``LOG_DATA_HI``
     - RO
     - entry bits 63:32

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - High while
   * - 0
     - run
     - ``CTRL.run`` is 1
   * - 1
     - record active
     - a record runs
   * - 2
     - busy
     - a record runs or the accumulator drains after a record or a stop, or a readout,
       count clear or mask access is in progress
   * - 3
     - readout active
     - a readout runs, until its last word transfers
   * - 4
     - clear active
     - a count clear runs
   * - 5
     - log full
     - ``LOG_COUNT`` is 512
   * - 6
     - entries lost
     - ``LOG_LOST`` is not 0
   * - 7
     - fail seen
     - any bit of ``trig_fail`` has been high since the last write that set ``CTRL.run``
       from 0 to 1, or since the last ``clk`` reset (see Fail seen)

A write takes effect before its access completes, so a following read sees it. After a
``COMMAND`` or a write that clears ``CTRL.run`` during a record, ``STATUS.busy`` is therefore
high until the operation ends. A ``MASK_CMD`` access completes only after its SRAM access is
done. A read of ``STATUS``, ``RECORD_NUMBER``, ``LOG_COUNT`` or ``LOG_LOST`` returns the value
of one cycle during the access.

Error responses
---------------

An access that is refused ends with ``apb_slverr``, returns 0 on ``apb_rdata`` and has no
effect.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response
   * - any access to an offset not listed above
     - ``apb_slverr``
   * - write to an RO register
     - ``apb_slverr``
   * - write to ``CHAN_EN``, ``TIMEBASE``, ``COMMAND`` or ``MASK_CMD`` while ``CTRL.run`` is 1
       or ``STATUS.busy`` is 1
     - ``apb_slverr``
   * - write to ``CTRL`` with bit 0 set while ``CTRL.run`` is 0 and ``STATUS.busy`` is 1
     - ``apb_slverr``
   * - write of an illegal value to ``TIMEBASE``
     - ``apb_slverr``
   * - write to ``COMMAND`` with bits 0 and 1 both set, or bit 2 without bit 1
     - ``apb_slverr``
   * - an access during a ``clk`` reset, as given under Resets
     - ``apb_slverr``
   * - read of ``COMMAND`` or ``MASK_CMD``
     - OKAY, data 0
   * - write to ``CTRL`` with bit 0 clear
     - always OKAY
   * - write to ``TRIG_EN`` outside a ``clk`` reset
     - OKAY
   * - write to ``CTRL`` with bit 0 set while ``CTRL.run`` is 1
     - OKAY, no effect (``RECORD_NUMBER`` is kept)
   * - write to ``COMMAND`` of 0 while ``CTRL.run`` and ``STATUS.busy`` are 0
     - OKAY, no effect

APB access
==========

The APB port follows APB3. An access has a setup phase (``apb_sel`` high, ``apb_enable`` low)
and an access phase (``apb_sel`` and ``apb_enable`` high) that is held until ``apb_ready``
rises. ``apb_rdata`` and ``apb_slverr`` are valid with ``apb_ready``. Every register lives in
the ``clk`` domain, so each access crosses a four-phase request and acknowledge handshake and
takes wait states. The slave starts the crossing at its request edge. That is the ``pclk``
edge that samples the setup phase (the edge of the setup phase under Resets), or the first
edge at which the slave is ready for a new access, if that is later. The slave is ready from
the third ``pclk`` edge after the one that sampled ``apb_ready`` of the previous access,
because it first waits to see the previous acknowledge low (from the next edge after an
access that it refused at once during a ``clk`` reset, which raised no request), and after a
``pclk`` reset from the second edge after the domain leaves reset (the sixth after ``presetn`` rises, or the
seventh when ``presetn`` changes close to an edge). The slave raises ``apb_ready`` only at an
edge that samples the access phase, so every access has at least one wait state.
``apb_rdata`` and ``apb_slverr`` are 0 outside the cycle in which ``apb_ready`` is high.
Outside resets an access completes within 16 ``pclk`` cycles of its setup phase.
``pclk`` may stop while no APB access is open.

Resets
======

``rst_n`` must be low for at least 64 ``clk`` cycles and ``presetn`` for at least 4 ``pclk``
cycles. Both are asserted asynchronously. Resets do not clear the mask, count or log SRAMs.

``clk`` reset
-------------

From the fourth ``clk`` edge after ``rst_n`` falls (the fifth when it falls close to an edge),
``trig_fail`` and ``rdo_valid`` are low, ``edge_record_start`` is ignored, every register holds
its reset value, the log is empty and every level is unknown. A readout or count clear in
progress stops, and after a readout with clear or a count clear is cut short, the counts are
partly cleared. Such a command is acknowledged when it starts, so one acknowledged in the last
cycles before the reset may have cleared no count at all. Commits in flight are lost. Inputs
sampled at the first 6 ``clk`` edges after ``rst_n`` rises may be ignored, and every input
sampled from the seventh edge on is seen.

The APB slave runs on. The ``clk`` side's acknowledge flop and read-data holding register have
no reset and hold until the request is seen low, and after its reset the ``clk`` side serves a
request only after seeing it low, so no access is performed twice. The ``pclk`` side refuses at
once, without a request, an access that begins while it sees the ``clk`` domain in reset. A
mask write takes effect exactly when its acknowledge rises, because every ``clk`` flop enters
reset at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - open when ``rst_n`` falls
     - OKAY with its full effect (a read returns data from before the reset), or
       ``apb_slverr`` with no effect. Never OKAY without effect, and never an error with
       effect.
   * - setup phase from the first ``pclk`` edge after ``rst_n`` falls through the second edge
       after it rises
     - ``apb_slverr``, no effect
   * - setup phase on the third ``pclk`` edge after ``rst_n`` rises
     - ``apb_slverr`` with no effect, or served normally
   * - setup phase from the fourth ``pclk`` edge after ``rst_n`` rises
     - served normally

A testbench tells the outcomes of an open access apart by its response. After a mask write
that ended OKAY, the word reads back as written, and after one that ended with
``apb_slverr`` it holds its old value.

``pclk`` reset
--------------

``apb_ready`` and ``apb_slverr`` are low while the ``pclk`` domain is in reset, from the third
``pclk`` edge after ``presetn`` falls through the fourth edge after it rises, each one edge
later when ``presetn`` changes close to an edge. The ``clk`` domain goes on unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - open when the ``pclk`` domain enters reset, including one with its setup phase on an
       edge after ``presetn`` falls but before the domain is in reset
     - no response once the slave is in reset. The access may or may not have taken effect.
       An APB master is reset with ``presetn`` and must end the access. One held open through
       the reset is served afresh when the slave leaves reset, so it can take effect twice.
   * - setup phase while the ``pclk`` domain is in reset
     - held with ``apb_ready`` low, then served normally once the slave leaves reset
   * - setup phase after the ``pclk`` domain leaves reset
     - served normally

When both resets are asserted, each rule applies to its own domain. While the slave is in
reset ``apb_ready`` stays low, and once it leaves reset the ``clk`` reset rules decide the
outcome.

Shared resources
================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - mask banks
     - ``MASK_CMD`` against the record's mask fetch
     - ``MASK_CMD`` is refused while ``CTRL.run`` or ``STATUS.busy`` is 1, so they never meet.
       Setting ``CTRL.run`` cannot meet a mask access, because APB carries one access at a
       time and ``MASK_CMD`` completes only when the SRAM access is done.
   * - accumulator banks
     - commits against readout or count clear
     - ``COMMAND`` is refused while checking runs or the accumulator drains, and setting
       ``CTRL.run`` is refused while a readout or clear keeps the block busy
   * - accumulator banks
     - commits of one address in consecutive cycles or across a restart
     - forwarded, every commit counted (see Counts)
   * - gathered column
     - a restart or a stop
     - dropped, not counted
   * - log banks
     - a log write against an APB read of ``LOG_DATA_LO`` or ``LOG_DATA_HI``
     - the read waits at most one cycle. The order is free, and an entry below ``LOG_COUNT``
       reads the same either way.
   * - log
     - ``COMMAND[3]`` against a log write
     - cannot meet, because ``COMMAND`` is refused while run or busy
   * - readout and clear
     - a second ``COMMAND`` while one runs
     - refused, ``STATUS.busy``
   * - ``CTRL.run``
     - setting it while a readout, count clear or drain keeps the block busy
     - refused
   * - ``TIMEBASE``, ``CHAN_EN``
     - a write while checking runs or drains
     - refused, so C and the channel enables never change inside a record
   * - ``TRIG_EN``
     - a write against flags on their way to ``trig_fail``
     - each ``trig_fail`` value is masked by the value that ``TRIG_EN`` holds when it is
       registered, as given under Trigger flags
   * - ``STATUS.fail seen``
     - a ``trig_fail`` flag against the write that sets ``CTRL.run``
     - cannot meet, because setting ``run`` is refused while ``STATUS.busy`` is 1 (see Fail
       seen). Against a ``clk`` reset, the reset clears it.
   * - ``COMMAND``
     - bit 3 together with bit 0 or bit 1
     - both done, in free order
   * - any register
     - an APB access across a reset of either domain
     - as given under Resets
