==========================
Sanfordite-MTE release 1.0
==========================

Release 1.0 is commit 588c7d7 (588c7d7a942daa5268cb367b944980dc5f9506bd). It holds the frozen RTL of ``mte_top`` and
its hardened partition ``mte_part``, the constraints and layout scripts that build both levels to GDS in
the ASAP7 kit, the testbench and reference model, and the documents. Nothing that is built is
committed: you build every result from the checkout.

What you build
==============

``make signoff`` rebuilds both levels from the RTL to GDS, runs the sign-off command on the
partition and then on the top, and then every check of the project's own, the workload power
and the hand-off (``make handoff``), which writes the views that chip integration takes over
into ``build/handoff``, one set for each level: GDS (the top's with the partitions merged in),
LEF abstract, timing models at SS, TT and FF, netlist, SPEF, the SDC of ``func`` and
``shift``, and the routed database. The integration notes (Sanfordite-MTE integration notes)
describe each view and what the block needs from the chip. The power page (Power and
drop by workload) gives the power and drop of the three workloads with their maps.
``make release``, after ``make signoff``, runs the release bars and the further DRC draws.

Sign-off
========

From a clean checkout of commit 588c7d7, ``make signoff`` took 46 min 17 s (run release-01).
Both levels ended with SIGNOFF PASS, every check of the project's own passed, and
``signoff/pending`` is empty. ``make release`` then ran ``signoff run --release``, which
passed at both levels. On the same build, flat timing, the summed drop, the workload power,
the ratio check, the hand-off read-back and the scan inputs' random drive in ``func`` each
failed on their planted faults; CI plants the faults of the floorplan, Vt, scan shift and
reset checks. The layouts are byte for byte those of commit 25ffce7 (run signoff-05-clean),
and the commits after 588c7d7 change documents and records alone.

==========================================  =====================  =====================
figure                                      ``mte_part``           ``mte_top``
==========================================  =====================  =====================
verdict, ``--release``                      SIGNOFF PASS, 29       SIGNOFF PASS, 30
setup slack at SS                           +27.4 ps               +59.4 ps
hold slack at FF                            +10.0 ps               +11.8 ps
flat timing, setup SS and hold FF                                  +29.7 ps, +10.0 ps
port registers' clock skew (44.4 ps)        13.9 ps                19.1 ps
clock slew at TT (60 ps)                    24.5 ps                50.1 ps
static drop at full load                    0.318% (0.4%)          1.399% (2.0%)
drop of both levels at 1.25 x full load                            1.779% VDD, 1.975% VSS
power at SS, full load (estimate)           21.14 mW               93.11 mW
idle and partial load, cells                                       13.6%, 36.6%
mutants caught, all and control             100%, 85%              96.7%, 90%
coverage, lines and branches                100%, 98.9%            99.6%, 95.8%
cells                                       11,689                 11,795 own, 58,551
die area (goal)                             10,337 um2 (10,340)    65,206 um2 (65,210)
==========================================  =====================  =====================

The DRC check runs the kit's flow deck on a sample of windows of about 10 um. Besides the
default draw, ``make release`` ran it with four further seeds at each level, each with its
own output folder:

==========  ===============================  ===============================
draw        ``mte_part``, 36 of 117 windows  ``mte_top``, 135 of 672 windows
==========  ===============================  ===============================
default     PASS, 0 markers                  PASS, 0 markers
seed 11     PASS, 0 markers                  PASS, 0 markers
seed 12     PASS, 0 markers                  PASS, 0 markers
seed 13     PASS, 0 markers                  PASS, 0 markers
seed 14     PASS, 0 markers                  PASS, 0 markers
in all      69 of 117 windows                318 of 672 windows
==========  ===============================  ===============================

The markers counted are those outside the rules that stock blocks break too, which the check
does not judge. The five draws covered 59% of the partition's windows and 47% of the top's;
the rest of each layout was not checked by the deck (run release-01).

Estimates and open items
========================

* The SRAMs are the kit's example macros, with typical-only timing views and no layout.
  Their timing is derated by 10% instead of 5%, their power is the specification's fixed
  figure per active bank, and the GDS holds them as empty cells. Every power and drop
  figure, and every path through an SRAM, is an estimate until the chip's memories replace
  them.
* The top's clock slew at TT is 50.1 ps against 60 ps, up from 43.2 ps at the freeze.
* Six of the seven mutants that survived at the freeze still survive. Each changes nothing
  that the top can show, and the testbench checks the condition that keeps it hidden (run
  mutants-01-survivors).
* The hand-off SPEF comes from the router's extraction, which gave the partition about 9%
  more capacitance than the sign-off command's own, and the top's timing models leave out
  its exceptions with ``-through`` or ``-to``.
* Partial load was measured with one partition active (``u_part3``), from one seed.
