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

**Release 1.0** is the commit tagged `release-1.0` (release notes in
[doc/release-1.0.rst](doc/release-1.0.rst)). **The RTL is frozen**, and an RTL change needs a
reason from a report, a review finding or a failing test, recorded in [runs/](runs/runs.rst).

`make signoff` from a clean checkout of commit 588c7d7 rebuilt both levels to GDS and judged
them in 46 min 17 s (run release-01). `mte_part` ended with SIGNOFF PASS, and `mte_top`,
with that run as its level below, ended with SIGNOFF PASS too. Every check of the project's
own then passed on the same layouts, and `signoff/pending` is empty. `make release` followed:
`signoff run --release` passed at both levels, and the DRC check ran on four further draws of
windows at each level with no marker outside the stock classes, covering 69 of the
partition's 117 windows and 318 of the top's 672 in all. Closure since the freeze:

- The scan ports are timed for setup in `shift` alone at both levels, because no flop takes
  `scan_in` and nothing reads `scan_out` while `scan_en` is low. The sign-off equivalence
  proofs with `scan_en` = 0 stand behind the exception (run flat-03-scan-ports), and the
  bench drives every scan input at random in `func` in all runs but the power workloads, so
  the gate-level runs of both routed levels check it too (run scan-func-01).
- The top's grid lays M7 straps of each net every 5 um over the partitions, the clock tree
  keeps the buffer stage of a moved branch, the route stage repairs the input ports' hold
  against sign-off's earlier reference, and the log SRAMs count at their fixed figure alone.
  Drop 1.399% against 1.992% and port register skew 19.1 ps against 43.4 ps (run
  top-07-margin).
- One surviving mutant is caught by a new test. The other six change nothing that the top
  can show, and the bench checks each condition that keeps them hidden (run
  mutants-01-survivors).
- Power and drop of all three workloads, with their maps (doc/power.rst), the hand-off views
  of both levels read back in the timer (`make handoff`), and the integration notes
  (doc/integration.rst).

Still open, and not sign-off items:

- Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures, so they are
  estimates.
- The top's clock slew at TT rose from 43.2 ps to 50.1 ps (limit 60 ps). The distribution
  registers' leaf buffers stand in the band up to 40 um from them, because the west channel
  is full (run top-07-margin).
- The hand-off SPEF is the router's extraction, which gave the partition about 9% more
  capacitance than the sign-off command's own, and the top's timing models leave out its
  exceptions with `-through` or `-to` (doc/integration.rst).
- The DRC check runs the deck on sampled windows. The five draws of the release left 48 of
  the partition's 117 windows and 354 of the top's 672 unchecked by the deck (run
  release-01).
- Partial load was measured with one partition active (`u_part3`) and one seed.

Figures come from commit 588c7d7 (run release-01). Its layouts are byte for byte those of
commit 25ffce7 (runs signoff-04-closure and signoff-05-clean), which gave the same figures,
and the commits after 588c7d7 change documents and records alone.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.8889 ns | +27.4 ps | +59.4 ps | release-01 |
| hold slack at FF, 8 ps uncertainty | >= 0, and no worse than at freeze | +10.0 ps | +11.8 ps | release-01 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +29.7 ps, hold +10.0 ps | release-01 |
| clock skew | 80 ps in a partition, 100 ps flat | 23.6 ps; 24.8 ps in each copy, flat | 70.4 ps flat at SS over 15,239 register clock pins | release-01 |
| port registers' clock skew | <= 44.4 ps (aim 40 ps) | 13.9 ps | 19.1 ps | release-01 |
| clock slew at TT | <= 60 ps | 24.5 ps | 50.1 ps | release-01 |
| top port budgets, func: edge in 355 ps, trig out 400 ps, readout 445 ps, APB 4.5 ns | slack >= 0 | | setup +80.6, +127.5, +83.3 (ready +106.7), +4,644.6 ps; hold +18.9, +66.7, +25.8, +16.0 ps | release-01, flat |
| top port budgets, shift: scan in and out 4 ns | slack >= 0 | | setup +5,349.1 and +5,321.0 ps; hold +18.3 and +91.2 ps | release-01, flat |
| partition port budgets | partition's SDC, by mode | | every group, scan ports in shift: 4,430 of 4,480 ps in, 4,457 of 4,510 ps out | release-01 |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load | | 13.6% | release-01 |
| standard-cell power, one partition active | <= 40% of full load | | 36.6% | release-01 |
| static drop at workload power | 0.4% partition, 2.0% top (aim 1.8%) | 0.318% | 1.399% | release-01 |
| drop of both levels at 1.25 x full load | <= 3% per rail | | VDD 1.779%, VSS 1.975% | release-01 |
| power over the steady workload | | 21.14 mW (14.03 mW SRAM) | 93.11 mW with four partitions | release-01 (estimates) |
| power and drop by workload | doc/power.rst | | die at SS: full load 94.4 mW, idle 7.6 mW, partial 29.8 mW; summed drop of full load at 1.25 x: VDD 1.81%, VSS 1.98% | release-01 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 7.2% SLVT, flops LVT or RVT | 8.4% SLVT, flops LVT or RVT | release-01 |
| scan chains | <= 500 flops | 8 x 354 | 8 x 435, 428, 85 (pclk) | release-01, routed netlists |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | release-01 |
| RTL coverage, lines and branches | >= 90% | 100%, 98.9% | 99.6%, 95.8% | release-01 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 85% | 96.7%, 90% | release-01 |
| cells, against the planned 24,000 | <= 36,000 | 11,689 | 11,795 own, 58,551 in all levels | release-01 |
| die area goal | <= 10,340 and 65,210 um2 | 10,337 um2 | 65,206 um2 | release-01 |
| partition aspect and starting utilization | 3:2, 53% | core 119.178 x 79.380 um (1.50), 52.9% at floorplan | | floorplan |
| channel widths | <= 10 um | | west 9.984, middle 9.990, east 9.990, south 9.972, north 9.990 um; band 48.072 um | floorplan |
| pin sides | edge west, trigger and APB north, readout east, clock, reset and scan south | edge west, band south | as the limit | floorplan |
| routing and supply layers | signals to M7 (top) and M6 (partition) | M2 to M6, supply M6 | M2 to M7, supply M8 and M9 | release-01 |

