# Sanfordite-MTE

Sanfordite-MTE is the logic-channel mask-test rasterizer of a 16-channel mixed-signal
oscilloscope's acquisition ASIC, built in the ASAP7 kit for 1.125 GHz. In every cycle it
takes up to four timestamped edges on each of 16 logic channels, places them on a
1,024-column display grid, checks each channel's levels and edges against a mask, raises a
per-channel fail flag to the trigger block ten cycles after the edges arrive, and counts
failures per column and channel in 16-bit saturating counters that software reads out as a
raster. The top level `mte_top` holds four copies of the hardened partition `mte_part`,
each checking four channels, and the spine logic between them.

<img src="doc/images/mte_top_routed.png" width="420" alt="The routed top level of release 1.2: four partitions, the spine band with the two log SRAMs, and the edge-input registers in the west channel">

## Status

**Release 1.2** is commit a4f8a5f (release notes in [doc/release-1.2.rst](doc/release-1.2.rst)).
It cuts idle power with a clock gate for each log SRAM and gates for the stage 1 position
bits, on a top built again from its RTL without the router's crosstalk cures and with one
more M7 strap of each net in the west channel, and the partition's timing models are now
timed on sign-off's extraction. Ports and registers are those of **release 1.1**, commit
62882bb ([doc/release-1.1.rst](doc/release-1.1.rst)), which added `TRIG_EN`; **release 1.0**
is commit 588c7d7 ([doc/release-1.0.rst](doc/release-1.0.rst)). To rebuild either, check out
its commit and run `make signoff` there. The partition's GDS is release 1.0's, byte for byte.

`make signoff` from a clean checkout of commit a4f8a5f took 54 min 32 s and ended with exit 0
(run release-05). Both levels ended with SIGNOFF PASS, with the locked testbench and limits
compared and `tb/pending` empty, and every check of the project's own passed. All four of
release 1.2's own power goals are met: die idle power 3.22 mW (goal 5.0 mW), the idle ratio
9.2% (goal 12.5%), partial load at most 33.4% (goal at most release 1.1's 36.8%) and die
power at full load 93.84 mW (goal at most release 1.1's 94.44 mW). `make release` then ran `signoff run --release` at both levels and every own check on its planted fault, and passed (run release-05).
Commits after a4f8a5f change records, documents and the DRC draw target alone; the figures
below are from run release-05. A clean checkout of commit 90f4374, built again on a newly
started machine, gave the same sign-off figures and passed `make signoff` in 57 min 13 s (run
release-06-drc-cover).

Still open, and not sign-off items:

- Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures, so they are
  estimates.
- The gate checks run in an extra testbench, because the sign-off design check allows no
  `bind` in the locked testbench, so they count in coverage and mutants but not at a release,
  where the mutant that holds the new gates open survives (runs tests-01-gates, release-05).
- Input hold on the edge bits still takes delay buffers: 1,268, against release 1.1's 1,283
  (run power-06-idle-breakdown).
- The port registers come within 35.2 ps of their mean clock arrival, against 44.4 ps,
  because the edge input registers are clocked ahead of the mean to save hold buffers.
- The DRC check runs the deck on sampled windows. Further draws of the release's layouts
  reached 86 of the partition's 117 windows and 590 of the top's 672, every draw without a
  marker outside the stock classes, and 31 and 82 windows have not been run through the deck
  (run release-06-drc-cover, which lists them).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.8889 ns | +27.4 ps | +56.0 ps | release-05 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +12.4 ps | release-05 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +29.7 ps, hold +10.0 ps | release-05 |
| clock skew | 80 ps in a partition, 100 ps flat | 23.6 ps | 69.9 ps flat at SS over 15,256 register clock pins | release-05 |
| port registers' clock skew | <= 44.4 ps | 13.9 ps | 35.2 ps | release-05 |
| clock slew at TT | <= 60 ps | 24.5 ps | 41.1 ps | release-05 |
| top port budgets, func: edge in 355 ps, trig out 400 ps, readout 445 ps, APB 4.5 ns | slack >= 0 | | setup +104.4, +81.8, +72.6 (ready +53.3), +4,731.9 ps; hold +24.9, +70.9, +86.9 (ready +54.1), +14.7 ps | release-05, flat |
| top port budgets, shift: scan in and out 4 ns | slack >= 0 | | setup +5,400.1 and +5,397.3 ps; hold +30.7 and +101.8 ps | release-05, flat |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load (release goal 12.5%) | | 9.2% | release-05 |
| standard-cell power, one partition active | <= 40% of full load | | at most 33.4% (each partition, seeds 3 and 13) | release-05 |
| die power in idle (release goal 5.0 mW) | | | 3.22 mW, log SRAMs stopped | release-05 (estimate) |
| static drop at workload power | 0.4% partition, 2.0% top | 0.318% | 1.395% | release-05 |
| drop of both levels at 1.25 x full load | <= 3% per rail | | VDD 1.778%, VSS 1.969% (workloads' own power: 1.774%, 1.975%) | release-05 |
| power at SS, full load (release goal: die at most 94.44 mW) | | 21.14 mW | 91.92 mW, die 93.84 mW by workload | release-05 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 7.2% | 1.1% | release-05 |
| scan chains | <= 500 flops | 8 x 354 | 8 x 437, 429, 85 (pclk) | release-05 |
| router violations, DRC markers outside stock classes | 0 | 0, 0 (86 of 117 windows drawn) | 0, 0 (590 of 672 windows drawn) | release-05, release-06-drc-cover |
| RTL coverage, lines and branches | >= 90% | 100%, 98.9% | 99.6%, 95.9% | release-05 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 85% | 96.7%, 90% | release-05 |
| cells | <= 36,000 | 11,689 | 11,900 own, 58,656 in all levels | release-05 |
| channel widths, pin sides, routing layers | 10 um; sides as planned; signals to M7 (top), M6 (partition) | as planned, M2 to M6 | west 9.984, middle 9.990, east 9.990, south 9.972, north 9.990 um; M2 to M7 | release-05, floorplan check |
| die area goal | <= 10,340 and 65,210 um2 | 10,337 um2 | 65,206 um2 | release-05 |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed. `make signoff` runs everything; the
release notes list the other targets.

## Documents

- [Specification](doc/specification.rst): the design, its clocking, gating, floorplan and budgets, and the release 1.1 change.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Power and drop by workload](doc/power.rst): the three workloads' power and drop, with maps.
- [Integration notes](doc/integration.rst): outline, pins, power hookup, clocks, scan, budgets and the hand-off views.
- Release notes: [1.2](doc/release-1.2.rst), [1.1](doc/release-1.1.rst), [1.0](doc/release-1.0.rst).
- [Runs](runs/runs.rst): each run that decided something.
