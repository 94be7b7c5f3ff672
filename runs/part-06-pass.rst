Sign-off of the partition passes
================================

``signoff run signoff/mte_part.toml -j 8`` ran on commit 2d97271, on the layout of
part-05, which that commit did not change: the synthesized netlist came out identical
(11,966 cells), so no stage after synthesis ran again. The run took 9 minutes 25 s and
ended::

  SIGNOFF PASS mte_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Cause of the last open item
---------------------------

Part-05 was open on gate-level simulation alone. From a random start state the top's
readout assertion ``output_held`` failed at the second clock edge. The reset synchronizer
retimes its assertion through two plain flops, so the synchronous reset reaches the
registers only at the second or third edge, and a random value of ``rst`` before then let
the assertion run. Its ``$past`` terms then reached back to random state before the
reset. Every RTL assertion is now enabled by an assertion-only flag that is set one cycle
after ``rst`` is seen high. Synthesis drops the flag. A first try, with the flag set on
the edge where ``rst`` is seen, still failed, because ``$past`` reached the cycle before
that edge.

Figures
-------

==========================  ==============  ==============
figure                      part-05         this run
==========================  ==============  ==============
setup slack, SS             +25.3 ps        +25.3 ps
hold slack, FF              +4.3 ps         +4.3 ps
clock skew                  10.8 ps         10.8 ps
drop, VDD                   0.336%          0.336%
power (14.0 mW of SRAM)     20.9 mW         20.9 mW
gate-level runs             open            pass
mutants, all / control      90% / 55%       100% / 80%
lines / branches            98.9 / 95.2%    99.5 / 96.7%
==========================  ==============  ==============

Power and drop rest on the SRAMs' typical-only views and the fixed SRAM figures, so they
are estimates. Antenna rules do not exist in the kit, and the configuration freezes
nothing and lists no planted fault.
