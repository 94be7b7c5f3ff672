Clock gate checks of release 1.2
================================

Release 1.2 clocks each event log SRAM through a gate of its own, whose enable is the macro's
``ce_in``, and stops the 96 position bits of each partition's stage 1 input registers outside
records (the specification, Distribution gating and Register-group gating). A gate held open
changes no output. The macro ignores an edge with ``ce_in`` low, and stage 1 positions are only
used after a load that the gate passes anyway, so only power would show the fault. The checks
of this run therefore watch the gates themselves, and an extra testbench covers the event log
cases that the new gates touch.

Checks
------

``tests/bench/mte_gate_checks.sv`` binds its watchers into modules that exist in the RTL, in
the flattened top of the mutants check and in the netlists: the SRAM model
``fakeram_256x64``, the kit's clock gate ``ICGx2_ASAP7_75t_L`` and ``mte_top``. A watcher tells
the gates apart by its instance path, which reads the same in the RTL and in the flattened top
(``u_edge_in.gen_position[2].u_gate.u_icg``, ``u_event_log.u_bank1.u_macro``). The watcher on
``mte_top`` reads only the top's ``clk``, ``rst_n`` and ``scan_en`` and publishes the reset state
between clock edges.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Watched pins
     - Rule
   * - log bank clock
     - ``clk`` and ``ce_in`` of both log SRAMs
     - The clock rises only with ``ce_in`` high, from the sixth ``clk`` edge after ``rst_n``
       falls, while ``scan_en`` is low. Reset reaches every flop by the fifth edge, and the
       gate is shut in reset, so no later edge may pass without an access.
   * - gates shut in idle
     - ``GCLK`` of the four position gates and the two log bank gates
     - No rising edge in the ``idle`` run from the seventh ``clk`` edge after ``rst_n`` rises,
       nor in windows that the testbench marks. The position gates follow ``rst``, which is high
       through the fifth edge after the rise (the sixth when the rise is close to an edge), and
       outside reset they open only for a start at the pin or a running record.

Every run ends with one line for each watched pin, printed before ``BENCH PASS``, and fails
unless it found exactly 2 SRAMs, 4 position gates and 2 log bank gates::

  gate check: u_edge_in.gen_position[2].u_gate.u_icg passed 73 edges, none of them in 4659 cycles that must leave it shut
  gate check: u_event_log.u_bank1.u_macro clock rose 299 times, 299 after reset checked with ce_in high

The checks were first placed in the design's own bench. The design check then failed, because
it counts every ``bind`` in that bench as reaching inside the design::

  FAIL  design       13 of 14 items passed, 32 s
          fail bench/inside: 4 places where the bench reaches inside the design: tests/bench/mte_gate_checks.sv:209 bind mte_top, ...

They now run in the extra testbench ``tests/bench/mte_gate_tb.sv`` (top ``mte_gate_tb``),
which ``signoff/mte_top.toml`` lists under ``[[extra_bench]]``. Sign-off runs it under coverage
and mutants, but not under bench, gatesim or a release. The design's own bench is unchanged.

Extra testbench
---------------

The testbench drives the edge stream and APB itself and computes its expectations directly, so
it does not use the model. Local channels 0 and 1 of each partition are checked. Mask word 0
refuses rising edges in column 1 for both, and every other field allows everything. In a
record's first cycle each channel presents four rising edges at fine time 20 (column 1, fails)
or 5 (column 0, passes). Outside records channel 0 presents fine time 5 and channel 1 fine time
20, so stage 1 positions left over from an idle cycle would turn at least one verdict in every
partition. ``trig_fail`` is checked in every cycle against the failures of each record's
cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 28 54 9 9

   * - Run
     - Content
     - Sim. time
     - Wall time
   * - ``test=idle,seed=3``
     - armed, every slot of every channel valid, no start for 4,000 cycles
     - 4 us
     - 0.04 s
   * - ``test=first_cycle,seed=1``
     - five records whose only failures lie in cycle 0, then log reads after idle periods
     - 156 us
     - 1.27 s
   * - ``test=log_resets,seed=2``
     - log reads cut by ``rst_n`` alone, then by ``presetn`` alone
     - 140 us
     - 1.35 s

