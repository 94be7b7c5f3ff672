# Sanfordite-MTE

Sanfordite-MTE is the logic-channel mask-test rasterizer of a 16-channel mixed-signal
oscilloscope's acquisition ASIC, built in the ASAP7 kit for 1.125 GHz. In every cycle it
takes up to four timestamped edges on each of 16 logic channels, places them on a
1,024-column display grid, checks each channel's levels and edges against a mask, raises a
per-channel fail flag to the trigger block ten cycles after the edges arrive, and counts
failures per column and channel in 16-bit saturating counters that software reads out as a
raster. The top level `mte_top` holds four copies of the hardened partition `mte_part`,
each checking four channels, and the spine logic between them.

![The routed top level: four partitions, the spine band with the two log SRAMs, and the edge-input registers in the west channel](doc/images/mte_top_routed.png)

## Status

**The RTL is frozen.** It was frozen after the first full pass through layout and
sign-off, with the top's register-group clock gates that the power ratios called for
(run power-01). An RTL change now needs a reason from a report, a review finding or a
failing test, recorded in [runs/](runs/runs.rst).

Both levels pass the sign-off command on the frozen layouts: `mte_part` ends its run with
SIGNOFF PASS (run part-07) and `mte_top`, with that run as its level below, ends with
SIGNOFF PASS too (run top-06). The project's own checks on the same layouts pass, all but
one (run signoff-02): flat timing, the partitions' clock spread, the idle and
partial-load power ratios, the drop of both levels at 1.25 times full load, scan shift
through every chain, the Vt mix, the floorplan and scan targets and the four-state reset
check. Each of them was seen to fail on a planted fault.

Open, in `signoff/pending`:

- The partition's scan outputs: the routed top takes 655.5 ps after `u_part1`'s scan
  output pins against the partition's budget of 590 ps. Only the `func` mode, in which no
  chain shifts, times them at the functional period. Flat timing across the hierarchy
  passes, and shift meets its 10 ns period by more than 9 ns.

Power and drop rest on the SRAMs' typical-only views and the fixed SRAM figures of the
requirements, so they are estimates. The design is about half the planned cell count at the
largest legal `COLUMNS_PER_CYCLE`; runs/trial-01-synth.rst gives the counts.

Part-07 and top-06 ran on layouts built from commit 74be8f8, and signoff-02's checks on the
same layouts with the scripts of commit 297205c. Later commits changed no RTL, constraint or
layout script.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.8889 ns | +27.4 ps | +31.4 ps | part-07, top-06 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +9.6 ps | part-07, top-06 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +28.3 ps, hold +9.9 ps | signoff-02 |
| clock skew | 80 ps in a partition, 100 ps flat | 23.6 ps; 24.8 ps in each copy, flat | 86.0 ps flat at SS over 15,239 register clock pins | part-07, signoff-02 |
| port registers' clock skew | <= 44.4 ps | 13.9 ps | 43.4 ps | part-07, top-06 |
| clock slew at TT | <= 60 ps | 24.5 ps | 43.2 ps | part-07, top-06 |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load | | 4.51 of 35.23 mW, 12.8% | signoff-02 |
| standard-cell power, one partition active | <= 40% of full load | | 12.68 mW, 36.0% | signoff-02 |
| static drop at workload power | 0.4% partition, 2.0% top | 0.333% | 1.992% | part-07, top-06 |
| drop of both levels at 1.25 x full load | <= 3% per rail | | VDD 2.636%, VSS 2.774% | signoff-02 |
| partition port budgets | partition's SDC | | all groups but `scan_out` (655.5 against 590 ps) | signoff-02 |
| power over the steady workload | | 21.14 mW (14.03 mW SRAM) | 99.04 mW with four partitions | part-07, top-06 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 7.2% | 4.8% | signoff-02 |
| scan chains | <= 500 flops | 8 x 354 | 8 x 435, 428, 85 (pclk) | signoff-02, routed netlists |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | part-07, top-06 |
| RTL coverage, lines and branches | >= 90% | 99.5%, 96.7% | 99.6%, 95.8% | part-07, top-06 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 80% | 96.7%, 90% | part-07, top-06 |

The die and the partition are fixed with the RTL:

| level | outline | area | utilization |
|---|---|---|---|
| `mte_top` | 276.960 x 235.434 um | 65,206 um2 | 71.7% of the core, routed |
| `mte_part` | 123.498 x 83.700 um, core 119.178 x 79.380 um | 10,337 um2 | 52.9% at floorplan, 56.0% routed |

Cells: 11,699 in the partition and 11,807 in the top's own logic at synthesis, 58,551 in
all levels together.

## Layouts and maps

![The routed partition: the accumulator banks in facing pairs along the north edge, the two mask banks west of the centre, the edge pins on the west side and the band pins on the south side](doc/images/mte_part_routed.png)

Static drop at the full-load workload's power, SS, worst drop per 1 um bin from dark blue (0)
to red (the level's sign-off limit: 0.4% in the partition, 2.0% at the top); grey bins hold
no supply pin, and the top lumps each partition's and each SRAM's current at one node:

| | VDD | VSS |
|---|---|---|
| `mte_part` | ![](doc/images/ir_mte_part_VDD.png) | ![](doc/images/ir_mte_part_VSS.png) |
| `mte_top` | ![](doc/images/ir_mte_top_VDD.png) | ![](doc/images/ir_mte_top_VSS.png) |

The pictures and maps come from the layouts of part-07 and top-06 (`make pictures`,
`make ir-total`).

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: bench, coverage and mutants at both levels, the partition through placement with its equivalence proof, both levels placed, floorplan, Vt, scan shift and reset checks with their planted faults, early sign-off of both levels |
| `make signoff` | both levels from the checkout to GDS, the sign-off command on each, then every check of the project's own; fails if any of them fails |
| `make route-part`, `make views-part`, `make route-top` | the partition to GDS, its abstract and timing views, the top to GDS |
| `make place-part`, `make place-top` | synthesis, floorplan and placement of each level |
| `make flat-timing` | flat timing, clock spread and partition port budgets of both routed levels |
| `make power-ratio` | standard-cell power of the three workloads at SS and the idle and partial ratios |
| `make ir-total` | the drop of both levels added at 1.25 times full load, with maps |
| `make scan-shift-part`, `make scan-shift-top` | a pattern shifted through every scan chain |
| `make check-vt-mix-part`, `make check-vt-mix-top` | SLVT share and flop thresholds |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets |
| `make xcheck` | four-state reset simulation |
| `make flat-timing-fault`, `make power-ratio-fault`, `make ir-total-fault` | each check on its planted faults, after `make signoff` |
| `make pictures` | pictures of both routed levels |
| `signoff run signoff/mte_part.toml` | sign-off of the partition, then `signoff/mte_top.toml` |

`make signoff` from a clean checkout of 297205c took 41 minutes and gave the same figures as
part-07, top-06 and signoff-02; it exits with an error on the listed miss after running every
check (run signoff-03).

## Documents

- [Specification](doc/specification.rst): the design, its clocking, floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Runs](runs/runs.rst): each run that decided something.
