ECO 1: TRIG_EN on the routed top of release 1.0
================================================

The change request for release 1.1 adds ``TRIG_EN``, a per-channel trigger enable at 0x01C
that masks ``trig_fail`` alone, and raises ``ID[7:4]`` to 2. It is the reason for the one
change to the frozen RTL, which is kept as ``eco/trig_en.patch`` and applied to a copy, so
that ``rtl/`` still builds release 1.0. The change went in as a functional ECO on the routed
top of release 1.0, rebuilt from commit 588c7d7 by that commit's own make. The rebuilt
partition and top GDS were byte for byte those of run release-01 (``make base`` compares
the hashes). The partition was not touched.

Change list
-----------

The cells were found by tracing the base netlist's cones of ``acknowledge_rdata``,
``refused``, ``selected``, ``channel_enable`` and ``trig_fail``. In every read-data bit the
base holds one AND-type cell whose output is the complement of that bit's register terms,
before ``execute`` gates them, so the new term enters as one more factor there. In bit 4
the ID term is a lone input of that cell, which the change list moves to the new term, and
in bit 5 the ID term joins it. The offset decode reuses the base's terms for 0x01C's bits
11:8 and 3:0 (``_06007_``) and 7:4 (``_06011_``). ``eco/trig_en.tcl`` lists the 88 cells:

========================================  =====  ================================================
logic                                     cells  cells
========================================  =====  ================================================
select register for 0x01C                 3      SDFHx1, INVx1, AO32x1
acceptance of 0x01C                       2      NAND2x1, AND2x2
enable register, 16 bits                  34     16 SDFHx2, 16 AOI22x1, OA21x2, AND3x2
trigger mask, 16 bits                     32     16 INVx2 beside the registers, 16 AND2x2 at
                                                 the ``trig_fail`` data pins
read data, 16 bits                        17     14 OA21x2, OR2x2 (bit 4), OA211x2 (bit 5),
                                                 BUFx4f for the select
========================================  =====  ================================================

Trials
------

The first trial named the new registers as the synthesis does, with unescaped brackets.
Equivalence passed, but from the DEF and SPEF ``u_regs.trig_enable[0]$_SDFFE_PP1P_`` read
back as a bus bit, so sign-off failed ``parasitics`` on 50 nets and the power run stopped::

  FAIL  parasitics   0 of 3 items passed, 144 s
        fail SS: 50 of 27351 loaded nets have no or partial parasitics (unrouted or open?): clknet_0__04671_, ...
  ERROR power        ... (net u_regs.trig_enable\[0\]$_SDFFE_PP1P_ not found)

The ECO stage now escapes the brackets as the netlist reader stores them. The second trial
held at FF by only 6.6 ps on the new scan link from the last enable register, on the
settings clock, into the select register, on the decode clock 40 ps later::

  Startpoint: u_regs.trig_enable[3]$_SDFFE_PP1P_ ... Endpoint: u_regs.selected[18]$_DFFE_PP_
  ... 0.0066   slack (MET)

The change list now stitches the select register first, so the chain ends on
``CHAN_EN`` bit 4 from a register of the same clock, and hold came back to +11.9 ps.
The incremental global route left an overflow of 36 in the corner of the band and the
middle channel, where the write data registers' nets turn down into the band, and rerouted
neighbouring nets around it. Holding every other net with ``dont_touch`` for the detailed
router, allowing the overflow, or giving the global router the full track capacity each left
401 or more neighbours with new wires, so the stage keeps the route stage's settings.

Result
------

From a clean clone of commit 7a65a53, ``make signoff`` ran the ECO on the rebuilt base in
under a minute: 0 base cells moved, 0 router violations, and on the router's extraction
+24.1 ps setup at SS and +10.9 ps hold at FF. Sign-off of the ECO'd top (run release-02
gives the final figures)::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 17 changes
  cells_added 88, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 517

Of the 517 rerouted nets, 88 are new and 73 are base nets that the change list touches; the
rest were moved aside by the detailed router near the new pins or rerouted by the global
router around its overflow. The ECO'd top keeps the release 1.0 figures apart from setup,
which lost 11.2 ps on the path from ``rst`` through the stage 10 data gate to
``trig_fail[5]``, where the new AND sits:

======================================  ================  ================
figure                                  release 1.0       ECO'd top
======================================  ================  ================
setup slack at SS                       +59.4 ps          +48.2 ps
hold slack at FF                        +11.8 ps          +11.9 ps
port registers' clock skew              19.1 ps           19.1 ps
clock skew, clock slew at TT            66.3 ps, 50.1 ps  66.3 ps, 50.1 ps
static drop, full load                  1.399%            1.399%
power at SS (estimate)                  93.11 mW          93.11 mW
registers, synthesized cells            4,000, 11,807     4,017, 11,900
coverage, lines and branches            99.6%, 95.8%      99.6%, 95.9%
mutants caught, all and control         96.7%, 90%        96.7%, 90%
======================================  ================  ================

The first release run left out the scan shift and Vt checks of the ECO'd top, because a
variable given to the check stage reached the base's make through the environment and sent
it back to the floorplan. The base's make now runs with the machine's settings alone.

Two port groups lost setup margin in flat timing, both within budget. The output net of
``trig_fail[12]``, whose register stands in the band, runs up the middle channel past the new
mask gates and is one of the nets that the router moved, and the trigger port's worst slack
fell from +127.5 ps to +86.3 ps. The readout outputs' worst fell from +83.3 ps to +68.6 ps.
None of their output nets was rerouted. Run eco-02-port-margins traced both losses: 6.4 ps
of the trigger's comes from the rerouted net, and the rest of both from the budgets'
reference register, which moved with the new registers.
