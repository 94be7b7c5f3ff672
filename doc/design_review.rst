============================
Sanfordite-MTE design review
============================

The plan was reviewed by readers who had no part in writing it, and who worked concrete cases
through it step by step. The plan was then fixed as the table shows, and the fixes are part of
the Sanfordite-MTE specification and the Sanfordite-MTE interface. Findings DR1 to DR12 come
from the review of the plan, and R1 to R5 from a second review. T1 to T6 come from the review
of the release 1.1 change, ``TRIG_EN``, given the requirements, the specification and the
change. G1 to G6 come from the review of the release 1.2 change, the clock gates of the log
banks and of the stage 1 position bits, given the requirements, the specification and the
change. V1 to V5 are not review findings. They are the cases that must have a test before the
RTL is retimed for the move of ``clk`` from 1.125 GHz to 1.25 GHz, each a run of the timing
testbench ``tests/bench/mte_timing_tb.sv`` (run tests-02-timing-cases). F1 onward are the cases
of the release 1.4 change, ``STATUS`` fail seen and ``ID`` version 3, given the requirements of
the change, the specification and the interface, and each has its test. Other test names are
runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A mask write made while checking is stopped finds every root clock gate off. The write
       is lost and the next record is checked against the old mask.
     - high
     - The root gate enable is raised no later than the edge that launches any configuration
       or readout request, and held until the request completes.
     - ``test=apb`` (mask write and read-back with the gate off, then a record with an edge
       that the word forbids). Assertion: no ``cfg_`` or ``rdo_`` request while the gate
       enable is low.
   * - DR2
     - The end rule cut column 1,023 short at C = 0.5, and at C = 2.5 or 3 an edge past it
       wrapped to mask word 0 and to column 0's count.
     - high
     - A record ends after the cycle whose end reaches column 1,024, and positions at column
       1,024 and beyond are discarded everywhere.
     - ``test=timebase``. Assertion: mask and accumulator addresses stay in range.
   * - DR3
     - At C = 1.5 a column shared by two cycles was counted twice, and gathering it made a
       restart commit columns 16 and 0 to one 1R1W bank in one cycle.
     - high
     - Every shared column is gathered and committed once. A restart drops the gathered
       column, so each cycle commits only consecutive columns and each bank at most one.
     - ``test=timebase``, ``test=restart``. Assertion: at most one read per bank per cycle.
   * - DR4
     - A channel resting high through reset, or changing while disabled, started its first
       record at level 0 and failed every column of an expected-high mask.
     - high
     - All 16 levels are tracked in every cycle. Reset makes them unknown, and unknown levels
       are not checked.
     - ``test=levels``
   * - DR5
     - A ``clk`` reset one cycle after the acknowledge rose cut it to one ``clk`` cycle, which
       the ``pclk`` side missed at times, so the access completed during reset or ran twice.
     - high
     - The ``clk`` reset state is synchronized into ``pclk``, an access open at or issued
       during that reset ends with an error and no effect, and the ``clk`` side serves a
       request only after seeing it low.
     - ``test=reset_clk``
   * - DR6
     - A two-stage base multiply could not give B(1) one cycle after a start, so a record's
       second cycle used a stale base.
     - medium
     - While the multiply fills, the first bases come from 0 and small multiples of C.
     - ``test=restart`` (starts in each of a record's first four cycles)
   * - DR7
     - ``rdo_ready`` takes about three cycles to stop the bank reads, so a single skid buffer
       dropped words, and with clear after read their counts were lost.
     - medium
     - Bank reads are issued against credits for an output FIFO as deep as the round trip.
     - ``test=readout``
   * - DR8
     - The top reached a partition's M6 supply pins only under its M8 straps, every 50 um,
       and the drop along M6 over the accumulator banks was counted at neither level.
     - high
     - The top lays M7 straps at 10 um pitch or less over every partition, joined to each M6
       pin crossing, and the partition's drop analysis starts at those landing points.
     - sign-off drop check of ``mte_part`` from the landing points, and the script that adds
       both levels' drops at 1.25 times full load
   * - DR9
     - Power and drop were left at the typical corner, though every target is set at SS,
       where the fixed SRAM power draws 11% more current than at the typical voltage.
     - high
     - Both levels' sign-off configurations analyse power and drop at SS, and so do the idle
       and partial-load ratio scripts.
     - sign-off power and drop checks, and the ratio script, at SS
   * - DR10
     - In idle the 512 distribution registers stayed clocked, and the 256 long nets to the
       eastern partitions kept toggling, enough to take idle past 15% of full load.
     - medium
     - The distribution registers stand in the west channel behind per-partition gates that
       open only for a record of a partition with an enabled channel.
     - ``test=idle`` power per instance, and the idle ratio script
   * - DR11
     - A record goal of 256 cycles failed the 2 and 3 columns-per-cycle builds that the
       requirements accept.
     - medium
     - The testbench prints ``columns_per_cycle``. Its value is bounded to 2 to 4, and the
       product with the record cycles to 1,026.
     - ``test=workload`` figures and the sign-off goals
   * - DR12
     - The locked cell ceilings, twice the estimates, let a netlist of up to three times the
       estimate pass the size check.
     - low
     - Not changed. The counts are estimates, synthesis settings alone move them by half, and
       the ceiling only stops a runaway netlist. The outline is sized from the real count.
     - the first synthesis's count, and the floorplan check
   * - R1
     - An edge exactly on a column boundary (C = 4, fine time 16, at exactly 1.0 column) had
       no rule for its column, so the model and the RTL could check it in different columns.
     - medium
     - Zero-length segments are not checked, and an edge on a boundary belongs to the column
       that starts there.
     - ``test=timebase``
   * - R2
     - A change of timebase or channel enables during a record counted columns twice.
     - medium
     - Writes to ``TIMEBASE`` and ``CHAN_EN`` are refused with ``apb_slverr`` while run is set
       or the block is busy.
     - ``test=apb``
   * - R3
     - Checking started while a readout or a count clear still used the accumulator banks.
     - high
     - Setting ``CTRL.run`` is refused while ``STATUS.busy`` is set, and so is a second
       command.
     - ``test=apb``, ``test=readout``
   * - R4
     - A reset asserted asynchronously into flops with only synchronous resets let a partition
       take a mask write before its own reset, while the top had already forgotten it.
     - high
     - Each reset synchronizer is followed by two plain flops, so assertion is synchronous
       too, and every ``clk`` flop of the top and the partitions sees reset on the same edge.
       The added stages count in the minimum reset length.
     - ``test=reset_clk``
   * - R5
     - A ``clk`` reset during an APB read returned cleared data without an error.
     - high
     - The acknowledge flop and the read-data holding register have no reset and hold until
       the request is seen low. An access whose acknowledge arrives completes normally with
       its data.
     - ``test=reset_clk``
   * - T1
     - The stated edge at which a ``TRIG_EN`` write masks ``trig_fail`` held only for an
       access that follows the previous one by two idle ``pclk`` cycles or more. With none,
       the slave still waits to see the previous acknowledge low and raises its request two
       edges later, so the mask changed 28 ``clk`` edges after the setup phase instead of 6.
     - high
     - The interface (APB access) defines the request edge as the later of the setup phase's
       edge and the first edge at which the slave is ready, after an access and after a
       ``pclk`` reset, and counts the cycle of effect from it.
     - ``test=apb``: writes with 0 to 3 idle ``pclk`` cycles after another access and first
       writes after ``presetn``, each checked against the first masked ``trig_fail`` edge.
   * - T2
     - "The write is never refused" was false during a ``clk`` reset, when a ``TRIG_EN``
       write and read end with ``apb_slverr`` and the write has no effect.
     - medium
     - The write is refused only as given under Resets, and the error table reads "OKAY
       outside a ``clk`` reset".
     - ``test=reset_clk``: ``TRIG_EN`` accesses in each phase of a ``clk`` reset.
   * - T3
     - "A ``pclk`` reset leaves it unchanged" failed for a write open when ``presetn`` falls,
       which can take effect while the slave is in reset and never get ``apb_ready``.
     - low
     - A ``pclk`` reset does not change ``TRIG_EN`` itself, and a write open at the fall may
       or may not take effect, as given under Resets.
     - ``test=reset_apb``: writes at several ``pclk`` offsets around the fall, then old or
       new value and nothing else.
   * - T4
     - The change was first made in the released RTL, so make would no longer rebuild the
       routed top that the ECO edits.
     - high
     - The released RTL stays as it is, the change is a patch that make applies to a copy,
       and the ECO is a script on the rebuilt base with its own sign-off configuration.
     - ``make base`` (GDS hashes of release 1.0) and the ECO's ``frozen`` and ``equiv``
       checks in ``make signoff``.
   * - T5
     - The ``trig_fail`` registers stand in the middle channel 45 to 60 um below the north
       pins, and bit 12 in the band, so a plan to route the enables "to the north pins"
       misses them, and the plan's gated flop count and chain lengths were stale.
     - low
     - The ECO places each mask gate beside its ``trig_fail`` register's data pin, found by
       name, and the plan and integration notes give the new counts.
     - ``slack`` and flat timing on the ECO'd top, and the scan shift check.
   * - T6
     - The shared-resources row "C and the enables never change inside a record" read as
       false for ``TRIG_EN``, which can change inside a record.
     - low
     - The row says "the channel enables", and a row for ``TRIG_EN`` against flags on their
       way to ``trig_fail`` refers to Trigger flags.
     - ``test=apb`` (writes inside records)
   * - G1
     - Idle power says that input hold on the edge bits is met by clocking the stage 1
       registers ahead of the mean clock arrival instead of by delay buffers, one sentence after
       it says that the hold buffers keep toggling. The row that the release goals rest on
       (both gates, 3.859 mW and 10.8%) counts the 1,283 hold buffers as kept. Run
       power-04-idle-breakdown left open whether the port registers' limit of 44.4 ps allows
       the earlier clocks, and notes that top-06, which clocked the west column's input
       registers about 45 ps ahead of the mean, left 1 ps of that limit. A layout that follows
       the sentence can miss the port register skew limit, and the release's figures then
       describe another layout.
     - medium
     - Fixed in the specification (Idle power): the two gates' figures assume the 1,283
       hold buffers, and the last row is the most that fewer can save. The earlier clocks
       are a layout step of their own, timed at both corners with the position gates in the
       clock path and held 30 ps inside the mean on the placement. The first routed top kept
       1,707 edge hold buffers (2,880 in all) and a port register skew of 41.8 ps (run
       top-08-idle-gates); the released top keeps 1,268 (2,553 in all) and 35.2 ps (runs
       power-06-idle-breakdown, release-05).
     - flat timing on the routed top (port register skew and input hold at FF), and the
       count of hold buffers on ``edge_data`` in the idle breakdown
   * - G2
     - The parts that Idle power gives for the position gates (0.574, 0.200 and 0.188 mW)
       add up to 0.962 mW, against 0.960 mW in its table, because the 0.002 mW that the four
       closed gates draw is left out.
     - low
     - Fixed. The text names the 0.002 mW of the closed gates.
     - the idle breakdown of release 1.2 against the table
   * - G3
     - Workloads says that in idle the top runs only the valid and level registers, the
       record-start register, the level trackers, the framer, the register file's control and
       the APB crossing. The trigger's flag registers, the event log's ``column_delay``,
       ``first_delay`` and read control, the band return registers, the readout's control and
       the reset distribution are clocked in every idle cycle too. Run
       power-04-idle-breakdown gives 0.076 mW for ``column_delay``, 0.042 mW for
       ``u_trigger`` and 0.045 mW for the band registers.
     - low
     - Fixed. Workloads names them.
     - ``test=idle`` power per instance
   * - G4
     - ``scripts/power_breakdown.py``, which made the figures of Idle power, still looks for
       ``u_edge_in.edge_stage1[N]``. The change splits that register into ``valid_stage1``,
       ``level_stage1`` and ``gen_position[p].position``, so on a release 1.2 netlist all 512
       edge bits fail the script's check that each reaches its own stage 1 register, and none
       of the new registers falls in the stage 1 unit. The savings cannot then be measured
       with the script that predicted them.
     - low
     - Fixed. The script maps each edge bit to its valid, level or position register, and
       splits the stage 1 rows by them.
     - ``scripts/power_breakdown.py`` on the routed release 1.2 top, ending with PASS
   * - G5
     - Nothing fails when a new gate stays open. With ``position_enable`` tied to ``4'hF`` in
       ``mte_framer.sv``, or the bank gate's enable tied to 1 in ``mte_log_ram.sv``, each of
       the twelve top testbench runs gives the same result as the unchanged RTL. The idle
       ratio script judges only the requirements' 15%, which release 1.1 met at 13.6%, and no
       check measures the release goals of 12.5% and 5.0 mW, so a top that lost either gate
       would pass. Mutants of these enables survive for the same reason.
     - medium
     - Fixed in part. The gate checks of run tests-01-gates count every log SRAM clock edge
       without ``ce_in`` and every gate edge in idle, and fail on either. The design check
       does not allow a ``bind`` in the locked testbench, so they run in the extra
       testbench (coverage and mutants) and not in the twelve locked runs or at a release,
       and partial load is not watched. ``make release-goals`` judges the goals of 12.5%,
       5.0 mW, 36.8% and 94.44 mW.
     - the extra testbench's ``idle``, ``first_cycle`` and ``log_resets`` runs with a gate
       held open in each (run tests-01-gates), ``make release-goals`` and
       ``make release-goals-fault``
   * - G6
     - The log bank paragraph and Idle power rest on the power page, which still says that
       the log banks are clocked from ``clk`` in every workload, counts them as clocked in
       idle, and has no column for the kit's 0.129 mW leakage of a stopped bank that the
       specification says it gives. The paragraph also says that the macro's clock pin sees
       an edge only in a cycle that accesses the bank, which holds in ``func`` alone, because
       ``scan_en`` opens the gate in ``shift``.
     - low
     - Fixed. The paragraph names ``func``, and the power page gives release 1.2's SRAM
       states and the stopped banks' leakage.
     - ``make power-workloads`` on the release 1.2 layouts, with the clock activity of each
       log SRAM in idle
   * - V1
     - A retimed read-increment-write can read an accumulator word before the previous
       commit's write of it has landed. Records of one cycle commit columns 0 to 3 in
       consecutive cycles, so a forwarding path that misses the shortest distance loses a count
       in every such commit.
     - high
     - Test added. Records of one, two and three cycles with random fail bits are counted
       against the model, and a probe on the accumulator SRAM pins counts the reads whose word
       was still being written, by distance.
     - timing testbench ``test=forward``, which fails with the bypass of the word being
       written removed (wrong counts in columns 0 to 3 of every partition, run
       tests-02-timing-cases and ``make timing-cases-fault``)
   * - V2
     - A count that reaches 65,535 while its word is forwarded can wrap to 0 if the limit is
       applied to the bank's read data alone.
     - medium
     - Test added. 65,544 records of one cycle leave counts of 65,533, 65,534 and 65,535, the
       last reached up to 9 commits before the end. Every read of a word after its first
       is forwarded from the previous cycle's commit, as the probe counts.
     - timing testbench ``test=saturate``, which fails with wrapping counts and with the
       bypass removed (wrong counts in columns 0 to 3 of every partition with either, run
       tests-02-timing-cases and ``make timing-cases-fault``)
   * - V3
     - A root gate that opens one edge late misses edge 2, at which the partition loads C and
       3C, so the record's first cycle is checked at the previous timebase.
     - high
     - Test added. Sixteen records start with every root gate shut, each at a new timebase and
       with pulses whose verdict depends on it. A probe on each gate checks the enable low
       before edge 1 and high before edges 2 and 3, the edges passed from edge 2 on, and no
       edge for a partition without an enabled channel. Every run of the testbench also
       checks that each root gate passes every ``clk`` edge from the sixth while ``rst_n``
       is low.
     - timing testbench ``test=gate_open``, which fails with the pin term taken out of the
       root gate demand (enable low before edge 2 and edge 2 held back, run
       tests-02-timing-cases and ``make timing-cases-fault``). Every run fails when reset no
       longer holds the root gates open.
   * - V4
     - A retimed output or skid register can drop or repeat a readout word when ``rdo_ready``
       changes in every cycle, which stalls of several cycles do not show.
     - medium
     - Test added. Seven full records give every readout word its own value, and three
       readouts run with ``rdo_ready`` toggling in every cycle, the second with clear.
     - timing testbench ``test=readout_toggle``, which fails with the skid register left out
       of the output load (readout words repeated from word 1 on, run
       tests-02-timing-cases and ``make timing-cases-fault``)
   * - V5
     - A retimed flag or mask register moves ``trig_fail`` off its 10-cycle latency, or moves
       the ``TRIG_EN`` switch off the sixth ``clk`` edge after the request edge.
     - high
     - Test added. 48 ``TRIG_EN`` writes are made during records of one to eight cycles, and
       every channel fails in the four cycles around each switch edge. Every ``trig_fail``
       value is compared exactly.
     - timing testbench ``test=trigger``, which fails with the flags one cycle late at
       ``trig_fail`` and with ``TRIG_EN`` one cycle late at the mask (4,697 wrong
       ``trig_fail`` values with late flags, and one at each of the 48 switches with the late
       mask, run tests-02-timing-cases and ``make timing-cases-fault``)
   * - F1
     - ``ID`` still reads version 2 (0x4D544524), so software cannot tell a block that has
       ``STATUS[7]`` from one that has not.
     - medium
     - ``ID[7:4]`` reads 3, 0x4D544534 at CPC = 4, at every byte offset, and a write to it is
       refused.
     - ``test=fail_seen`` (run within ``test=log``), the first read of every run and
       ``test=apb``. All fail with ``ID`` at version 2.
   * - F2
     - A failure of one channel alone does not set the bit, for example when only some bits
       of ``trig_fail`` reach it.
     - high
     - Any bit of ``trig_fail`` high at a ``clk`` edge sets it.
     - ``test=fail_seen``: each of the 16 channels in turn fails in one cycle of its own
       record, ``STATUS`` reads 0x07 before the flag and 0x87 after it. Fails with the bit
       set by channels 0 to 7 alone.
   * - F3
     - The bit is set from the flags before ``TRIG_EN`` masks them, so a masked channel that
       fails sets it while ``trig_fail`` stays low.
     - high
     - The bit follows the ``trig_fail`` port, so a channel that ``TRIG_EN`` masks never
       sets it.
     - ``test=fail_seen``: a masked channel fails in three cycles and all 16 under
       ``TRIG_EN`` 0000, the log grows and ``STATUS`` stays 0x07, then an enabled channel sets
       it; ``test=apb`` expects bit 7 clear after the record under ``TRIG_EN`` 0000. Fails
       with the bit set from the unmasked flags.
   * - F4
     - The bit is cleared by a write that clears ``run``, by a write of 1 while ``run`` is 1
       or by a refused write, so software that stops acquisition loses it.
     - high
     - Only a write that sets ``CTRL.run`` from 0 to 1 clears it, at its acknowledge edge,
       and a ``clk`` reset.
     - ``test=fail_seen``: 0x80 after every stop, 0x87 after a write of 1 while ``run`` is
       1, 0x8c after a run-setting write refused during a stalled readout, 0x01 after the
       next run-setting write; ``test=apb`` (0x81, 0x8c, 0x80). Fails with the bit cleared
       by every accepted ``CTRL`` write, and with it cleared by a refused one.
   * - F5
     - A flag of the last record reaches the bit after the run-setting write and leaves the
       new run marked failed, or the clear swallows the first flag of the new run.
     - high
     - A flag and the run-setting write cannot meet. Every earlier flag is on ``trig_fail``
       at least 6 cycles before the write's edge. The earliest start of the new run is the
       one presented in the cycle that ends at the write's edge, which the block takes, so
       its first flag is driven from the ninth edge after the write's edge and sets the bit
       at the tenth.
     - ``test=fail_seen``: a record failing in every cycle is cut by a stop and ``run`` set
       again straight after it, about 78 ``clk`` edges after the last flag (the closest that
       two ``CTRL`` writes allow), and ``STATUS`` reads 0x01; a record started in the first
       cycle after a planned write fails in that cycle and ``STATUS`` reads 0x87, and so
       does one started in the cycle that ends at the write's edge, whose flag comes one edge
       earlier. Every run-setting write in every run checks ``trig_fail`` low from the fourth
       edge before its edge through the ninth after it. Fails with the run-setting write not
       clearing the bit, and with the clear held 11 edges longer. The first text of the
       interface said that such a start is ignored, and the test written from it failed on
       the RTL, which takes the start; the interface now gives the block's behaviour, which
       Record framing allows. ``test=fail_seen_start`` runs that case alone.
   * - F6
     - A ``STATUS`` read while the bit rises returns it an edge early or late.
     - medium
     - A read returns the bit as it stood just before its acknowledge edge. A flag high at
       an earlier edge is seen, and one first high at the acknowledge edge or later is seen
       by the next read.
     - ``test=fail_seen``: reads set up on ``pclk`` edges away from ``clk`` edges, with the
       flag first high from three edges before to two after the acknowledge edge, and the
       next read. Every ``STATUS`` read in every run is checked at the edge before its
       acknowledge. Fails with the bit set one edge late.
   * - F7
     - The flop that holds the bit has no reset pin, so a ``clk`` reset in mid-record leaves
       it set.
     - high
     - The synchronized reset clears it through the next-state logic, at the edge from
       which every register holds its reset value. A ``pclk`` reset does not change it.
     - ``test=fail_reset`` (run within ``test=reset_clk``): ``rst_n`` alone in mid-record
       with the bit set, with flags on ``trig_fail`` as it falls in every other trial, and
       the first read set up on the third ``pclk`` edge after the release, or the fourth,
       reads 0; ``presetn`` alone keeps it. Every check of reset values expects bit 7 clear.
       Fails with the reset taken out of the bit's next-state logic.