The die and the partition are fixed with the RTL:

| level | outline | area | utilization |
|---|---|---|---|
| `mte_top` | 276.960 x 235.434 um | 65,206 um2 | 72% of the core, routed |
| `mte_part` | 123.498 x 83.700 um, core 119.178 x 79.380 um | 10,337 um2 | 52.9% at floorplan, 56.0% routed |

Cells: the first estimate was 22,000 in each partition and 14,000 in the top's own logic,
102,000 in all. The full function synthesizes to 11,699 in the partition and 11,807 in the
top's own logic at `COLUMNS_PER_CYCLE` = 4, the largest legal setting and the one nearest the
estimate, so the planned size was corrected to 12,000 a level (24,000 in the sign-off limits,
twice that). Nothing was padded or cut; the specification (Planned size) gives the counts.

## Layouts and maps

![The routed partition: the accumulator banks in facing pairs along the north edge, the two mask banks west of the centre, the edge pins on the west side and the band pins on the south side](doc/images/mte_part_routed.png)

Static drop at the full-load workload's power, SS, worst drop per 1 um bin from dark blue (0)
to red (the level's sign-off limit: 0.4% in the partition, 2.0% at the top); grey bins hold
no supply pin, and the top lumps each partition's and each SRAM's current at one node:

| | VDD | VSS |
|---|---|---|
| `mte_part` | ![](doc/images/ir_mte_part_VDD.png) | ![](doc/images/ir_mte_part_VSS.png) |
| `mte_top` | ![](doc/images/ir_mte_top_VDD.png) | ![](doc/images/ir_mte_top_VSS.png) |

The pictures and maps come from the layouts of run signoff-05-clean (`make pictures`,
`make ir-total`), and are byte for byte those of runs signoff-04-closure and release-01. The maps of the
three workloads are in [doc/power.rst](doc/power.rst).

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
| `make power-workloads` | power of the three workloads by level, cells and SRAMs, each level's drop per workload and rail, with maps |
| `make handoff` | the hand-off views of both levels, read back in the timer, after `make signoff` |
| `make ir-total` | the drop of both levels added at 1.25 times full load, with maps |
| `make scan-shift-part`, `make scan-shift-top` | a pattern shifted through every scan chain |
| `make check-vt-mix-part`, `make check-vt-mix-top` | SLVT share and flop thresholds |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets |
| `make xcheck` | four-state reset simulation |
| `make flat-timing-fault`, `make power-ratio-fault`, `make ir-total-fault`, `make power-workloads-fault`, `make handoff-fault`, `make scan-func-fault` | each check on its planted faults, after `make signoff` |
| `make release` | after `make signoff`: `signoff run --release` at both levels, the DRC check on four further draws at each level, and the number of distinct windows covered (`make -j 3 drc-draws` runs three draws at a time) |
| `make pictures` | pictures of both routed levels |
| `signoff run signoff/mte_part.toml` | sign-off of the partition, then `signoff/mte_top.toml` |

`make signoff` from a clean checkout of commit 588c7d7 took 46 min 17 s on this machine, and
every check passed (run release-01).

## Documents

- [Specification](doc/specification.rst): the design, its clocking, floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Power and drop by workload](doc/power.rst): the three workloads' power and drop, with maps.
- [Integration notes](doc/integration.rst): outline, pins, power hookup, clocks, scan, budgets and the hand-off views.
- [Release notes](doc/release-1.0.rst): what release 1.0 contains and what is open.
- [Runs](runs/runs.rst): each run that decided something.
