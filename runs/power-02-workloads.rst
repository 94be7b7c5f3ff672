Power and drop of the three workloads
=====================================

``make power-workloads`` ran on the signed-off layouts of commit 74be8f8 (part-07 and top-06)
with their SS parasitics, three threads at a time, in about 24 minutes. It reran the ratio
check into its own folder, priced every instance of each power window in the router's timer,
gave the SRAMs their fixed power where their clock runs, and solved both rails of each level
in OpenROAD's power-grid analysis from the sign-off configuration's feed points. The figures
and maps are in Power and drop by workload. It ended::

  power_ratio: idle 12.8% of full load, limit 15%: pass
  power_ratio: partial 36.0% of full load, limit 40%: pass
  power_summary: workload VDD sum 13.026 mV, x1.25 16.283 mV (2.585%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 13.974 mV, x1.25 17.468 mV (2.773%), limit 18.900 mV: PASS
  power_summary: idle VDD sum 4.345 mV, x1.0 4.345 mV (0.690%), limit 18.900 mV: PASS
  power_summary: idle VSS sum 9.212 mV, x1.0 9.212 mV (1.462%), limit 18.900 mV: PASS
  power_summary: partial VDD sum 12.874 mV, x1.0 12.874 mV (2.043%), limit 18.900 mV: PASS
  power_summary: partial VSS sum 11.283 mV, x1.0 11.283 mV (1.791%), limit 18.900 mV: PASS
  power_summary: PASS

The ratio check's windows were those of its own run (148,399 to 150,235 ns, 279 to 3,839 ns
and 37,589 to 38,969 ns), and its standard-cell power matched to the microwatt. In partial load
the bench enabled ``u_part3``, whose ten banks were the only partition banks clocked. In idle
the log banks were clocked but not accessed, and they count at their figure.

Before the workload runs were made, the drop analysis was checked against the sign-off runs:
with sign-off's own instance power of full load it gave 2.086 and 1.431 mV in the partition and
11.186 and 12.541 mV at the top (VDD, VSS), against 2.100, 1.430, 11.184 and 12.552 mV. The
router's own power-grid solver, on the same inputs, gave 2.1 mV on the partition's VSS where
sign-off gives 1.43 mV, and 4 mV at the top's partition pins where sign-off gives 11 mV, so
OpenROAD's solver, which sign-off runs, was used.

============================  =====================  =====================
full load                     sign-off (part-07,     this run
                              top-06)
============================  =====================  =====================
partition power               21.14 mW (u_part0)     21.24 mW (u_part3)
die power                     99.04 mW               94.03 mW
partition drop VDD, VSS       2.100, 1.430 mV        2.083, 1.429 mV
top drop VDD, VSS             11.184, 12.552 mV      10.943, 12.545 mV
sum at 1.25 x, VDD            2.636%                 2.585%
sum at 1.25 x, VSS            2.774%                 2.773%
============================  =====================  =====================

The die power differs mostly because the top's sign-off run reads the log banks' own Liberty
power (3.15 mW each) on top of their 1.4 mW, and because its top cells take 5.35 mW against
6.76 mW in the timer, which sees the partitions' netlists at their pins.

``make power-workloads-fault`` planted a 25 mV drop on one top VSS pin in full load and was
caught::

  power_summary: FAIL workload VSS 33.036 mV over 18.900 mV

Not checked: whether the sign-off command expands a ``[vars]`` entry in ``[power] workload``
(``signoff validate`` accepts such a file but runs nothing), the SRAMs' real power, which
the fixed figures stand in for, and leakage of stopped banks. Partial load was run with one
seed, which enables ``u_part3`` only.
