make signoff from a clean checkout
==================================

Commit 25ffce7 was cloned into an empty folder, its ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff`` run once under ``/usr/bin/time -v``. It ended with exit
status 0 after 45 min 36 s of wall-clock time, with at most 6.9 GB resident.

=====================================  ========  ==============================================
step                                   ended     result
=====================================  ========  ==============================================
synthesis to GDS, partition            06:46:20  11,709 cells from synthesis, 0 antenna
                                                 violations after detailed routing
partition timing views, one a corner   06:46:26  slow, typical, fast
top to GDS                             06:47:44
``signoff run`` on ``mte_part``        06:55:35  SIGNOFF PASS, 29 passed
``signoff run`` on ``mte_top``         07:09:47  SIGNOFF PASS, 30 passed
scan shift, Vt mix, reset, floorplan   07:10     every check PASSED
flat timing                            07:10     PASS at SS and FF, ``func`` and ``shift``
power-workloads                        07:29:48  PASS (run power-03-closure)
ir-total                               07:30     PASS
handoff                                07:31:24  views written and read back
=====================================  ========  ==============================================

The synthesis log counts 11,709 cells, the sign-off command's ``synth_cells`` 11,699 and its
``logic_cells`` 11,689 in the partition. Every figure of both sign-off runs equals run
signoff-04-closure, which was made from the same scripts on another checkout: the layouts
came out the same.

::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check_vt_mix: pass SLVT share 7.2%, at most 25%                      (mte_part)
  check_vt_mix: pass SLVT share 8.4%, at most 25%                      (mte_top)
  flat_timing: SS func setup WNS 29.7 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 70.4 ps over 15239 register clock pins, 11328 in the partitions
  flat_timing: FF func hold WNS 10.0 ps, 0 violating endpoints
  power_ratio: idle 13.6% of full load, limit 15%: pass
  power_ratio: partial 36.6% of full load, limit 40%: pass
  power_summary: workload VDD sum 9.132 mV, x1.25 11.415 mV (1.812%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.970 mV, x1.25 12.462 mV (1.978%), limit 18.900 mV: PASS
  ir_total: VDD sum 8.965 mV (1.423%), x1.25 11.206 mV (1.779%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.953 mV (1.580%), x1.25 12.441 mV (1.975%), limit 18.900 mV: PASS
  handoff_check: mte_part abstract 426 of 426 terminals compared, 454 pin shapes
  handoff_check: mte_top abstract 768 of 768 terminals compared, 876 pin shapes
  handoff: views of mte_part mte_top in build/handoff, read back at slow typical fast

===============================  ==============  ==============
figure                           mte_part        mte_top
===============================  ==============  ==============
setup slack, SS                  +27.4 ps        +59.4 ps
hold slack, FF                   +10.0 ps        +11.8 ps
clock skew                       23.6 ps         66.3 ps
port register skew               13.9 ps         19.1 ps
clock slew, TT                   24.5 ps         50.1 ps
drop, worse rail                 0.318% (VDD)    1.399% (VSS)
power                            21.14 mW        93.11 mW
mutants, all / control           100 / 85%       96.7 / 90%
coverage, lines / branches       100 / 98.9%     99.6 / 95.8%
exceptions / excepted endpoints  4 / 16          10 / 416
die area (goal)                  10,337 um2      65,206 um2
===============================  ==============  ==============

The checks' planted faults (``make ir-total-fault power-workloads-fault handoff-fault`` and
``make flat-timing-fault``) were run afterwards on the same build, and each check failed on
its fault with the lines that run release-01 gives. ``make power-ratio-fault`` looked for the
logs of a stand-alone ratio run, which ``make signoff`` no longer makes, and stopped without
them; commit 3d7ff66 points it at the ratio run of ``make signoff``, and it then caught its
fault on this build. ``signoff run --release`` passed at both levels on this build too, and
seeds 11 to 14 of the DRC check found no marker outside the stock rules.
