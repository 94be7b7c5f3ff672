First sign-off of the routed partition
======================================

The first whole ``signoff run signoff/mte_part.toml -j 8`` ran on the route of part-02,
with the supply fed at the 180 points per net where the top's M7 straps cross the
partition's M6 pins. Timing, clocks, power and drop passed::

  setup_slack_ns=0.033743 hold_slack_ns=0.008443 clock_skew_ns=0.022285
  port_skew_ns=0.01462743 ir_drop_pct=0.3814 power_mw=18.417

Eight checks failed. Four of them were the layout's.

Router markers and LVS
  The three ``rdata_out[24]`` shorts of part-02 failed routing and LVS alike.

DRC, V1.S.3
  41 markers in the 36 windows drawn, none in stock blocks::

    V1.S.3 : Min. corner-to-corner spacing between two V1 instances, both without a
             5 nm M2 end-cap : 30nm  at (18.61, 10.28), (18.80, 40.25), ...

  Every marker stood 0.048 um from an M5 strap of the core grid, at the corner of the
  three-cut V1 array that the grid drops from an M1 rail to each strap of its net. The
  other cut was either a routed via on a cell pin 27 nm above or below the rail, or one
  of the V1 cuts that the SDFHx1 to SDFHx3 layouts hold 36 nm from a rail, 0.216 and
  1.206 um from their left edge. The LEF carries neither the rule nor those cuts.

Port buffers
  Seven inputs (``cfg_clear``, ``cfg_valid``, ``ctl_active``, ``ctl_first``,
  ``ctl_gate_en`` and two more) met logic with no buffer between.

Record
  ``runs/signoff.csv`` had no row yet.

The other four are not the layout's and stand in ``signoff/pending``: ``ctl_last``
reaches only an assertion in the checker (structure), the readout's ``output_held``
assertion fails in the netlist simulation from a random start state, on the synthesized
netlist as on the routed one (gatesim), and the bench catches 11 of 20 control mutants
(mutants).

Fixes
-----

* ``flow/part/route.tcl`` finds the grid's M1 to M2 via arrays before global routing,
  steps every SDFHx1 to SDFHx3 whose own cut would stand within 30 nm of such an array's
  corner along its row (held while its neighbours are legalized), and puts V1 blockages
  30 nm wide beside each array so that routed vias keep off. The same pass runs again
  after the repair on global routes.
* It also blocks M5 in a strip 70 nm wide along each SRAM's pin edge, which sends the
  router up outside the bank.
* All blockages are removed once the nets are routed, so the final database and DEF
  carry none.
* ``flow/part/cts.tcl`` puts a BUFx2 on every input that reaches anything but a buffer,
  ahead of timing repair (273 inputs).

The rerun moved 177 flops in the first round and 14 more in two later ones, and 18 after
the repair on global routes. Detailed routing then closed with no violation, and the
deck's V1 rules, run over the whole die, found none.

==============================  ==============  ==============
figure                          part-02 route   after fixes
==============================  ==============  ==============
router violations               9               0
V1.S.3, whole die               73              0
setup WNS, SS, extracted        +27.3 ps        +25.1 ps
hold WNS, FF, extracted         +6.5 ps         +5.8 ps
design area                     5,322 um2       5,328 um2
==============================  ==============  ==============

The whole-die V1 count came from the deck's V1 lines alone, run with KLayout on the final
GDS. Sign-off itself samples 36 of 117 windows.
