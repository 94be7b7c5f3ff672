Sign-off from a clean checkout at RTL freeze
============================================

``make signoff`` ran in a fresh clone of commit 297205c, with an empty ``build/`` and an
empty HOME, at the pinned thread counts. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on each level and then every check of the project's own, and took
41 minutes 18 s. It exited with an error because one own check failed on the listed miss,
after running all of them::

  SIGNOFF PASS mte_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SCAN SHIFT PASS   (partition and top, routed netlists)
  check_vt_mix: mte_part PASSED, mte_top PASSED
  XCHECK PASS
  check_floorplan: mte_part floorplan PASSED, mte_part placed PASSED, mte_top placed PASSED
  flat_timing: FAIL SS func u_part1 scan_outputs max 655.5 ps against a budget of 590 ps
  flat_timing: PASS SS shift, FF func, FF shift
  power_ratio: idle 12.8% of full load, limit 15%: pass
  power_ratio: partial 36.0% of full load, limit 40%: pass
  ir_total: VDD x1.25 2.636%, VSS x1.25 2.774%, limit 3%: PASS

The record check passed at both levels (19 and 21 figures within 2% of
``runs/signoff.csv``), and every figure equals part-07, top-06 and signoff-02: setup
+27.4 ps and +31.4 ps, hold +10.0 ps and +9.6 ps, drop 0.333% and 1.992%, power 21.14 mW
and 99.04 mW. The lock check is not applicable in a clone that has no locked limits beside
it; the working tree's runs compare them.
