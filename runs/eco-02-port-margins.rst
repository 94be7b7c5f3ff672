ECO 2: why the trigger and readout ports lost setup margin
==========================================================

Run eco-01-trig-en recorded that flat timing's worst setup slack to the ``trig_fail`` outputs
fell from +127.5 ps on release 1.0 to +86.3 ps on the ECO'd top, and to the readout outputs
from +83.3 ps to +68.6 ps, and left the readout loss untraced. ``make port-paths`` (after
``make signoff``) now reports the worst paths to both port groups on both tops, with their
launch and capture clock paths, through ``scripts/port_paths.tcl``: SS, ``func``, the inputs
of flat timing, the ECO'd top on its sign-off extraction, and release 1.0's top on its own
sign-off extraction, which ``signoff run signoff/mte_top.toml --only parasitics`` writes in the
base's tree. It ran from commit 6a1442b on the build of run release-03, on 2026-12-26, and
took about 3 min 40 s with four threads::

  port_paths: base rdo_data[40] arrival 633.1 ps, reference u_event_log.column_delay[11]$_DFF_P_, pessimism removed 24.8 ps, slack 83.3 ps
  port_paths: base rdo_data[25] arrival 628.6 ps, reference u_event_log.column_delay[11]$_DFF_P_, pessimism removed 24.8 ps, slack 87.9 ps
  port_paths: base rdo_data[58] arrival 628.1 ps, reference u_event_log.column_delay[11]$_DFF_P_, pessimism removed 24.8 ps, slack 88.3 ps
  port_paths: base trig_fail[12] arrival 654.0 ps, reference u_event_log.column_delay[11]$_DFF_P_, pessimism removed 44.9 ps, slack 127.5 ps
  port_paths: eco rdo_data[40] arrival 633.1 ps, reference u_part1/u_fail_acc.written_address[46]$_DFF_P_, pessimism removed 11.3 ps, slack 68.6 ps
  port_paths: eco rdo_data[25] arrival 628.6 ps, reference u_part1/u_fail_acc.written_address[46]$_DFF_P_, pessimism removed 11.3 ps, slack 73.1 ps
  port_paths: eco rdo_data[58] arrival 628.1 ps, reference u_part1/u_fail_acc.written_address[46]$_DFF_P_, pessimism removed 11.3 ps, slack 73.6 ps
  port_paths: eco trig_fail[12] arrival 660.4 ps, reference u_part1/u_fail_acc.written_address[46]$_DFF_P_, pessimism removed 11.3 ps, slack 86.3 ps

Cause
-----

The constraints measure every port budget from the clock pin of the ``clk`` register nearest
the mean clock arrival. The 17 registers that the ECO adds moved the mean, and the reference
moved from ``u_event_log.column_delay[11]`` in the band, behind ``clkbuf_leaf_5_clk``, to a
register in ``u_part1``, behind ``clkbuf_leaf_3_clk``. Its arrival is 1.2 ps earlier
(1,162.4 ps against 1,163.6 ps in the second cycle), and its clock path leaves the one of the
port registers after ``clkbuf_1_0__f_clk`` instead of after ``clkbuf_leaf_5_clk``, so the
timer removes less reconvergence pessimism from each path.

==========================================  ===========  ===========
part of the loss                            readout      trigger
==========================================  ===========  ===========
data arrival (rerouted ``trig_fail[12]``)   0.0 ps       6.4 ps
reference register's arrival                1.2 ps       1.2 ps
pessimism removed                           13.5 ps      33.6 ps
total                                       14.7 ps      41.2 ps
==========================================  ===========  ===========

The readout paths are the same cells and wires on both tops, to 0.1 ps. On the trigger path,
the output net of the ``trig_fail[12]`` register, which the router moved aside at the new
mask gates, adds 0.9 fF and 6.4 ps; the rest is the reference. Without the pessimism credit
the readout path keeps +57.3 ps against +58.5 ps on release 1.0, and the trigger path +75.0
ps against +82.6 ps.

The reference register is picked by the constraints on each run, so another change that
adds or moves registers can move it again, and a port group's reported slack then changes
by up to the pessimism it shared with the old reference. The integration notes give the
figures without that credit. Only the paths listed above were read; the other port groups
(``edge_*`` lost 1.3 ps, ``rdo_ready`` 1.2 ps) were not traced.
