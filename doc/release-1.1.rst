==========================
Sanfordite-MTE release 1.1
==========================

Release 1.1 is commit 62882bb. It adds ``TRIG_EN``, one trigger enable per channel at offset
0x01C (reset 0xFFFF), which masks ``trig_fail`` alone, so that software can count a channel's
failures without letting it stop acquisition. ``ID[7:4]`` reads 2. The interface gives the
register, the exact clock edge at which a write masks ``trig_fail`` and what each reset does
to it (Sanfordite-MTE interface, Trigger flags and Registers), and the specification gives the
change and its cells (Release 1.1 change).

What changed
============

The change is a functional ECO of 88 cells on the routed top of release 1.0, commit 588c7d7,
so that the closed timing, clock tree, grid and partitions of that release stand. The RTL of
release 1.0 stays in ``rtl/``, and the change to the RTL and testbench is
``eco/trig_en.patch``, which make applies to a copy in ``build/eco/src``. The partition is
not touched: the top keeps the release 1.0 partition's GDS, views and sign-off run.

.. figure:: images/mte_top_eco_cells.png
   :width: 70%

   The 88 added cells in red over the top's own wires: the select and enable registers with
   their logic beside the register file in the band, the mask gates at the ``trig_fail``
   registers up the middle channel, and bit 12's mask gate in the band to the east
   (``make eco-pictures``, run release-02).

``make signoff`` now does all of it from a clean checkout:

#. ``make base`` takes release 1.0's sources from the history (``git archive``), builds both
   levels with that commit's own make, and compares both GDS files with the hashes of run
   release-01 (``eco/base.sha256``). It fails plainly if they differ or if the commit is not
   in the clone's history.
#. ``make eco`` applies the patch to a copy, synthesizes the changed top as the equivalence
   reference, and runs ``flow/top/eco.tcl`` with the change list ``eco/trig_en.tcl`` on the
   base's routed top: new cells at free sites beside the base cells they serve, every base
   cell locked and checked, incremental global and detailed routing of the touched nets, and
   fill restored.
#. The sign-off command judges the partition in the base's tree with release 1.0's
   configuration, and the ECO'd top with ``signoff/mte_top_eco.toml``: the same limits, a
   ``[frozen]`` table against the base's routed top (ports, placement, pins, pin order,
   outline and clock tree, with the 17 new registers as the tree's named exception), a goal
   of no moved cell, and the equivalence proof against the synthesis of the changed RTL.
#. The project's own checks, the workload power, the summed drop and the hand-off follow on
   the ECO'd top.

Besides the change, release 1.1 closes the findings of the release 1.0 review:

* Releases are named by their commit, because the repository holds no tags.
* The README holds the design, one picture, the targets and the status. The partition's
  picture is in the integration notes, and the drop maps are in the power page.
* The hand-off SPEF of each corner is written with sign-off's extraction (OpenRCX, the
  platform's pattern rules, the kit's via resistances), and its totals equal sign-off's:
  16.931 pF in the partition and 54.123 pF at the top, where the router's extraction had
  given 9.5% and 8.1% more. ``make handoff`` compares them. The top's timing models are now
  timed on that SPEF, which raised their input hold requirements by up to 11.5 ps at FF.
* ``make check-feed-points`` holds the partition's 720 listed feed points to the routed
  top's M7 straps and fails on a strap moved by 0.5 um.
* Partial load is measured on each partition alone with seeds 3 and 13: 35.4% to 36.8% of
  full load, the worst ``u_part1`` with seed 13, against 40%.
* Further DRC draws on the release layouts, three at a time (``make drc-cover``): every
  draw passed with 0 markers outside the stock classes, and the deck has now checked 79 of
  the partition's 117 windows and 422 of the top's 672 (run release-02).
* The integration notes list every ``-through`` and ``-to`` exception that the top's and
  partition's timing models leave out, with its effect at the boundary. None is optimistic.

Commands
========

===================================  =========================================================
command                              what it does
===================================  =========================================================
``make signoff``                     release 1.0 rebuilt and checked, the ECO, sign-off of both
                                     levels, every own check, power, drop and hand-off
``make base``, ``make eco``          the base from its commit with its GDS hashes; the ECO
``make release-bars``                ``signoff run --release`` at both levels, after
                                     ``make signoff``
