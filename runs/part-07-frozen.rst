Sign-off of the partition at RTL freeze
=======================================

``signoff run signoff/mte_part.toml -j 8 --record`` ran on the layout that ``make
route-part`` built from commit 74be8f8 (the rewritten port budgets of flat-02 and the
fixed core), and renewed the partition's figures in ``runs/signoff.csv``. It took
8 minutes 24 s and ended::

  SIGNOFF PASS mte_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Changes since part-06
---------------------

* The port budgets were rewritten from the routed top (flat-02), so synthesis and layout
  closed against later arrivals and earlier captures. The worst path is now a scan output,
  whose budget went from 135 to 590 ps.
* The core is fixed at 119.178 x 79.380 um. Sized from each synthesis, it had shrunk by
  0.162 um with the new budgets, which moved the top's straps off its bump sites.
* Repair at the route stage left ``scan_out[5]`` on the net of its chain's last flop, which
  also feeds logic, and sign-off's ``port_buffers`` check failed. Every output whose net
  feeds logic now gets a buffer of its own after repair (34 here). A first version moved the
  port to the new net, which left the port's name on the logic's net: equivalence, loops and
  drivers then failed, and the driver and logic now move instead.

Figures
-------

==========================  ==============  ==============  ==============
figure                      limit           part-06         this run
==========================  ==============  ==============  ==============
setup slack, SS             >= 0            +25.3 ps        +27.4 ps
hold slack, FF              >= 0            +4.3 ps         +10.0 ps
clock skew                  <= 80 ps        10.8 ps         23.6 ps
clock slew, TT              <= 60 ps        32.6 ps         24.5 ps
port skew                                   n/a             13.9 ps
drop, worse rail            <= 0.4%         0.336%          0.333%
power (14.0 mW of SRAM)                     20.90 mW        21.14 mW
synthesized cells                           11,966          11,699
core utilization, routed                    55.9%           56.0%
coverage, lines/branches    >= 90%          99.5%, 96.7%    99.5%, 96.7%
mutants, all/control        >= 85%, 70%     100%, 80%       100%, 80%
==========================  ==============  ==============  ==============

Some lines of the report::

  PASS  slack        36 of 36 items passed, 63 s
  PASS  drc          3 of 3 items passed, 359 s
        note: the deck ran on 36 of the die's 117 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 500 s
  PASS  mutants      2 of 2 items passed, 412 s
        note: survivor 95 (control): rtl/mte_fail_acc.sv:242: 'update_address[bank] == lookup_address[bank]' stuck at 0

The DRC deck ran on a sample of windows, as the command does at this size, and the four
surviving control mutants are the same as in part-06.
