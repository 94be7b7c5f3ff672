Power and drop of the three workloads, closure layouts
======================================================

``make power-workloads`` ran inside ``make signoff`` from a clean checkout of commit 25ffce7
(run signoff-05-clean), on the layouts that signed off there, with their SS parasitics and
three threads, in about 20 minutes. The tables of the power page (Power and drop by workload)
were then written again from the same results with the run's name in their titles::

  python3 scripts/power_summary.py --runs build/pw/runs --ratio-log build/pw/ratio/ratio.log \
    --supply 0.63 --maps /tmp/maps03 --table build/pw/power_table_03.rst --run power-03-closure

That second call gave the same verdicts, and its twelve maps were byte for byte those that
``make power-workloads`` had written into doc/images. It ended::

  power_ratio: idle 13.6% of full load, limit 15%: pass
  power_ratio: partial 36.6% of full load, limit 40%: pass
  power_summary: workload VDD sum 9.132 mV, x1.25 11.415 mV (1.812%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.970 mV, x1.25 12.462 mV (1.978%), limit 18.900 mV: PASS
  power_summary: idle VDD sum 5.299 mV, x1.0 5.299 mV (0.841%), limit 18.900 mV: PASS
  power_summary: idle VSS sum 6.513 mV, x1.0 6.513 mV (1.034%), limit 18.900 mV: PASS
  power_summary: partial VDD sum 8.790 mV, x1.0 8.790 mV (1.395%), limit 18.900 mV: PASS
  power_summary: partial VSS sum 8.944 mV, x1.0 8.944 mV (1.420%), limit 18.900 mV: PASS
  power_summary: PASS

Against run power-02-workloads (the frozen layouts of commit 74be8f8), the top's grid now
lays M7 straps every 5 um over the partitions, and its tree and input-port hold repair
changed (run top-07-margin). Both runs count the log banks at 1.4 mW each. The top's own
cells rose from 6.76 to 7.16 mW in full load and from 3.91 to 4.25 mW in idle, and the idle
ratio with them from 12.8% to 13.6%. The instance power of run power-02 was not kept, so the
share of each change in the rise was not measured.

======================================  ===================  ===================
full load                               power-02 (74be8f8)   power-03 (25ffce7)
======================================  ===================  ===================
partition power, u_part3                21.24 mW             21.24 mW
top cells                               6.76 mW              7.16 mW
die power                               94.03 mW             94.43 mW
partition drop VDD, VSS                 2.08, 1.43 mV        2.00, 1.15 mV
top drop VDD, VSS                       10.94, 12.54 mV      7.13, 8.82 mV
sum at 1.25 x, VDD                      2.585%               1.812%
sum at 1.25 x, VSS                      2.773%               1.978%
idle, cells against full load           12.8%                13.6%
partial, cells against full load        36.0%                36.6%
======================================  ===================  ===================

The sign-off runs of the same layouts give the top 93.11 mW and drops of 6.961 and 8.815 mV
(VDD, VSS), and the partition 2.004 and 1.138 mV; ``make ir-total`` adds them to 1.779% and
1.975% at 1.25 times full load. The top's own cells take 5.74 mW there, because the sign-off
command times the top with the partitions' timing models and does not count the boundary
nets' switching inside them.

``make power-workloads-fault`` and ``make power-ratio-fault`` were run on the same build
afterwards and caught their planted faults (run release-01). Not checked, as before: the
SRAMs' real power, the leakage of stopped banks, and partial load with other seeds than 1.
