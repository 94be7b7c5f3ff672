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

Both levels pass the sign-off command: `mte_part` ends its whole run with SIGNOFF PASS
(run part-06) and `mte_top`, with the partition's run as its level below, ends with SIGNOFF
PASS too (run top-05), and flat timing across the hierarchy passes (run flat-01). The
design is still **not signed off**, because two of the project's own checks that the
requirements add to the command are not written yet: the idle and partial-load power
ratios, and the drop of both levels added at 1.25 times full load. They stand in `signoff/pending`, with the
partition's port budget for the edge stream, which does not yet match what the top
delivers. The RTL is not frozen.

Figures come from the runs named in the last column, recorded in [runs/](runs/runs.rst).
Part-06 ran on commit 2d97271 and top-05 on commit a04bec9; later commits up to this
README's changed no RTL and no layout.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.8889 ns | +25.3 ps | +54.1 ps | part-06, top-05 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +4.3 ps | +10.4 ps | part-06, top-05 |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| clock skew | 80 ps in a partition, 100 ps flat | 10.8 ps | 80.8 ps flat at SS, over 15,239 register clock pins | part-06, flat-01 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +25.3 ps, hold +10.4 ps | flat-01 |
| clock slew at TT | <= 60 ps | 32.6 ps | 52.2 ps | part-06, top-05 |
| SLVT share, flops LVT or RVT | <= 25% | 7.8% | 6.2% | Vt check on the routed layouts |
| scan chains | <= 500 flops | 8 x 354 | 8 x 435, 428, 85 (pclk) | scan shift on the routed netlists |
| static drop at workload power | 0.4% partition, 2.0% top | 0.336% VDD, 0.331% VSS | 1.76% VDD, 1.97% VSS | part-06, top-05 |
| drop of both levels at 1.25 x full load | <= 3% per rail | not computed | | open |
| standard-cell power in idle, partial load | <= 15%, <= 40% of full | not measured | | open |
| power over the steady workload | | 20.9 mW (14.0 mW SRAM) | 100.7 mW with four partitions | part-06, top-05 (estimates) |
| partition utilization at floorplan | 53% | 53.1% | | trial-02 |
| channels | <= 10 um | | 9.972 to 9.990 um | trial-02 |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | part-06, top-05 |
| cells (ceiling 44,000 and 28,000; plan 22,000 and 14,000) | | 11,966 at synthesis | 11,802 own at synthesis | trial-01 |
| RTL coverage, lines and branches | >= 90% | 99.5%, 96.7% | 99.5%, 99.0% | part-06, top-05 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 80% | 97%, 90% | part-06, top-05 |

Power and drop rest on the SRAMs' typical-only views and the fixed SRAM figures of the
requirements, so they are estimates. The design is about half the planned cell count at
the largest legal `COLUMNS_PER_CYCLE`; runs/trial-01-synth.rst gives the counts.

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: bench, coverage and mutants at both levels, the partition through placement with its equivalence proof, both levels placed, floorplan, Vt, scan shift and reset checks with their planted faults, early sign-off of both levels |
| `make place-part`, `make place-top` | synthesis, floorplan and placement of each level |
| `make route-part`, `make route-top` | clock tree, routing, fill and GDS |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets |
| `make scan-shift-part`, `make scan-shift-top` | a pattern shifted through every scan chain |
| `make check-vt-mix-part`, `make check-vt-mix-top` | SLVT share and flop thresholds |
| `make xcheck` | four-state reset simulation |
| `make flat-timing` | flat timing and clock skew of both routed levels together |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `signoff run signoff/mte_part.toml` | sign-off of the partition, then `signoff/mte_top.toml` |

## Documents

- [Specification](doc/specification.rst): the design, its clocking, floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Runs](runs/runs.rst): each run that decided something.