``make release-faults``              every own check on its planted fault, after
                                     ``make signoff``
``make drc-cover DRC_LEVEL=...``     further DRC draws until every window is reached or the
                                     time is up, and the windows they covered
``make handoff``                     the hand-off views in ``build/handoff``, read back
``make eco-pictures``                the ECO'd top and its added cells
``bash .ci/run``                     CI: bench, coverage and mutants at both levels and on the
                                     ECO's sources, the partition through placement with its
                                     equivalence proof, both levels placed, early sign-off,
                                     and the floorplan, Vt, scan and reset checks with their
                                     faults
===================================  =========================================================

Sign-off
========

From a clean checkout of commit 62882bb, ``make signoff`` took 48 min 57 s (run release-02).
Both levels ended with SIGNOFF PASS, every check of the project's own passed, and
``signoff/pending`` is empty. ``signoff run --release`` then passed at both levels, and every
own check failed on its planted fault on the same build (``make release-faults``). A fresh
checkout of commit 50e3930, whose later commits change only the DRC-coverage and release
targets, a DRC script, records and documents, gave the same figures, verdicts and caught
faults with sign-off command 1.6d (run release-03).

================================================  ===================  ===================
figure                                            release 1.0          release 1.1
================================================  ===================  ===================
top verdict, passed checks                        SIGNOFF PASS, 30     SIGNOFF PASS, 31
top setup slack at SS                             +59.4 ps             +48.2 ps
top hold slack at FF                              +11.8 ps             +11.9 ps
partition setup and hold                          +27.4 ps, +10.0 ps   +27.4 ps, +10.0 ps
flat timing, setup SS and hold FF                 +29.7 ps, +10.0 ps   +29.7 ps, +10.0 ps
flat clock arrival spread at SS                   70.4 ps              70.4 ps
port registers' clock skew, top                   19.1 ps              19.1 ps
clock slew at TT, top (60 ps)                     50.1 ps              50.1 ps
top static drop at full load (2.0%)               1.399%               1.399%
drop of both levels at 1.25 x full load           1.779%, 1.975%       1.779%, 1.975%
top power at SS, full load (estimate)             93.11 mW             93.11 mW
idle and worst partial load, cells                13.6%, 36.6%         13.6%, 36.8%
top synthesized cells, registers                  11,807, 4,000        11,900, 4,017
cells added, moved, nets rerouted                                      88, 0, 517
top coverage, lines and branches                  99.6%, 95.8%         99.6%, 95.9%
top mutants caught, all and control               96.7%, 90%           96.7%, 90%
die area (goal 65,210 um2)                        65,206 um2           65,206 um2
================================================  ===================  ===================

Setup lost 11.2 ps on the path from ``rst`` to ``trig_fail[5]``, which passes the new AND at
the register's data pin. The partial-load figure of release 1.0 was ``u_part3`` with one seed;
release 1.1 judges the worst of eight runs. The 517 rerouted nets are the 88 new nets, 73
base nets that the change list reconnects, and neighbours that the router moved aside at
the new pins (run eco-01-trig-en).

Estimates and open items
========================

* The SRAMs are the kit's example macros, with typical-only timing views and no layout.
  Every power and drop figure, and every path through an SRAM, is an estimate until the
  chip's memories replace them.
* The top's clock slew at TT is 50.1 ps against 60 ps.
* The partition's timing models are those that the top signed off with, timed on the
  router's extraction. Time hold into a partition on its SPEF.
* The trigger and readout ports' setup slacks fell by 41.2 ps and 14.7 ps. The rerouted
  ``trig_fail[12]`` net accounts for 6.4 ps, and the rest comes from the budgets'
  reference register, which the new registers moved to one that shares less of the clock
  tree with the port registers (run eco-02-port-margins).
* The DRC draws have not reached 38 of the partition's windows and 250 of the top's, 154 of
  them wholly over a partition. The draw favours windows with many wires, so a two-in-three
  chance of full coverage would take about 200 partition draws or 100 top draws (run
  release-02).
* Six mutants survive, each with its written reason (run mutants-01-survivors).
* Release 1.0 stays buildable from commit 588c7d7: check it out and run ``make signoff``.
