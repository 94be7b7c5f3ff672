Coupled timing at 0.800 ns
==========================

Sign-off times every wire with its coupling capacitance counted to ground. This run times
both levels with the router's own model of switching neighbours as well, on sign-off's
extraction (``make coupled-timing``, ``tools/coupled_timing.tcl``): setup at SS and hold at FF
in ``func``, the partition alone and the top flat with its four partition copies. The model
makes a late edge later and an early one earlier by each net's share of coupled wire and the
edges' slews.

The first layouts at 0.800 ns were those of commit fe4acbc, without spare cells, built with
``make route-part route-top`` and extracted by
``signoff run ... --only slack,clocks,sdc,electrical``. The check then ran on those
parasitics with ``XTALK_*_PARASITICS`` pointed at them. The layouts with the repair are those
of ``make signoff`` on commit 3ce0900 (run release-07).

Before the repair
-----------------

Without coupling both levels closed. With it, setup missed at both levels and hold at both::

  coupled_timing: mte_part setup SS func worst -38.2 ps coupled, 26.6 ps uncoupled, difference -64.8 ps; 27 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_part hold FF func worst -3.7 ps coupled, 9.1 ps uncoupled, difference -12.8 ps; 10 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_top setup SS func worst -56.9 ps coupled, 26.6 ps uncoupled, difference -83.5 ps; 516 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_top hold FF func worst -3.8 ps coupled, 11.2 ps uncoupled, difference -14.9 ps; 32 endpoints under 0 coupled, 0 uncoupled

The victims were long nets with a large coupled share and a weak driver. In the partition
``net25`` slowed four paths by 57.5 ps (3.62 of 9.43 fF coupled) and ``_08514_`` three by
41.2 ps (59% coupled). The hold victims were the partition's edge input nets behind their
input buffers (``input_net2331``, 60% coupled, 16.2 ps earlier) and the hold buffer chains
behind them (``_03498_``, 23.9 ps earlier). At the top the same partition nets led, joined
by the top's ``_05026_`` (+52.1 ps, 58% coupled) and ``net1815`` (+41.6 ps, 61%).

Cause and fix
-------------

The repair at the route stage sized and buffered against sign-off's uncoupled timing, so
nothing looked at these nets. Each route stage now repairs with coupling counted: the
repair on the global routes times with the model, and a second repair on the detailed
routes times on the router's extraction with it, with a hold margin of 2 ps. The hold
margins on the global routes fall from 10 and 15 ps to 4 and 6 ps, because the timing counts
what neighbours take. The router's crosstalk cures, which buffer every net that a neighbour
could disturb, stay off as in release 1.2. The fix is a stronger driver or a buffer on the
victims that miss, which is what the repair chooses.

After the repair
----------------

With the repair both levels pass, setup at SS and hold at FF (``make coupled-timing`` inside
``make signoff``)::

  coupled_timing: mte_part setup SS func worst 38.9 ps coupled, 62.0 ps uncoupled, difference -23.0 ps; 0 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_part hold FF func worst 2.1 ps coupled, 8.2 ps uncoupled, difference -6.1 ps; 0 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_top setup SS func worst 21.0 ps coupled, 49.8 ps uncoupled, difference -28.7 ps; 0 endpoints under 0 coupled, 0 uncoupled
  coupled_timing: mte_top hold FF func worst 5.9 ps coupled, 8.2 ps uncoupled, difference -2.3 ps; 0 endpoints under 0 coupled, 0 uncoupled

===============================================  ================  ================
figure                                           before (fe4acbc)  after (release)
===============================================  ================  ================
partition setup SS, coupled and sign-off         -38.2, +26.6 ps   +38.9, +62.0 ps
partition hold FF, coupled and sign-off          -3.7, +9.1 ps     +2.1, +8.2 ps
top flat setup SS, coupled and sign-off          -56.9, +26.6 ps   +21.0, +49.8 ps
top flat hold FF, coupled and sign-off           -3.8, +11.2 ps    +5.9, +8.2 ps
endpoints under 0 with coupling, part and top    37, 548           0, 0
partition design area at the route stage         5,325 um2         5,419 um2
top design area at the route stage               45,816 um2        45,937 um2
===============================================  ================  ================

The partition's area also holds its 192 spare cells, so the repair costs well under the
1.8% that the table shows. The worst victims left are the partition's edge input nets
(``input_net2252``, 71% coupled, 36.6 ps later on a path with room) and, for hold,
``input_net2331`` (41% coupled, 15.6 ps earlier), whose paths keep 2.1 ps. The difference
between the coupled and the sign-off figure is 23.0 and 6.1 ps in the partition and 28.7 and
2.3 ps flat at the top.

``make coupled-timing-fault`` doubles the coupling capacitances of the ten nets that slow the
partition's worst coupled paths most and must see the check fail on the coupled setup figure,
at least 20 ps under the figure without the fault. It runs among the release's planted
faults (``make release``).

Not checked
-----------

Only ``func`` was timed with coupling. Shift runs at 10 ns and its hold is the same data
paths at FF, which the hold figures above bound. The model's figure rests on each net's
share of coupled wire more than on its neighbours' timing windows (tools/README.rst).
