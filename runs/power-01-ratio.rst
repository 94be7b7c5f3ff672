Idle and partial-load power before clock gating in the top
==========================================================

``make power-ratio`` ran the routed netlists of commit 5933644 (the layouts of signoff-01)
through the bench in the simulator, with every cell and net traced over each test's power
window, and read each window's activity, both levels' SS parasitics and the SS Liberty into
the timer. Standard-cell power leaves out the SRAMs, whose power the requirements fix.

==========  ==============  ================  ========  =======
workload    bench test      window            power     ratio
==========  ==============  ================  ========  =======
full load   workload        148,399-150,235   36.96 mW
idle        idle            279-3,839         7.36 mW   19.9%
partial     partial (p3)    37,589-38,969     15.18 mW  41.1%
==========  ==============  ================  ========  =======

Both ratios failed, against 15% and 40%. The partitions behaved as planned: with their
root gates off, all four together took 0.66 mW in idle and no partition register saw a
clock edge. The top took 6.70 mW, and 2,944 of its 4,000 register clock pins toggled.

Where the top's idle power went, by unit (standard cells, mW):

==============  =====  =========  ============================================
unit            idle   full load  registers
==============  =====  =========  ============================================
clock tree      1.63   1.99
u_readout       1.33   1.33       1,232, of which 1,040 hold the output FIFO
u_edge_in       0.96   1.74       1,093, the input registers run in idle
u_regs          0.40   0.40       372
u_framer        0.37   0.39       346
u_event_log     0.33   0.35       305
==============  =====  =========  ============================================

The readout, the register file and the event log hold still in idle and during records,
but their load-enabled registers were clocked every cycle. Their data flops alone took
1.9 mW of the idle power, and their share of the clock tree about 0.6 mW more.

RTL change
----------

Each load-enabled register group of these three units now has its own clock gate, whose
enable is exactly the group's load condition (with the reset where the group has one), so
no register changes value in any cycle where it did not before:

===========  ==========================================================  =======
unit         groups                                                      flops
===========  ==========================================================  =======
u_readout    output FIFO, skid word, output data, request column          1,181
u_regs       access capture, decode, settings, mask staging, mask read,   352
             acknowledge data
u_event_log  record number, status counters, entry, entry reads          223
===========  ==========================================================  =======

The skid register now loads only on a FIFO pop, not in every cycle where it is empty: it
is read only while its valid flag is set, which needs a pop in the cycle that sets it. The
14 new gates take ``scan_en`` as their test enable, like the band gates. The bench passed
unchanged (16 of 16 items, coverage 3 of 3). The result is in signoff-02.
