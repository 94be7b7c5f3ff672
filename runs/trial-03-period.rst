Trial of both levels at 0.800 ns
================================

Both levels were synthesized and laid out from the RTL of release 1.2 with ``clk`` at
0.800 ns in every SDC and design description, and the top's port budgets kept in absolute
time (edge stream and record start 355 ps in, ``trig_*`` 400 ps out, readout 445 ps, APB
4.5 ns on ``pclk``). Scan flops, clock gates, OCV and uncertainty were in. The flow reaches
GDS in about three minutes a level, so the trial went on to routing, and the routed layouts
were timed flat at SS in func with ``make path-groups``. That target extracts both levels
with sign-off's rules and reports the worst path into each unit (``scripts/path_groups.tcl``)::

   make route-part route-top
   make path-groups
   make flat-timing inputs, on the same parasitics (SS and FF, func)
   signoff run signoff/mte_part.toml --only slack,clocks,sdc,electrical
   signoff run signoff/mte_top.toml --only slack,clocks,sdc,electrical

Each level alone
----------------

Synthesis put the partition at -49.6 ps, on the reset's fan-out to the checker's
``gathered`` registers, which the layout buffers away. Placement gave +36.8 ps and the
routed partition -47.9 ps, all of it on the scan outputs, which the layout times against
the functional 590 ps budget. The top synthesized at -114.8 ps from ``rdo_ready`` through a
fan-out of 67 into ``rdo_data``, and placed at +75.0 ps (+50.4 ps on global routes) with
the partition's models.

Flat paths by group
-------------------

The first routed trial (commit 2cb3d1d with the period changed) and the build after the
fixes below (commit 65eaf8c), flat at SS:

=================================  ==========  ==========  ==================================================
group                              first       fixed       worst path and cause
=================================  ==========  ==========  ==================================================
partition mask fetch, edge select  +152.3 ps   +135.2 ps   band write data into the access register
partition checkers                 +134.5 ps   +160.1 ps   edge column into the low-level compare
partition accumulator, forwarding  +73.5 ps    +42.7 ps    written word into the bank's write data pins
partition column map               +16.7 ps    +26.6 ps    22-cell fine-time product into ``product_s4``
partition control                  +138.2 ps   +167.1 ps   read valid into the clear state
partition ports (stage registers)  +198.0 ps   +142.7 ps   distribution register into ``edge_data_s3``
root clock gate enables            +47.9 ps    +58.5 ps    record start into a position gate
top edge distribution              +34.5 ps    +92.9 ps    edge pin into a position register
top framer, base-column multiply   -7.5 ps     +53.8 ps    record start into ``ctl_gate_en``; then the slice product
top trigger outputs                +134.0 ps   +127.4 ps   ``trig_fail`` register to its pin (400 ps budget)
top readout and ``rdo_ready``      -17.4 ps    +58.7 ps    ``rdo_ready`` through the enable fan-out into ``rdo_data``
top readout outputs                +87.9 ps    +44.4 ps    ``rdo_data`` register to its pin (445 ps budget)
top register file                  +101.2 ps   +122.8 ps   mask read-back address into ``mask_rdata``
top event log                      +90.1 ps    +83.9 ps    entry record into its upper half
=================================  ==========  ==========  ==================================================

Causes and fixes
----------------

Three faults showed in the first trial and none of them was in the logic:

- The flat arrival spread was 121.3 ps against 100 ps. The top's registers came at 260 to
  290 ps and the partitions' at 353 to 376 ps, because the tree builder balanced the
  partitions' insertion delay from the fast model (122 to 160 ps) instead of the slow one
  (199 to 245 ps). The same 80 ps cost the ``rdo_ready`` and record start paths, whose
  budgets count from the mean. The tree stage now reads the slow model at both corners
  (flat spread 68.6 ps, readout +23.2 ps, framer +68.6 ps).
- The partition's own sign-off missed setup by 0.8 ps on band write data and hold by up to
  15 ps on 98 edge inputs at FF, because the edge budget of 620 ps left 153 ps of the
  0.800 ns cycle inside the partition, too little for hold buffers. The top delivered the
  edges at most 411 ps and the band inputs 424 ps after the mean, so the budgets fell to
  460 and 470 ps. The layout's scan budgets follow them. The partition then passed
  sign-off's slack, clocks, SDC and electrical checks at +26.6 ps and +9.2 ps.
- In the next top, 79 edge input registers came up to 68 ps after the mean (spread
  107.9 ps). The edge input and late-leaf steps of the tree stage hang buffers on the nets
  above each leaf, one move at a time, and 17 of them loaded one BUFx6f branch. The drivers
  of those nets now take the strongest buffer (spread 74.9 ps, flat setup +26.6 ps).

The top's sign-off slack and clocks then passed but for four edge input registers, 40.1 ps
ahead of the mean against 40 ps. The edge input step keeps its registers within 25 ps of
the mean on the placement, against 30 ps before.

How each group closes
---------------------

No group needs an RTL change at 0.800 ns. The column map's fine-time product is the
partition's worst path at +26.6 ps and stays in its stage. The readout and framer paths
depend on the top's registers sitting at the mean clock arrival, which the tree stage now
gives. The derived partition budgets are in the specification (Port budgets).

Not checked in the trial: hold on the flat layout was judged at FF only, and shift mode was
timed by sign-off alone.
