Mutation survivors at RTL freeze
================================

The default mutant draw left four control survivors in the partition and three survivors
in the top after the frozen sign-off. Each was taken either to a directed test in the
testbench or, where the design leaves it no way to reach an output, to a written reason and
a testbench check at the point where it would act. The RTL is unchanged. One survivor is now
caught. The other six change nothing at the top's pins or the partitions' ports in any bench
run, and the reasons below show why no stimulus through ``mte_top`` can make them do so.

The runs were ``signoff run signoff/mte_part.toml --only mutants -j 3 --out
build/mut/part`` and the same for ``mte_top`` with ``--out build/mut/top``, both on the
default draw. The partition bench gained one run, ``+test=clear_cut +seed=13``, which takes
0.1 s of the 40 s allowance. The top bench already has the twelve runs that the sign-off
command allows, so it gained none, and its new checks run inside the existing twelve.

Caught
------

Survivor 100 (partition, ``mte_part_ctl.sv:62``) drops ``clear_issue`` from
``clear_last``, so the clear logic sees its last address whether or not a sweep is issuing
it. The sweep address has no reset, and it stops on address 127 only when a clk reset cuts
a count clear right after its second-to-last zero write. The partition then sets its drain
counter again at every gated edge and holds ``cfg_busy`` high whenever its root gate opens.
The new ``clear_cut`` test cuts a count clear with ``rst_n`` in each of seven cycles around
the last zero write, timed from the first access-phase edge of the command, then opens
partition 0 with a mask read and lets its gate close. With the mutant, the top's check that
a stopped partition is idle fails at the fourth cut::

  100,control,caught,"test=clear_cut,seed=13",rtl/mte_part_ctl.sv:62: u_ctl.clear_issue stuck at 1 ...
  [2581000] %Error: mte_top.sv:499: Assertion failed in mte_tb.dut.gen_gate_check[0].stopped_idle

The test also reads the mask word back after each cut, runs a full clear and reads out the
raster, which must be zero everywhere.

Unobservable through the top
----------------------------

Survivors 95 and 104 (partition, ``mte_fail_acc.sv:242`` and ``:245``) disable the
forwarding of the word being written to the lookup of the next cycle, 95 in bank 5 and
104 in bank 4. The path acts only when one accumulator word is written in one cycle and read
for a commit or a readout in the next. A column is committed in two consecutive cycles only
across a restart after a record's cycle 0, and cycle 0 commits no column beyond 3, because
no legal timebase exceeds 4 columns per cycle. Readouts request each column once and in
order, the count clear sweeps upward, and ``COMMAND`` is refused while a record runs or
drains, so neither meets a commit or the other. Banks 4 to 7 therefore never forward an
update. In banks 0 to 3 the path works 2,999 times in each partition during ``workload``
and again in ``restart``. The same fault planted on bank 0 in a copy of the RTL fails both
runs with wrong readout words. The testbench now checks, for every record cycle, that no
column at or beyond ``COLUMNS_PER_CYCLE`` is committed in two consecutive cycles.

Survivor 99 (partition, ``mte_mask_fetch.sv:75``) enables the even mask bank during an
access to an odd mask word. That bank is only read, never written, and the extra read
changes its read register alone. A mask read of an even word reads its own bank, and a
record cycle reads the even bank whenever a valid column of the cycle uses it (the only
even lanes that a cycle uses without reading it hold columns at 1,024 and beyond, which
are never valid). A mask access never meets a fetch, because ``MASK_CMD`` is refused while
``CTRL.run`` is set or the block is busy. The testbench now fails any ``MASK_CMD`` that is
accepted while run is set or within 16 cycles of a record cycle.

Survivors 28 and 103 (top, ``mte_framer.sv:68``) hold ``partition_enabled[2]`` at 1, so
partition 2's root gate and distribution gate open for every record even when
``CHAN_EN[11:8]`` is 0. The partition then checks the record with all of its channels
disabled, which gives no flag, commit or log entry, and it is drained and idle before its
gate closes. Every register that it loads without a reset is loaded again before its next
use, and ``CHAN_EN`` cannot change while a record runs or drains. Only clock power differs.
The testbench now fails any ``trig_fail`` bit of a partition with no enabled channel.

