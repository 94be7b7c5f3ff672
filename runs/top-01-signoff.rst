First route and sign-off of the top
===================================

The first ``make route-top`` took ``build/mte_top/place.odb`` through the clock tree,
routing and the GDS merge, and ``signoff run signoff/mte_top.toml -j 6`` then ran on
it. The partition views came from the routed partition of 18:59, timed behind its own
tree, so their models carried the partition's insertion delay (182 to 212 ps at SS on
the late arc). With ideal clocks at the top, placement slack fell from +109.7 to
+83.1 ps once the views carried that delay.

Clock tree and routing
----------------------

The tree builder balanced the top's registers against the partitions' insertion delay:
the partitions' clock pins were reached at 118 ps and the top's registers at 257 to
348 ps (SS, late, with the models' delay added at the partition pins). The log SRAMs
were taken off the clock before the tree and hung on the nearest ungated leaf after it.
Every one of the twelve top clock gates got a tree of its own. Global routing ended
without overflow (1,668 gcell edges above the adjusted capacity, all with free tracks),
and detailed routing left no violation after five passes in 22 s.

Sign-off
--------

Twenty-two checks passed, timing among them::

  setup_slack_ns=0.043286 hold_slack_ns=0.007012 clock_skew_ns=0.05957
  port_skew_ns=0.0442 power_mw=89.095 router_violations=0

Five failures were the flow's or its configuration's:

Clock slew
  ``slew/func/TT: 92.794 ps (at most 60), band_cfg_rvalid[1]$_SDFF_PP0_/CLK; 141 of
  4000 pins over``. Both log SRAMs hung on one leaf (``clknet_leaf_58_clk``, a BUFx8
  with 38 loads), and three BUFx12f leaves with 42 to 50 registers each were slow too.

Drop
  ``drop/VDD: 27.21 % (at most 2), 171 mV at u_part3``, and 5.0% on VSS. The M8 and M9
  straps stood only under the bump rows and columns, 1.6 um wide, and M9 has 0.4 ohm a
  square. The current to a row between two bumps of the same net ran 50 um along one
  M9 strap (12.7 mA).

DRC
  ``rule/V6.S.1-2-3: 19741 of 'Min. spacing between V6 : 45nm'`` in 135 of the die's
  672 windows. The stacks from the M2 rails to the M7 straps had the stock 34 nm cut
  spacing.

Structure
  ``apb_addr[0]`` and ``apb_addr[1]`` are never read, because the registers are 32-bit
  words.

Record
  ``runs/signoff.csv`` had no row for the top.

The others were not the layout's. Every gate-level run of the final netlist failed from
its second random start state with ``rdo_valid high outside a readout`` at clk edge 1,
before the synchronized reset reaches the readout. The mutants check failed only
because the top's pending row for mutants had nothing left under it, and levels was
open because the partition's own sign-off is open.

Fixes
-----

* ``flow/top/cts.tcl`` gives each log SRAM a leaf buffer of its own (a copy of the
  nearest ungated register's leaf buffer, on the same parent net), bounds the edges at
  the registers (``-max_slew 40``, clusters of at most 24 sinks and 20 um), and
  replaces every leaf buffer whose edge is over 40 ps at SS with a BUFx12f.
* ``flow/top/power.tcl`` lays M8 and M9 as a mesh of strap pairs every 5 um (1.5 um
  straps, 1 um apart), a pair centred under each bump row and column, and gives the
  stacks from M2 to M7 a cut pitch of 78 nm. Each bump now feeds the M9 straps of its
  net under a 16 um pad. The same drop run as sign-off's, on a placement with the new
  grid, read 1.53% on VDD and 1.70% on VSS.
* ``flow/top/route.tcl`` repairs hold 15 ps past zero, because the fast corner lost
  6 ps between global routes and extraction.
* ``signoff/mte_top.toml`` lists the two address bits under ``[[allow]]``.

=============================  ==============  ==================
figure                         first route     after the fixes
=============================  ==============  ==================
setup WNS, SS, flow            +36.5 ps        +67.1 ps
hold WNS, FF, flow             +8.2 ps         +6.4 ps
setup WNS, SS, sign-off        +43.3 ps        see top-02
hold WNS, FF, sign-off         +7.0 ps         see top-02
clock slew at TT, worst pin    92.8 ps         58.6 ps (own extraction)
drop, VDD / VSS                27.2 / 5.04%    1.53 / 1.70% (own run)
V6 spacing markers             19,741          not yet run
global route overflow          0               0
router violations              0               0
design area                    46,226 um2      46,276 um2
=============================  ==============  ==================
