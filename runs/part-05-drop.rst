Supply drop over the steady workload
====================================

The configuration's ``[power]`` table gained a workload window (``test=workload``, from
``power_from_ns`` to ``power_to_ns``, the steady back-to-back records). The value had to
name the bench's run in full (``test=workload,seed=1``) before sign-off would read it.
Over that window the partition drew 77.0 mW and failed the drop limit by six times::

  fail drop/VDD: 2.5521 % (at most 0.4), 16.1 mV at clkbuf_leaf_37__03473_ (41.958, 79.65)
  fail drop/VSS: 1.824 % (at most 0.4), 11.5 mV at clkbuf_3_8__f__03473_ (101.574, 55.08)

The earlier runs (part-03, part-04) averaged over the whole bench run, mostly idle, and
read 18.4 mW and 0.381%.

Diagnosis
---------

Two faults added up.

The SRAMs were counted twice. 70.0 of the 77.0 mW were macro power: the fake views'
own internal power as well as the fixed figures of ``[power] macro_mw``. The plan reads a
copy of each SRAM Liberty without its power groups for this reason. With such copies
(``scripts/liberty_without_power.py``, written to ``build/mte_part/libs/`` by
``make route-part`` and named under ``[[macro]] lib``) the partition drew 21.1 mW, of
which 14.0 mW is the SRAMs' fixed share. The drop did not move, because it was local.

The worst points were all clock buffers. An M1 rail has 1.268 ohm a square, 70 ohm/um,
and the grid joined each rail to its M5 straps every 5.4 um. A BUFx12f leaf draws about
27 uA at 1.125 GHz, so 4 um of rail between it and the next stack costs some 10 mV, and
rows that end at an SRAM's keep-out leave stubs beyond the last strap.

Trials
------

Each trial rebuilt the partition from the floorplan in a scratch folder (40 s) and ran
``--only ir`` on it.

===============================================  ==========  ==========  ==================================
grid                                             VDD drop    VSS drop    worst point
===============================================  ==========  ==========  ==================================
M5 straps every 5.4 um (as committed)            2.552%      1.805%      leaf buffer, 4 um from a strap
SRAM M5 straps every 1.35 um instead of 2.7      not run     not run     (the SRAMs were not the cause)
core M5 straps every 1.35 um                     0.700%      0.504%      leaf buffer on a row-end stub
the same, tree of BUFx4 and BUFx6f only          0.691%      passed      leaf buffer on a row-end stub
core M5 straps every 1.35 um, row ends blocked   0.359%      0.306%      leaf buffer between straps
===============================================  ==========  ==========  ==================================

Fix
---

``flow/part/pdn.tcl`` now lays the core M5 straps of each net 1.35 um apart, and puts
placement blockages 1.5 um wide over the row ends beside each SRAM's keep-out, clear of
the end caps. The clock tree keeps its BUFx12f cells. The denser straps put far more
scan flops beside a grid stack, and the routing stage's pass that steps them off (part-03)
moved 700 in its first round and left none within reach. ``clear_flop_cuts`` now also
keeps its held flops off blockages, taps and the SRAM keep-outs, which the first version
did not, and the legalizer then failed (DPL-0033).

=========================  ================  ================
figure                     before            after
=========================  ================  ================
VDD drop, workload         2.552%            0.359%
VSS drop, workload         1.824%            0.306%
power, workload            77.0 mW           21.1 mW
setup WNS, SS, extracted   +25.1 ps          +18.2 ps
hold WNS, FF, extracted    +5.8 ps           +9.4 ps
router violations          0                 0
V1.S.3, whole die          0                 0
=========================  ================  ================

The first whole sign-off on the new grid passed drop (0.359% and 0.306%) but failed
LVS::

  fail wells: 244 n-wells reach no tap (fill every row): 76.653,63.45 um, ...

Fill does not enter a placement blockage, so the stubs stayed empty, and each row between
two SRAM pairs, shorter than the tap distance, kept its taps only at its ends. The routing
stage now removes the blockages before fill.

Sign-off on the final grid
--------------------------

With fill in the stubs, ``signoff run signoff/mte_part.toml -j 8 --record`` ended::

  SIGNOFF OPEN mte_part (not signed off): 26 passed; open: gatesim

The feed points of ``u_part1`` gave a slightly larger drop than those of ``u_part0`` on
this grid (0.336% against 0.333% on VDD), so the configuration now takes ``u_part1``'s.
The figures below are of that last run.

=========================  ================  ================
figure                     part-04 run       final run
=========================  ================  ================
setup slack, SS            +30.9 ps          +25.3 ps
hold slack, FF             +8.9 ps           +4.3 ps
hold slack, TT / SS        +19.1 / +33.1 ps  +14.6 / +31.3 ps
clock latency, SS          170 ps            179 ps
clock skew                 23.0 ps           10.8 ps
port skew                  12.2 ps           6.5 ps
clock slew                 25.6 ps           32.6 ps
drop, VDD / VSS            0.381 / 0.231%    0.336 / 0.331%
power                      18.41 mW          20.90 mW
placed cells               15,554            15,274
cell area                  2,302 um2         2,263 um2
utilization                56.3%             55.9%
=========================  ================  ================

The part-04 figures of power and drop were taken over the whole bench run, those of the
final run over the steady workload. The worst hold path at FF is from ``scan_in[7]`` to
a scan input, whose -5 ps input delay the budget sets; the flow's own extraction read
+9.4 ps there. The margin on VDD is 0.064 points. The drop rests on the typical-only
SRAM views and the fixed SRAM figures, so it is an estimate.
