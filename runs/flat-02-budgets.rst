Partition port budgets against the routed top
=============================================

The flat timing script now also measures, for each partition copy, the clock spread among
its own registers (limit 80 ps) and what the top gives each partition port, in the terms of
the partition's ``set_input_delay`` and ``set_output_delay``: an input's latest arrival less
the mean clock arrival at that partition's registers, and the delay that the top's capture
puts after an output pin. It ran on the layouts of signoff-01 (commit 5933644) in ``func``
at SS and FF.

The partition's budgets, derived before layout from 100 um of band wiring, did not hold.
Worst figures at SS, in ps, against the budgets of that commit:

==================================  ======  =========  =========  =========  =========
ports                               budget  u_part0    u_part1    u_part2    u_part3
==================================  ======  =========  =========  =========  =========
``edge_*``                          250     293        506        259        569
``rst``                             170     186        133        198        146
``ctl_gate_en``                     170     210        295        116        173
other band inputs                   170     457        412        501        461
``scan_in``                         170     496        538        382        396
band outputs                        135     316        266        274        246
``scan_out``                        135     531        565        515        500
==================================  ======  =========  =========  =========  =========

Flat timing passed all the same (setup +25.2 ps), because every such path ends at a register
or a root gate near the pin and the partition's timing views, which the top was built
against, carry the real requirement at each pin. The earliest figures held everywhere (at
FF, inputs at least 11 ps and outputs at least -1 ps against -5 and -40).

The eastern partitions take their edges from the distribution registers in the west channel,
about 200 um away, and the configuration and readout requests fan out from the band to all
four partitions. Rather than let the top keep a contract that it does not meet, the budgets
were rewritten from these figures, rounded up with 30 to 70 ps to spare, and each group that
needs its own figure got one: ``rst``, ``ctl_gate_en``, the scan ports and ``scan_en``, which
both signed-off modes hold constant and which keeps the reset's 240 ps for layout.

A first rebuild with ``scan_en`` among the scan inputs at 620 ps left the partition's layout
with -49 ps on ``scan_en`` to the root gate's test enable, a path that neither signed-off mode
has, so ``scan_en`` went back to a budget of its own. With the table's budgets, the existing
partition layout already met every port group at SS but ``scan_out``, which the rebuild
repaired. Results are in signoff-02.

``make flat-timing-fault`` now plants three faults in copies of the constraints, and the
check must fail on each: a 500 ps clk (setup), partition 2's root gate slowed to 150 ps (its
clock spread) and an edge budget of 100 ps (that budget).
