Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 5933644, with an empty ``build/`` and an
empty HOME, at 8 threads. It rebuilt both levels from the RTL (synthesis, floorplan,
placement, clock tree, routing, fill and GDS of the partition, the partition's abstract and
three timing views, each corner in a session of its own, then the top), ran the sign-off
command on each level and then the project's own checks on the routed layouts. It took
33 minutes and exited 0::

  SIGNOFF PASS mte_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SCAN SHIFT PASS   (partition, routed netlist)
  SCAN SHIFT PASS   (top, routed netlist)
  XCHECK PASS
  flat_timing: PASS SS func, SS shift, FF func, FF shift

The lock check is not applicable in a clone that has no locked limits beside it; the
working tree's runs compare them.

Every figure came out equal to the runs that signed off before (part-06 and top-05), so
the flow repeats exactly with its thread counts pinned:

=====================  ===========  ===========
figure                 mte_part     mte_top
=====================  ===========  ===========
setup slack, SS        +25.3 ps     +54.1 ps
hold slack, FF         +4.3 ps      +10.4 ps
clock skew             10.8 ps      77.3 ps
clock slew, TT         32.6 ps      52.2 ps
drop                   0.336%       1.972%
power                  20.90 mW     100.69 mW
synthesized cells      11,956       11,859
die area               10,337 um2   65,206 um2
=====================  ===========  ===========

The checks that this run did not yet have (power ratios, summed drop, partition skew and
port budgets) came later: see power-01, flat-02 and signoff-02.
