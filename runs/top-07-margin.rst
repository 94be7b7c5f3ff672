Top drop, port register skew and input hold
===========================================

The frozen top (top-06) signed off with a drop of 1.992% against 2.0% and a port register
skew of 43.4 ps against 44.4 ps. Both rest on estimates, so the aim was about a tenth of each
limit to spare (1.8% and 40 ps) without taking margin from another target. The trial runs
below used ``signoff run signoff/mte_top.toml --only timing,ir,power`` (``--only timing`` for
the hold trials), each with its own ``--out``, on layouts built by ``make route-top`` from the
working tree of each step. The last column is the recorded run of the committed scripts
(signoff-04), whose drop and power come from the full sign-off run.

Drop
----

The sign-off analysis feeds each partition's current into the partition's M6 supply pins at
its centre line (x = 71.733 um for ``u_part0`` and ``u_part2``, 205.221 um for the others), as
its current file shows: the largest M6 currents, about 2.3 mA each, run from the centre line
along each pin to the nearest M7 strap of the net. With M7 straps of each net every 10 um,
the worst VSS pin of ``u_part0`` ran 4.23 um to its strap and dropped 12.6 mV, while
``u_part1``, 2.28 um from its strap, dropped 10.2 mV. The drop across the four partitions
followed that distance at 1.2 to 1.9 mV per um. The mesh of M8 and M9 gave the rest, about
6 to 7 mV, and the cells at the die's corners 10.4 mV.

The fix lays M7 straps of each net every 5 um over the partitions, VDD at 1.25 + 5k um and VSS
at 3.75 + 5k um, 1.25 um clear of the core grid's straps, from a grid for each column of
partitions. A first try, with straps symmetric about each centre line, cut the core grid's
straps short of the first row above and below each partition, because a grid with its own M7
straps keeps the core grid off the partition and its halo: that row's rail lost its stacks to
M7 and dropped 14.9 mV (2.36%). The halo is now empty at the partitions' north and south
ends, so the core straps reach that row. The partition's own analysis takes its feed points
at the new crossings; of the two columns' patterns, that of ``u_part1`` and ``u_part3`` gives
the larger partition drop (0.318% against 0.317%) and is the one configured.

While reading the power report, the top was seen to read the log SRAMs' kit Liberty with its
own power groups, so each log bank counted 3.15 mW besides the specification's 1.4 mW. The
top now reads a copy without power groups, as the partition does.

Port register skew
------------------

The earliest port registers were the west column's edge input registers under two leaf
buffers that the tree script had hung on the net above their far driver. Moving a buffer up
took out a buffer stage as well as the wire, so these registers were clocked 252 ps after
the root at SS against a mean of about 297 ps. A buffer of the old driver's size now stands
beside each moved load and keeps the stage.

Input hold
----------

With the port registers clocked nearer the mean, the input ports' hold at FF fell to +1.5 ps
(``scan_in[4]`` to the first flop of its chain) and +2.7 ps (``edge_record_start``). Sign-off
counts input budgets from one register's clock pin near the mean, which arrived 5.9 ps
before the route stage's reference at FF, and the capture clock came 3.6 ps later; the
route stage also lost up to 9 ps on these short paths between the global routes and
extraction. A general hold margin of 25 ps gave +4.9 ps and cost 16 ps of setup, and 10 ps
earlier inputs for the repair gave +4.3 ps. The repair now takes the scan and edge inputs
20 ps earlier, which the database keeps no trace of.

Results
-------

=====================================  ===========  ===========  ===========  ===========
figure                                 top-06       grid, tree   + SRAM lib   + hold fix
=====================================  ===========  ===========  ===========  ===========
drop VDD / VSS, %                      1.775/1.992  2.360/1.058  1.105/1.399  1.105/1.399
port register skew, worst corner       43.4 ps      36.9 ps      19.7 ps      19.1 ps
setup slack, SS                        +31.4 ps     +35.6 ps     +60.0 ps     +59.4 ps
hold slack, FF                         +9.6 ps      +9.1 ps      +1.5 ps      +11.8 ps
clock slew, TT                         43.2 ps      54.7 ps      50.7 ps      50.1 ps
power                                  99.04 mW     (14.99 mW)   93.04 mW     93.11 mW
=====================================  ===========  ===========  ===========  ===========

The second column's drop and power are not comparable: the partition's run was being
redone, and the top counted the partitions at 0 mW. Its VDD figure shows the cut rail. The
third column is the layout with the halo opened and the log SRAMs counted once.

What was not met
----------------

The clock slew at TT rose from 43.2 ps to 50.1 ps against 60 ps. The worst pins are the
distribution registers of the west channel, which is full of the edge stream's cells, so
their leaf buffers stand in the band up to 40 um from their registers. The frozen layout had
the same far leaves with shorter wires. This takes 6.9 ps of the slew's margin, and no
change to the tree script was tried for it.
