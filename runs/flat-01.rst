Flat timing across the hierarchy
================================

``make flat-timing`` reads the routed top and partition netlists, the parasitics that the
sign-off runs of both levels extracted (``read_spef -path u_partN`` for each partition),
and the top's SDC with propagated clocks, at SS and FF in ``func`` and ``shift``. It ran on
the layouts of part-06 and top-05.

===========  =========  ========  =====================  =================================
corner/mode  setup WNS  hold WNS  violating endpoints    clk arrival spread, register pins
===========  =========  ========  =====================  =================================
SS func      +25.3 ps   +25.6 ps  0                      80.8 ps over 15,239 pins
SS shift     +4,436 ps  +25.6 ps  0                      80.8 ps
FF func      +225.5 ps  +10.4 ps  0                      57.0 ps
FF shift     +4,963 ps  +10.4 ps  0                      57.0 ps
===========  =========  ========  =====================  =================================

Of the 15,239 register clock pins, 11,328 lie in the partitions. At SS the earliest is
293.9 ps (``u_edge_in`` in the west channel) and the latest 374.7 ps (a band register of
partition 1's read data). The partition's own worst hold, +4.3 ps at FF on an input port
timed against its -5 ps budget, is not the worst flat path: flat hold at FF is +10.4 ps.

The first version failed every run on the timer's own skew figure, 207.1 ps at SS and
137.4 ps at FF. Its worst pair is ``part_rst[1]`` launching into the enable check of
``u_part1/u_ctl.u_root_gate.u_icg``, with the 27 ps uncertainty added. That pair is a
clock-gating check, which the plan budgets apart because a root gate's enable loses the
insertion delay, and it is met. The script now judges the spread at the registers' clock
pins against the 100 ps limit and prints the timer's figure without judging it.

In ``shift`` the SDC holds ``scan_en`` at 1 by case analysis, and the timer then passes no
rising edge through the clock gates, so 12,384 register clock pins had no clock. The
script lifts that case analysis after reading the SDC, so shift paths are timed with the
functional ones at the 10 ns shift period, and it fails on any register clock pin that no
clock reaches. The sign-off command wrote the same parasitics for all three corners, so
only the Liberty differs between SS and FF. ``make flat-timing-fault`` cuts the clk period
to 500 ps in a copy of the SDC and must see the check fail (setup -363.6 ps on 11,860
endpoints).
