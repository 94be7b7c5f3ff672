Top of release 1.2: the gated RTL, and edge input registers clocked ahead of the mean
=====================================================================================

Release 1.2's top was built again through the project's flow from the RTL of commit f324d98
(log bank gates and stage 1 position gates), with the partition of release 1.0 and its
models timed on sign-off's extraction (commit 098a802). Each trial below ran ``make
route-top`` in the working tree (about three minutes from synthesis to GDS with the pinned
thread counts) and then ``signoff run signoff/mte_top.toml --only timing -j 8`` with its own
``--out``. The edge hold buffer counts come from tracing each ``edge_data`` pin through
buffers to its stage 1 register in the routed netlist.

Log SRAMs on their gates
------------------------

The first build showed the tree stage undoing the log bank gates. The stage took each log
SRAM's clock pin off the tree and hung it on a buffer behind the nearest free-running
register, a fix from release 1.0 for SRAMs clocked ahead of their registers. With the gate in
the wrapper, that left the gate driving nothing::

  cts: buffer on _04692_ behind u_event_log.u_bank0.u_gate.u_icg, 0 loads

The SRAMs now stay on their gates' outputs, which the tree builder buffers like every other
gated net (commit 94e2b24).

Edge hold buffers
-----------------

The position gates put 384 of the stage 1 registers behind a gate and a subtree of three
buffer stages, so they were clocked 4 to 29 ps after the mean at SS, as the other edge input
registers at the tree's west end were (8 to 32 ps). Input hold counts from the mean, and the
route stage repaired the edge inputs as if they came 20 ps early. The first build therefore
had 2,335 hold buffers on the edge pins (1,799 to position registers), against 1,283 in
release 1.1, all toggling with the probes' edges in idle.

The tree stage now splits the edge input registers and the position gates of each leaf net
onto a small buffer of their own, and hangs it on the leaf's input net or one of the two nets
above it: the highest at which the group's earliest register stays within 30 ps of the mean
at both corners, timed on placement estimates. The route stage repairs the edge data inputs
8 ps early instead of 20 ps. Three trials led there:

* Buffers of the leaf's size, hung as high as the limit allowed, loaded the nets above
  enough to clock the framer's gate-enable register ``u_framer.hold_count[2]`` 65.5 ps after
  the mean (``port_skew/func/SS/clk: 0.065539 ns``), and a hold path from ``edge_data[268]``
  missed by 2.2 ps against sign-off's reference register, ``u_regs.cfg_wdata[1]``.
* Small buffers hung as high as the limit allowed loaded the root: the mean moved from 285
  to 371 ps at SS. The limit was judged against the mean before the moves, so the climb is
  now two nets at most.
* With the two-net climb, slack passed (+36.2 ps setup, +2.1 ps hold), but the framer's
  gate-enable register still came 54.5 ps after the mean. It had come about 50 ps late on
  the first build's placement as well, at the end of the deepest branch. A leaf whose
  registers all come more than 35 ps after the mean at SS now hangs on the net above its
  driver (28 leaves), which passed.

That build signed off its timing, and the full sign-off of its clean checkout (commit
224763b) passed every check but one of the project's own: die power at full load came to
94.89 mW against release 1.2's goal of 94.44 mW. The top's cells drew 7.62 mW at full load
against 7.165 mW in release 1.1. Of the 0.455 mW, 0.36 mW was hold buffers on internal nets
(2,170, against 1,217), on the paths from the early stage 1 registers to the level trackers
and the distribution registers, and 0.16 mW the position gates' own subtrees. The trackers
and the distribution gates now move ahead with stage 1. With the late-leaf threshold at
35 ps, ``u_framer.ctl_gate_en[0]`` then came 45.0 ps after the mean, and at 30 ps (33 leaves)
the build passed.

The same builds showed a clock edge of 67.6 ps at TT (limit 60 ps) behind a band gate, where
a BUFx4 leaf had kept its size under the 40 ps threshold for strengthening. The threshold is
now 32 ps at SS on the placement.

Results
-------

Sign-off timing of the routed top (``--only timing``), release 1.1 from run release-02:

=====================================  ===========  ============  ============  ============  ============
figure                                 release 1.1  first build   leaf size     stage 1 only  final
=====================================  ===========  ============  ============  ============  ============
edge hold buffers (position, v/l)      1,283        2,335         1,046         981           1,707
                                                    (1,799, 536)  (835, 211)    (758, 223)    (1,367, 340)
all hold buffers                       2,503        3,209         2,658         3,155         2,880
setup slack, SS                        +48.2 ps     +30.2 (route) +91.4 ps      +36.2 ps      +62.6 ps
hold slack, FF                         +11.9 ps     +7.0 (route)  -2.2 ps       +6.0 ps       +11.7 ps
port register skew                     19.1 ps      not run       65.5 ps       43.3 ps       41.8 ps
clock slew, TT                         50.1 ps      not run       67.6 ps       38.9 ps       45.3 ps
top cells, placement, full / idle      n/a          n/a           n/a           6.566 / 2.476 6.366 / 2.496
=====================================  ===========  ============  ============  ============  ============

The first build was not signed off, and its figures are the route stage's own extraction.
The top cells on placement come from ``make power-placed`` (the tree stage's netlist and
database, placement estimates), not from sign-off's extraction. The whole sign-off of the
final build is run release-04.

What was not met
----------------

Hold buffers remain on 1,707 edge paths, more than in release 1.1, because the trackers and
distribution gates that now move with stage 1 share its leaves and hold the groups lower in
the tree. The position registers' subtrees behind their gates spread over about 25 ps at SS,
so a higher hang for a whole subtree would take its earliest register past the limit. The
power of all hold buffers together is what release 1.2 judges, in run release-04.