The design's twelve runs took 21.1 s in the same sign-off run, so all fifteen take about 24 s
of the 40 s allowed.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Case
     - Run
     - What is checked
   * - APB read of the event log in the first cycle after a long idle
     - ``first_cycle``
     - Entries 0, 1 and 4 (both banks) are each read as the first access after 3,000 armed
       idle cycles, during which every watched gate is judged shut. ``LOG_INDEX`` is written
       before the idle period.
   * - failure logged in the first cycle of a record
     - ``first_cycle``
     - Record 1 starts in the first ``clk`` cycle after the write that sets run completes,
       record 2 back to back, record 3 as a restart at cycle 100, record 4 after 994 idle
       cycles with the gates judged shut, and record 5 after run is cleared and set again. Each
       logs one entry with its own failure mask, column 0 and record number, and every entry is
       read back.
   * - event log read during a record
     - ``test=log,seed=8`` of the design's bench, ``tb/mte_tb.sv`` lines 2199 to 2252
     - ``LOG_COUNT`` or ``LOG_LOST``, then ``LOG_DATA_LO`` or ``LOG_DATA_HI`` of an entry
       near the write pointer, repeated through 24 records. ``check_log_read`` (lines 2164 to
       2197) accepts an entry only if it was written by completion, and 0 only if it was not
       written by the setup phase.
   * - ``clk`` reset alone with a log access open
     - ``log_resets``
     - ``rst_n`` falls in each ``clk`` cycle from 3 before the setup phase of a log read to 6
       after its completion (71 resets). A read set up after the fall must end with
       ``apb_slverr`` and 0, one completed before it with the entry, and an open one with the
       entry or with ``apb_slverr`` and 0. After each reset ``LOG_COUNT``, ``LOG_INDEX``, entry
       0 and ``RECORD_NUMBER`` read 0, and two new records refill the log.
   * - ``pclk`` reset alone with a log access open
     - ``log_resets``
     - ``presetn`` falls in each quarter ``pclk`` cycle over 14 cycles of a log read (56
       trials) while records run back to back. A completed read returns the entry, the first
       read after the release returns it too, and ``LOG_INDEX`` is kept. The whole log is read
       back at the end.

Of the 71 reads cut by ``rst_n``, 17 completed before the fall, 41 were open and ended OKAY
with their entry, 5 were open and refused, and 8 were set up after the fall. Of the 56 reads
around ``presetn``, 36 completed and 20 were ended by the reset.

Faults
------

Two copies of ``rtl/`` in ``build/tests-c`` each hold one fault in the RTL's own clock gate
wrappers. In the first, the enable of log bank 1's gate in ``mte_log_ram`` is or-ed with 1
(a parameter set for ``u_bank1`` only). In the second, the enable of partition 2's position
gate in ``mte_edge_in`` is or-ed with 1. A copy of ``designs/mte_top.json`` and of
``signoff/mte_top.toml`` points at each::

  signoff run build/tests-c/fault-bank.toml --only design,bench,coverage -j 4 --out build/tests-c/fault-bank
  signoff run build/tests-c/fault-position.toml --only design,bench,coverage -j 4 --out build/tests-c/fault-position

Bench alone never runs the extra testbench, so coverage was added to the command. Coverage
names the first extra run that fails::

  ERROR coverage     1 of 2 items passed, 229 s
          error run: run test=idle,seed=3 of mte_gate_tb does not pass: %Error: mte_gate_checks.sv:172: Assertion failed in mte_gate_tb.dut.u_event_log.u_bank1.u_macro.u_bank_watch: gate check: u_event_log.u_bank1.u_macro clock rose at 4.891 ns with ce_in 0
  ERROR coverage     1 of 2 items passed, 222 s
          error run: run test=idle,seed=3 of mte_gate_tb does not pass: %Error: mte_gate_checks.sv:201: Assertion failed in mte_gate_tb.dut.u_edge_in.gen_position[2].u_gate.u_icg.u_gate_watch: gate check: u_edge_in.gen_position[2].u_gate.u_icg passed a clk edge at 68.899 ns while the block must be idle

The logs of the other extra runs in ``coverage/line1`` show which of them catch each fault.
4.891 ns is the sixth ``clk`` edge, and 68.899 ns is the seventh after ``rst_n`` rose.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Design
     - design
     - bench (12 runs)
     - ``idle``
     - ``first_cycle``
     - ``log_resets``
   * - unchanged RTL
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - bank 1 gate held open
     - PASS
     - PASS
     - fails at 4.891 ns
     - fails at 4.891 ns
     - fails at 4.891 ns
   * - position gate 2 held open
     - PASS
     - PASS
     - fails at 68.899 ns
     - fails at 144,562.514 ns, in the first idle window
     - PASS (no window is judged)

The design's own bench passes with both faults, which confirms that no functional output shows
them.

Run of the unchanged design
---------------------------

``signoff run signoff/mte_top.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/tests-c/signoff``. The RTL and testbench are those of commit f324d98, with the new files::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  bench        16 of 16 items passed, 318 s
  PASS  coverage     3 of 3 items passed, 327 s
  PASS  mutants      2 of 2 items passed, 721 s
  SIGNOFF PARTIAL mte_top (not signed off): 5 passed; ...

Coverage is 99.58% of lines and 95.86% of branches, and mutants are 96.7% (29 of 30) and
90% (18 of 20) in control, as before. The extra runs add no line or branch, and the default
draw holds no mutant of the new gates' enables. In the mutants check the extra runs passed on
the flattened top with all eight watched pins found.

Not covered
-----------

The checks do not run at a release or on the synthesized and routed netlists, because
gatesim runs only the design's bench. The netlists of the current build use the same instance
names, but no run has simulated the checks on them. The design's twelve runs are not watched,
so the log bank check sees only the three extra runs. Scan shift through the log banks'
wrapper is left to the layout's scan check.
