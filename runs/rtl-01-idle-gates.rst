RTL change of release 1.2: log bank and stage 1 position gates
================================================================

The RTL was frozen with runs part-07-frozen and top-06-frozen, and release 1.1 added only
``TRIG_EN``. Release 1.2 opens the top's RTL once more, for idle power. The scope's fanless
housing sets the ASIC's idle heat, and release 1.1 drew 7.65 mW of die power in idle, 4.85 mW
of it in standard cells and 2.8 mW in the two log banks, which were clocked in every cycle.
Run power-04-idle-breakdown split that power by unit and kind, and the specification (Idle
power) derived the two gates below from its tables. The partition's RTL is not changed.

Change
------

Commits 650acec (specification) and f324d98 (RTL), on the sources of release 1.1 folded into
``rtl/`` and ``tb/`` (commit 9677c0c):

* ``mte_log_ram`` holds a clock gate beside its SRAM, enabled by the bank's access enable
  (``ce_in``), with ``scan_en`` as test enable.
* ``mte_edge_in`` keeps each slot's valid and level bits (128 registers) on ``clk`` for the
  level trackers, and puts each partition's 96 position bits behind a gate enabled by the
  framer's record demand for that partition (the root gates' record term) or ``rst``.
* ``mte_framer`` drives the position enables and checks that stage 1 took new positions at
  the edge before every distribution.

Nothing changes at the ports or in any register. Synthesis of the top gave 11,918 cells and
4,017 registers with 32 clock gates, against 11,915 cells and 26 gates before.

Checks
------

On the changed RTL, with the locked testbench unchanged:

* ``signoff run signoff/mte_top.toml --only lock,design,bench,coverage``: lock, design,
  bench (16 of 16) and coverage passed, with ``bench_record_cycles=256`` and
  ``bench_fail_latency_cycles=10``.
* ``make xcheck``: no control output unknown after reset.
* A planted fault in each gate's enable was seen by the simulator's assertions (the
  position check) and by a log read test (bank gate tied off). A gate held open is not seen
  by the locked testbench, so the gate checks of run tests-01-gates are bound into it.
* The design review of the change (rows G1 to G6 of the design review) compared release 1.1
  and 1.2 RTL side by side over about 11.5 million ``clk`` cycles and six seeds, with every
  output equal on every edge.

The full sign-off of both levels, with coverage, mutants and gate-level runs, is run
release-04. Not run here: the four-state simulator's ``reset_clk`` run fails the same 27
checks on release 1.1 and 1.2 RTL alike, while the sign-off bench passes it, and that
difference was not traced.

The RTL is frozen again with this change.
