Timing cases V1 to V5 and their planted faults
==============================================

The timing testbench ``tests/bench/mte_timing_tb.sv`` holds the five cases that the move of
``clk`` to 0.800 ns must keep (rows V1 to V5 of the Sanfordite-MTE design review). Sign-off
runs them as an extra testbench of the top, under coverage and mutants. The design review said
that each case fails with a named fault, but no run had yet shown it. In this run every case passed on the RTL at
0.800 ns, and every named fault, planted in a copy of the RTL, failed its case. The mutants
check left one survivor, which a new check in the testbench now kills. The RTL is unchanged.

The run started from commit 873a558. The testbench gained its reset check in 72ff568, and
the make targets came in 9af077a.

Cases on the RTL
----------------

The five runs were first made by hand on 873a558 with the simulator in four states, with the
seeds of ``signoff/mte_top.toml`` and 4 threads. ``make timing-cases`` now makes the same runs,
and was run again on 2c88c30, with the reset check in every run::

  timing-cases: forward seed 1 passed in 2.11 s
  timing-cases: saturate seed 2 passed in 6.20 s
  timing-cases: gate_open seed 3 passed in 2.94 s
  timing-cases: readout_toggle seed 4 passed in 13.91 s
  timing-cases: trigger seed 5 passed in 2.91 s
  timing-cases: 5 passed, 0 failed

Wall times vary with the load of the machine, which another job held near 4 during the second
run. The Verilator times are those of the coverage build of run so-tests-2.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 16 16 20

   * - Run
     - Result
     - Sim. time
     - Four states, 873a558
     - Four states, 2c88c30
     - Verilator, so-tests-2
   * - ``test=forward,seed=1``
     - PASS
     - 11.9 us
     - 1.77 s
     - 2.11 s
     - 0.28 s
   * - ``test=saturate,seed=2``
     - PASS
     - 58.9 us
     - 4.83 s
     - 6.20 s
     - 2.25 s
   * - ``test=gate_open,seed=3``
     - PASS
     - 22.6 us
     - 2.25 s
     - 2.94 s
     - 0.33 s
   * - ``test=readout_toggle,seed=4``
     - PASS
     - 165.7 us
     - 10.24 s
     - 13.91 s
     - 1.46 s
   * - ``test=trigger,seed=5``
     - PASS
     - 16.8 us
     - 2.09 s
     - 2.91 s
     - 0.28 s

Lines from the passing runs show that each case reaches what it is meant to reach::

  forward: partition 0 forwarded reads at distance 1/2, banks 0 to 7: 1182/862 1169/850 1184/872 1135/893 0/524 0/565 0/540 0/567
  saturate: 54 counts expected at 65535 (up to 9 commits past it), 10 at 65534 and 65533
  gate_open: 47 root gates opened in a record's first cycle and 17 kept shut, 96 timebase-dependent channels
  readout_toggle: raster read out with clear with rdo_ready toggling: 4096 words, 4095 stalled cycles, 8236 changes of rdo_ready
  trigger: first failure sampled at clk edge 6384 was seen on trig_fail at edge 6394, 10 edges later

Banks 4 to 7 forward no read at distance 1, because records of one cycle commit columns 0
to 3 alone (run mutants-01-survivors gives the reason).

Planted faults
--------------

