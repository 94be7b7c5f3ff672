Sign-off of the top at RTL freeze
=================================

``signoff run signoff/mte_top.toml -j 8 --record`` ran on the layout that ``make route-top``
built from commit 74be8f8 and the partition of part-07, and renewed the top's figures in
``runs/signoff.csv``. It took 16 minutes 49 s and ended::

  SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Changes since top-05
--------------------

* The readout, register file and event log gate their register groups (power-01), which
  adds 14 clock gates to the top's tree.
* With the log's registers gated, the nearest free-running register to one log SRAM was on
  ``pclk``, and the flow hung the SRAM's clock on the APB clock. The gate-level runs then
  read every log entry as zero, and equivalence and crossings failed. The search now takes
  only leaves that ``clk`` reaches through buffers.
* The first build at this RTL failed the port registers' skew limit (47.7 ps against
  44.4 ps at SS): one branch buffer at the south end of the west column drove four leaves
  beside it and two 86 um away, which clocked 44 edge input registers 50 ps after the rest.
  Such leaves now hang on the net above when its driver is nearer (five here), and the port
  skew is 43.4 ps.

Figures
-------

==========================  ==============  ==============  ==============
figure                      limit           top-05          this run
==========================  ==============  ==============  ==============
setup slack, SS             >= 0            +54.1 ps        +31.4 ps
hold slack, FF              >= 0            +10.4 ps        +9.6 ps
clock skew, top registers                   77.3 ps         79.6 ps
port skew                   <= 44.4 ps      27.5 ps         43.4 ps
clock slew, TT              <= 60 ps        52.2 ps         43.2 ps
drop, worse rail            <= 2.0%         1.972%          1.992%
power, four partitions in   estimate        100.69 mW       99.04 mW
top cells at synthesis                      11,859          11,807
all levels' cells                           59,631          58,551
core utilization, routed                    71.8%           71.7%
coverage, lines/branches    >= 90%          99.5%, 99.0%    99.6%, 95.8%
mutants, all/control        >= 85%, 70%     96.7%, 90%      96.7%, 90%
==========================  ==============  ==============  ==============

The drop is within 0.008 points of its limit and the port skew within 1 ps, so both are
watched in any later change to the top's tree or grid. Some lines of the report::

  PASS  clocks       16 of 16 items passed, 412 s
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 135 of the die's 672 windows; --seed draws others
        note: 181814 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 450 points of power.sources
