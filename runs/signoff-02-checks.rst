The project's own checks at RTL freeze
======================================

The checks that ``make signoff`` runs after the sign-off command ran on the layouts of
part-07 and top-06 (commit 297205c for the scripts), with the parasitics that those runs
extracted. All but one passed. The miss is a budget of the scan outputs, listed in
``signoff/pending``.

================================  ==================================  ====================  ======
check                             figure                              limit                 result
================================  ==================================  ====================  ======
flat setup, SS func               +28.3 ps                            >= 0                  pass
flat hold, FF func                +9.9 ps                             >= 0                  pass
flat clk arrival spread, SS       86.0 ps over 15,239 pins            <= 100 ps             pass
partition clk spread, SS          24.8 ps in each copy                <= 80 ps              pass
partition port budgets            every group but one within          partition's SDC       miss
                                  budget; ``u_part1`` scan outputs
                                  655.5 ps against 590 ps
idle standard-cell power          4.51 mW, 12.8% of 35.23 mW          <= 15%                pass
partial-load power (partition 3)  12.68 mW, 36.0%                     <= 40%                pass
drop at 1.25 x full load, VDD     16.61 mV, 2.636%                    <= 3%                 pass
drop at 1.25 x full load, VSS     17.48 mV, 2.774%                    <= 3%                 pass
scan shift, routed netlists       8 chains of 354; 8 of 435, 428,     <= 500 flops          pass
                                  85 (pclk)
SLVT share, flop thresholds       7.2% and 4.8%, flops LVT or RVT     <= 25%                pass
floorplan and scan targets        52.9% at floorplan, pins, banks     plan                  pass
four-state reset check            no control output unknown           none                  pass
================================  ==================================  ====================  ======

Flat timing
-----------

The router's timer read both routed netlists, each partition copy under its own
parasitics, in ``func`` and ``shift`` at SS and FF. Worst figures per port group, in ps,
against the partition's budgets (late at SS, early at FF)::

  edge_* inputs        502.3 (u_part1) against 620     early  7.6 against -5
  rst                  189.0 (u_part0) against 240     early 47.8 against -5
  ctl_gate_en          147.7 (u_part3) against 340     early 43.1 against -20
  other band inputs    506.6 (u_part3) against 560     early 58.2 against -5
  scan_in              554.7 (u_part1) against 620     early 26.3 against -5
  band outputs         331.5 (u_part0) against 420     early -19.6 against -40
  scan_out             655.5 (u_part1) against 590     early 137.7 against -40

The scan outputs join the top's scan output ports on the south side, about 250 um from
partition 1, and only the ``func`` mode, where ``scan_en`` is held low and no chain
shifts, times them at the 889 ps period. In ``shift`` they meet their 10 ns period with
more than 9 ns to spare. Meeting the budget needs either the chain ends placed beside the
partition's scan pins, which would let the budget rise, or the top's scan ports nearer the
partitions. Neither was done.

Power
-----

The bench's ``workload``, ``idle`` and ``partial`` tests ran on the routed netlists with
seed 1, and the timer read each window's dump at SS. Every standard-cell pin had activity
from the dump (319,764) or its free-running clock (1,471).

==================  ========  ========  ========  =====================================
level               full      idle      partial   register clock pins toggling in idle
==================  ========  ========  ========  =====================================
top                 6.76 mW   3.91 mW   5.01 mW   1,189 of 4,000
each partition      7.03 to   0.15 mW   0.16 mW,  0 of 2,832
                    7.24 mW             7.20 mW
                                        (p3)
all standard cells  35.23 mW  4.51 mW   12.68 mW
==================  ========  ========  ========  =====================================

In idle none of the 544 distribution registers saw a clock edge (DR10); in partial load the
136 of partition 3 did.

Drop of both levels
-------------------

``scripts/ir_total.py`` read the voltage of every supply pin that the sign-off runs
computed, at SS and at the power of the full-load workload, and added the worst drop of
each level per rail. The worst top pins are the partitions' own supply nodes, where the
analysis lumps each partition's current, so the sum bounds the drop at every partition
cell. The maps are in ``doc/images/ir_*.png``.

=====  =========================  ============================  ======  ==========
rail   partition                  top                           sum     x 1.25
=====  =========================  ============================  ======  ==========
VDD    2.100 mV, 0.333%           11.184 mV, 1.775% (u_part1)   2.109%  2.636%
VSS    1.430 mV, 0.227%           12.552 mV, 1.992% (u_part0)   2.219%  2.774%
=====  =========================  ============================  ======  ==========

Planted faults
--------------

Each check failed on its planted fault, on these layouts::

  flat_timing: FAIL SS func setup slack -360.6 ps, 11978 endpoints                  (clk at 500 ps)
  flat_timing: FAIL SS func u_part2 clk arrival spread 168.4 ps over 80 ps          (one register 150 ps late)
  flat_timing: FAIL SS func u_part0 edge_inputs max 279.1 ps against a budget of 100 ps
  power_ratio: FAIL idle 100.0% over 15%                                            (full load given as idle)
  ir_total: FAIL VSS 33.038 mV over 18.900 mV                                       (one top VSS pin at 25 mV)

The scan shift, Vt, floorplan and four-state faults run in CI on every commit.
