ECO 3: fail seen and ID version 3 in metal alone on release 1.3's top
====================================================================

Release 1.4 adds ``STATUS[7]``, fail seen, and raises ``ID[7:4]`` to 3 (run rtl-02-fail-seen
gives the RTL change). The change is made on release 1.3's routed top with its spare cells,
in metal and vias alone. ``make base`` rebuilt the base from commit 3ce0900 with that
commit's own make, in about five minutes, and both GDS files matched run release-07::

  base: mte_part/final/mte_part.gds: OK
  base: mte_top/final/mte_top.gds: OK
  base: the layout of 3ce0900300eff721cafaafabf5ecb35df145aba9 equals run release-07

The figures below are from ``make eco`` on that base in this tree, with the change list of
commit 55f7d25 routed on M1 to M3 (``ECO_ROUTE_LAYERS``, the default from the commit after
it). Run release-08 signs the same layout off from a clean checkout.

How the stage works
-------------------

``scripts/eco_query.py`` reads the base's DEF and the cell functions of the slow Liberty. It
simulates every net on 4,096 random words to find candidates for each term that the change
taps, and takes a candidate only after it equals the term in every case of the registers
that its cone reads. ``flow/top/eco_slack.tcl`` gives it the base's slack at every AND input.
``flow/top/eco_connect.tcl`` makes the connections on the base's database and checks that
every cell keeps its master, place and orientation. ``flow/top/eco_route.tcl`` routes the
changed nets on M1 to M3 from the DEF with every other net held as fixed shapes, and
``scripts/eco_splice.py`` joins those routes to the base's DEF. ``flow/top/eco_final.tcl``
checks the joined layout against the router's rules and writes the final views::

  eco_query: term clear_n is net _05614_, driven 1.6 um from its cells, proved over 9 registers
  eco_query: term status_select is net _06079_, driven 3.6 um from its cells, proved over 1 registers
  eco_query: term id_select_n is net net814, driven 31.7 um from its cells, proved over 1 registers
  eco_query: read data bit 7: _13744_ group B holds the read enable and _13743_, whose input A on _05786_ has the most slack, 329.4 ps
  eco_query: read data bit 4: _13711_ group B holds the read enable and _13710_, whose input A on _05752_ has the most slack, 279.0 ps
  eco_query: 27 spare cells in 6 groups (g07 g08 g11 g15 g18 g19), 225 spares left free
  eco_query: clock leaf clknet_leaf_18_clk, scan_en copy net9155, scan link net12986 into u_regs.state[2]$_SDFFE_PP0P_
  eco: 612309 cells as in the base, 27 new nets, 9 nets to route afresh, 21 nets to tap
  [INFO DRT-0199]   Number of violations = 0.
  eco_layers: layers drawn on: V1 M1 V2 M2 M3

The router's count in the held session is 42, all of them shorts and minimum-area marks
between a tapped net's own wires and its branch at the branch's driver pin. They go once the
two are joined, and the joined layout's check finds none (the last line above).

Trials
------

The first change list took the flags at the ``trig_fail`` pins, reduced all 16 in the middle
channel, and ANDed each read term into the bit's read data beside its register, cutting the
data from its OAI22 and bringing it back. Its clear term was first taken on a net whose random
words matched ``rst || run_set`` but which also reads the framer's record number, and the
equivalence check failed on ``u_regs.fail_seen``. The query now proves every term over its
registers and refuses such a net. The equivalence check also pairs registers by name, so the
spare flop takes the synthesized register's name.

That list passed equivalence, frozen and sign-off's timing, but ``make coupled-timing`` missed
setup on three paths::

  coupled_timing: FAIL mte_top setup SS worst -158.5 ps (uncoupled 49.6 ps)
  Endpoint: u_regs.fail_seen$_SDFFE_PP0P_       -158.5   slack (VIOLATED)
  Endpoint: u_regs.acknowledge_rdata[4]$_DFFE_PP_  -60.2   slack (VIOLATED)
  Endpoint: u_regs.acknowledge_rdata[7]$_DFFE_PP_  -48.4   slack (VIOLATED)

The fail-seen path ran from the registers by the north pins through their port buffers and
80 um of wire driven by an x1 NAND (230 ps with neighbours counted). The read data paths lost
about 150 ps on their way to the nearest spares, 23 um east, and back. A second trial routed
the long nets at twice the spacing, which made the router take detours of up to 48 fF and
lost 478 ps, so that rule was dropped. The third list, which this run records:

* starts the OR at the trigger registers' QN, 120 ps ahead of the pins, and reduces the 12
  registers by the north pins to one complement beside them, driven down by the spare
  buffer, with the other 4 reduced in the middle channel;
* keeps the scan multiplexer's NANDs beside the flop;
* puts each read term into the AND that the read enable gates, on the AND input with the
  most base slack, so the read data itself takes no new gate.

Figures
-------

=====================================================  ===================  ===================
figure                                                 base (release-07)    changed top
=====================================================  ===================  ===================
router's extraction, setup SS and hold FF              +45.0 ps, +11.3 ps   +45.0 ps, +11.3 ps
new register, setup SS and hold FF (router)            none                 +273.0 ps, +34.9 ps
read data bit 4 and bit 7, setup SS (router)           +201.6, +261.5 ps    +153.6, +247.7 ps
new register's clock arrival, SS and FF (router)       none                 331.5 ps, 203.7 ps
spare cells used, free                                 0, 252               27, 225
new wire on the change's own nets                      none                 177.4 um
=====================================================  ===================  ===================

Sign-off's figures of the changed top, the coupled timing and the flat clock spread are in
run release-08.

The new register's clock arrival lies inside the flat spread of the base's register clock
pins (278.1 to 355.7 ps at SS), 23 ps after the mean at the port registers (308 ps).

The change list by cell, group and net, and the nets and layers that it touches, are in
run eco-03-change-list. No neighbour of the change was rerouted: the held session leaves every
other net's wires as they were, and ``scripts/eco_layers.py`` finds 27 new nets, 21 nets with a
new branch and 9 routed afresh (the two read terms' AND inputs, the scan link and six ties),
and no other net with a changed wire. The 21 tapped nets are the 16 trigger registers' QN,
the clear and select terms, the ``scan_en`` copy and the ``clk`` leaf.

Layers
------

The change draws on M1, V1, M2, V2 and M3, so five masks are new. M2 and M3 carry the new
wire, V1 and V2 join it to the pins and between those layers, and on M1 the change adds only
the vias onto the cells' pins and 28 stubs of at most 36 nm beside them. The nine nets routed
afresh had no wire above M3, so taking theirs away touches no other layer. A route of the same
change list on M1 to M4 timed within 4 ps of this one (new register +277.0 ps, bit 4 +154.2
ps, bit 7 +245.7 ps), so M4 and V3 stay as they were. V3 and every layer above are unchanged,
which sign-off's frozen check holds (layers V3 to Pad).

Not checked here
----------------

DRC of the changed windows rests on the router's rule check and on make drc-cover's draws
(run release-08). The coupled timing is the router's model, in func alone.
