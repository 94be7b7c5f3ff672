Closure sign-off, recorded
==========================

Both levels were rebuilt from the closure scripts (the tree of commit f437e47 with the log
SRAM and test changes that followed it) and signed off with ``--record``:
``signoff run signoff/mte_part.toml --record -j 8``, then ``signoff run signoff/mte_top.toml
--record -j 12``. The partition's layout came out the same as part-07, so its figures moved
only where its constraints and feed points changed.

The partition ended with SIGNOFF PASS. The top ended with SIGNOFF FAIL on one item::

  FAIL  crossings    4 of 5 items passed, 145 s
        fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[41]
        (asynchronous) to u_part3.scan_in[7] (clk).

The func mode's false path on the scan inputs makes them asynchronous inputs for the
crossing check, and the partitions' scan inputs are macro pins whose scan flops it cannot
see. They are now listed with scheme ``other`` and their reason (flat-03), and
``--only crossings`` passed (6 of 6 items, with ``other/scan_in`` printed as listed and not
verified). Every other check of the top passed, and its figures were recorded. The project's
own checks then passed on the same layouts: ``make flat-timing``, ``make ir-total`` and
``make handoff``.

=====================================  ===========  ===========  ===========  ===========
figure                                 part-07      closure      top-06       closure
=====================================  ===========  ===========  ===========  ===========
setup slack, SS                        +27.4 ps     +27.4 ps     +31.4 ps     +59.4 ps
hold slack, FF                         +10.0 ps     +10.0 ps     +9.6 ps      +11.8 ps
port register skew                     13.9 ps      13.9 ps      43.4 ps      19.1 ps
clock slew, TT                         24.5 ps      24.5 ps      43.2 ps      50.1 ps
drop, worse rail                       0.333%       0.318%       1.992%       1.399%
power                                  21.14 mW     21.14 mW     99.04 mW     93.11 mW
mutants, all / control                 100 / 80%    100 / 85%    96.7 / 90%   96.7 / 90%
coverage, lines / branches             99.5/96.7%   100/98.9%    99.6/95.8%   99.6/95.8%
exceptions / excepted endpoints        2 / 0        4 / 16       8 / 332      10 / 416
die area (goal)                        10,337       10,337       65,206       65,206
=====================================  ===========  ===========  ===========  ===========

Own checks on the same layouts:

::

  flat_timing: PASS SS func   (setup +29.7 ps, clk arrival spread 70.4 ps)
  flat_timing: PASS FF func   (hold +10.0 ps)
  ir_total: VDD sum 8.965 mV (1.423%), x1.25 11.206 mV (1.779%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.953 mV (1.580%), x1.25 12.441 mV (1.975%), limit 18.900 mV: PASS
  handoff: views of mte_part mte_top in build/handoff, read back at slow typical fast

The die area goals (at most 10,340 and 65,210 um2) passed at both levels.
