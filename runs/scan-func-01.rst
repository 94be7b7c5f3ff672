Scan inputs driven at random in func
====================================

Both levels take their scan ports out of setup timing in ``func`` (run flat-03-scan-ports),
with the sign-off equivalence proofs, made with ``scan_en`` held low, behind the exception.
The bench now backs the exception as well. In every run but the three power workloads, each
of the 42 scan inputs takes a new value at each falling ``clk`` edge from a random stream of
its own, so the other streams and every bench figure stay as they were. A scan input that
reached a register in ``func`` would change what the model checks. The power workloads hold
the scan inputs at 0, as a chip does, so the power figures are unchanged.

Runs on the build of signoff-05-clean (layouts of commit 25ffce7), with the new bench:

``signoff run signoff/mte_top.toml --only bench,gatesim -j 6 --out build/t/top_bench`` and
the same for ``mte_part`` with ``-j 4``::

  PASS  bench        16 of 16 items passed, 97 s        (mte_top)
  PASS  gatesim      24 of 24 items passed, 192 s       (mte_top)
  PASS  bench        5 of 5 items passed, 54 s          (mte_part)
  PASS  gatesim      4 of 4 items passed, 202 s         (mte_part)

The logs of the gate-level runs on the synthesized and routed netlists print ``mte_tb: scan
inputs driven at random in func`` for every test but the power workloads. The bench figures
(``bench_power_from_ns`` 148,399, ``bench_fail_latency_cycles`` 10 and the rest) equal those
of the recorded run.

``make scan-func-fault`` builds the bench with both routed netlists, runs test ``restart``
(seed 5) with the noise alone, and then again with ``scan_en`` pulsed high for one cycle at
edge 3,000. It took 5 min 13 s::

  scan-func-fault: the routed netlists pass test restart with random scan inputs in func
  ERROR at 2670.890 ns, clk edge 3001: trig_fail for the cycle presented at edge 2992 (record 0, cycle 0, column 0): seen ffff, expected 0000
  ERROR at 2670.890 ns, clk edge 3001: rdo_valid high outside a readout
  ERROR at 149259.230 ns, clk edge 167707: trig_fail for the cycle presented at edge 167698 (record 2, cycle 280, column 420): seen 5eff, expected 5ef8
  scan-func-fault: the planted scan_en pulse was caught

On the RTL the noise shows nothing by construction, since the RTL reads no scan input. The
check covers what the bench's tests exercise, and the proof covers every state.