Each fault is a sed script or patch in ``tests/cases/``. ``make timing-cases-fault`` copies
``rtl/`` into ``build/sim/timing/fault``, plants one fault in each copy and runs the matching
case. It fails if a fault does not apply, if its case passes, or if the case fails without
the expected message. Every fault was caught on 2c88c30:

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Row
     - Fault
     - Run
     - First message
   * - V1
     - bypass of the word being written removed (``timing_forward_no_bypass.sed``)
     - ``forward``
     - readout word 0 (partition 0, column 0): seen 03a9037803b5036e, expected
       04b0049604e6048e
   * - V2
     - counts wrap at 65,535 (``timing_saturate_wrapping_count.sed``)
     - ``saturate``
     - readout word 0 (partition 0, column 0): seen 0005fffe00030008, expected
       fffffffeffffffff
   * - V2
     - bypass of the word being written removed (``timing_forward_no_bypass.sed``)
     - ``saturate``
     - readout word 0 (partition 0, column 0): seen 80037fff80028004, expected
       fffffffeffffffff
   * - V3
     - pin term taken out of the root gate demand (``timing_gate_open_no_pin_term.sed``)
     - ``gate_open``
     - partition 1 root gate enable 0 0 1 before edges 1, 2 and 3 of the record, expected 0 1 1
   * - V4
     - skid register left out of the output load (``timing_readout_toggle_no_skid_load.sed``)
     - ``readout_toggle``
     - readout word 1 (partition 0, column 1): seen 0000000000000000, expected
       0000000000000001
   * - V5
     - flags one cycle late at ``trig_fail`` (``timing_trigger_late_flag.patch``)
     - ``trigger``
     - trig_fail 0000 driven from clk edge 6393 for the cycle sampled at edge 6384, expected
       5104
   * - V5
     - ``TRIG_EN`` one cycle late at the mask (``timing_trigger_late_mask.patch``)
     - ``trigger``
     - trig_fail ffff driven from clk edge 6458 for the cycle sampled at edge 6449, expected
       0000
   * - reset
     - reset no longer holds the root gates open (``timing_reset_gate_shut.sed``)
     - ``forward``
     - partition 0 root gate held back 65 of clk edges 6 to 70 in reset

The V4 fault repeats words, and the late mask fails once for each of the 48 ``TRIG_EN``
writes (48 errors), so the ``trigger`` case sees every switch. The whole target took about
45 s. The target was also seen to fail on a harmless change (a comment edited) and on a
script that changes nothing.

Sign-off
--------

::

  signoff run signoff/mte_top.toml --only bench,coverage,mutants -j 4 --out build/so-tests-1
  signoff run signoff/mte_top.toml --only bench,coverage,mutants -j 4 --out build/so-tests-2

The first run was on 873a558 and the second on 72ff568. Both ended ``SIGNOFF PARTIAL`` with
bench, coverage and mutants passed. No layout is needed for these checks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - so-tests-1 (873a558)
     - so-tests-2 (72ff568)
   * - bench, design's 12 runs
     - PASS, 32.35 s of simulation
     - PASS, 30.21 s of simulation
   * - coverage, lines / branches
     - 99.58 / 95.86%
     - 99.58 / 95.86%
   * - mutants, all
     - 30 of 30 (96.7% by the design's bench)
     - 30 of 30 (96.7% by the design's bench)
   * - mutants, control
     - 19 of 20 (85.0% by the design's bench)
     - 20 of 20 (85.0% by the design's bench)
   * - check time, bench / coverage / mutants
     - 326 / 302 / 709 s
     - 345 / 350 / 747 s

The timing cases add no line or branch to the design's own runs. Of the mutants, ``gate_open``
caught 28 and 104 (a partition held enabled in ``mte_framer``) in both runs.

Survivor 94 of so-tests-1 removes ``rst`` from partition 1's root gate enable in
``mte_part_ctl``::

  survivor 94 (control): rtl/mte_part_ctl.sv:49: u_part0.u_checker.rst stuck at 0 in 'ctl_gate_en | rst', in the logic of u_part1.u_ctl.gate_enable

The mutation runs start from all ones, so ``ctl_gate_en`` is high at the first reset edge and
the partition is reset anyway. The Sanfordite-MTE interface (Partition ports, ``rst``) says
that the partition's reset holds its root gate open, and the testbench already watches every
root gate, so it now checks that each gate passes
every ``clk`` edge from the sixth to the seventieth while ``rst_n`` is low. The partitions'
reset reaches the gate enables after the third edge. In so-tests-2 the mutant was caught::

  94,control,caught,"mte_timing_tb.test=gate_open,seed=3","rtl/mte_part_ctl.sv:49: ..."
  %Error: mte_timing_tb.sv:128: Assertion failed in mte_timing_tb.fail: gate_open: partition 1 root gate held back 65 of clk edges 6 to 70 in reset

Not checked
-----------

The planted faults were run in four states only, not in Verilator, which sign-off uses. Each
case ran with its one seed. The V4 fault takes the skid register out of the load enable alone.
A fault that takes it out of the load's data was not planted. The V1 fault removes the bypass
in every bank at once, and the mutants check covers single banks only where its draw falls.
The timing testbench does not run in sign-off's bench or gatesim checks or at a release, so
it was not run on the synthesized or routed netlists.
