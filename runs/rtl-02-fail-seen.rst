RTL change of release 1.4: fail seen and ID version 3
=====================================================

The RTL was frozen again after release 1.2's gates (run rtl-01-idle-gates). Release 1.4
opens it once more for a change request: software on the scope must know whether any channel
has failed since acquisition was armed without reading the event log, and the change must be
made in metal and via masks alone on release 1.3's spare cells (run eco-03-fail-seen). The
partition's RTL is not changed.

Change
------

Commit 0b97fad:

* ``mte_regs`` takes the ``trig_fail`` port as an input and holds ``fail_seen``, which
  ``rst`` (the ``clk`` domain's synchronized reset) and ``run_set`` clear and any
  ``trig_fail`` bit sets. It has no reset branch of its own because the spare flop that
  builds it has no reset pin, so the clear is synchronous.
* ``STATUS[7]`` reads ``fail_seen``, and ``ID[7:4]`` reads 3.
* ``mte_top`` wires ``trig_fail`` to the register file.

The interface (Fail seen) gives the bit's set and clear edges, why a flag cannot meet the
run-setting write, and which cycle a ``STATUS`` read returns. Synthesis of the changed top
gave 11,903 cells and 4,018 registers, against 11,913 cells and 4,017 registers for release
1.3.

Tests
-----

The testbench and its reference model were written from the interface alone, not from the
RTL. Every earlier test stays. The new checks run in every test: each
``STATUS`` read is held to the model at the edge before its acknowledge, each run-setting
write must find ``trig_fail`` low from four edges before its edge to nine after it, and ID
reads version 3. Two new tests run inside ``test=log`` and ``test=reset_clk``, because the
design's bench takes at most twelve runs:

* ``fail_seen``: the ID value, each of the 16 channels alone setting the bit, masked
  channels failing without setting it, the bit kept after ``CTRL.run`` is cleared, after a
  write of 1 while ``run`` is 1 and after a refused write, cleared by the run-setting write,
  a record started in the cycle after the write or in the cycle that ends at its edge, a
  record cut by a stop just before the write, and reads with the flag from three edges before
  to two after the read's acknowledge edge.
* ``fail_reset``: a ``clk`` reset alone in mid-record with the bit set, a read in the first
  access that can be served after it, and a ``pclk`` reset alone that keeps the bit.

Each was seen to fail on a planted fault in a copy of the RTL: ID left at 2, no clear by the
run-setting write, no reset clear, a clear by every ``CTRL`` write, a clear by a refused
write, the bit set one edge late, the bit set by only half the channels, the clear held 11
edges longer, and the bit set from the flags before ``TRIG_EN``. The cases are rows F1 to F7
of the design review.

The first interface text said that a start presented in the cycle that ends at the
run-setting write's edge is ignored. The test written from it failed on the RTL, which takes
that start, as Record framing allows. The interface now gives the block's behaviour, and the
test follows it (the start's first flag is driven from the ninth edge after the write's edge
and sets the bit at the tenth).

Checks
------

On commit 18c81e3: ``signoff run signoff/mte_top.toml --only lock,design,bench`` passed the
bench 16 of 16, with the RTL runs within the design's 40 s budget. Coverage and mutants on the
testbench's last commit: lines 99.6% (954 of 958), branches 95.9% (327 of 341), mutants 30 of
30 and 20 of 20 control; none of the drawn mutants lay in the new logic. The sign-off figures
of the release are in run release-08.