Survivor 93 (top, ``mte_part_ctl.sv:49``) removes ``rst`` from partition 1's root gate
enable. A clk reset reaches the partition one edge after the distribution register rises,
and the framer clears ``ctl_gate_en`` at that same edge, so the gate still passes it
whenever it was open, and one edge clears every pipeline. A gate that was already closed
belongs to an idle partition, because the top closes a gate only after the drain. The term
matters only at power-up from an arbitrary state. The mutation runs start from all ones,
where ``ctl_gate_en`` starts high and the first reset edge passes. From a random start
(``+verilator+rand+reset+2``, Verilator seed 6, ``idle``) the fault leaves stale flags in
partition 1, and the new check that ``trig_fail`` and ``rdo_valid`` are low in the 40 cycles
after every clk reset fails::

  ERROR at 68.454 ns, clk edge 77: trig_fail 0050, rdo_valid 0 within 40 cycles of a clk reset

Evidence
--------

Each of the six was also simulated in every bench run, the twelve top runs and
``clear_cut``, against the unmutated design, with a signature of the top's outputs taken in
every cycle. For the partition survivors the signature also took every output port of the
four partitions. The signatures matched in all 78 pairs. Survivor 100 differed, and only in
``clear_cut``. These runs used the sign-off command's own mutated netlists in copies of its
bench under ``build/mut/scratch``, built before the last edit of the testbench, which only
made two of its new checks return early in cycles with nothing to check.

Each new check was seen to fail once on a planted fault. The consecutive-commit check
failed in ``restart`` with its column limit lowered to 0. The mask access check failed in
``apb`` on an RTL copy that accepts ``MASK_CMD`` while running. The disabled-partition check
failed in ``partial`` on an RTL copy that opens partition 2's gates and ties its enables
high (``trig_fail 0fd0 from partition 2``). The post-reset check failed as shown above.

Figures
-------

The figures of this run come from the runs in ``build/mut/part``, ``build/mut/top``,
``build/mut/part_cov`` and ``build/mut/top_cov``. The top's figures did not move, because
its three survivors are among the six above and its bench gained no run.

==============================  ==============  ==============  ==============
figure                          limit           before          this run
==============================  ==============  ==============  ==============
partition mutants, all          >= 85%          100% (30/30)    100% (30/30)
partition mutants, control      >= 70%          80% (16/20)     85% (17/20)
top mutants, all                >= 85%          96.7% (29/30)   96.7% (29/30)
top mutants, control            >= 70%          90% (18/20)     90% (18/20)
partition coverage, lines       >= 90%          99.5%           100%
partition coverage, branches    >= 90%          96.7%           98.9%
top coverage, lines             >= 90%          99.6%           99.6%
top coverage, branches          >= 90%          95.8%           95.8%
==============================  ==============  ==============  ==============

The "before" figures are those of the frozen sign-off. Top mutants 8, 12, 14 and 17 are
listed as hung in this run where the frozen run had 8, 12 and 14 as caught. Each one runs
``idle`` into the testbench's 1 ms watchdog, which took 8.8 s of CPU time in the frozen run
and 13.5 s on the loaded machine here, against the command's limit of 10 s, with the old
bench build as well as the new one. A hang counts as caught. The partition's coverage rose
because ``clear_cut`` reads a mask word, which ``workload`` never does. The odd-bank arm of
the mask read return (``mte_mask_fetch.sv:166``) is still not reached in the partition
bench.

Not checked
-----------

Gate-level simulation was not run with the new test. The ``avoid_edges`` task of the
testbench reads ``$realtime * 1000.0`` in whole nanoseconds under Verilator, so it can hold
a reset edge back by up to a nanosecond instead of 6 ps, and once let a fall slip past a
rising ``clk`` edge. ``clear_cut`` drops ``rst_n`` on a falling ``clk`` edge of its own for
that reason. The existing reset tests still use the task and were left as they are.
