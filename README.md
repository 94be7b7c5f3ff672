# Sanfordite-MTE

Sanfordite-MTE is the logic-channel mask-test rasterizer of a 16-channel mixed-signal
oscilloscope's acquisition ASIC, built in the ASAP7 kit for 1.125 GHz. In every cycle it
takes up to four timestamped edges on each of 16 logic channels, places them on a
1,024-column display grid, checks each channel's levels and edges against a mask, raises a
per-channel fail flag to the trigger block ten cycles after the edges arrive, and counts
failures per column and channel in 16-bit saturating counters that software reads out as a
raster. The top level `mte_top` holds four copies of the hardened partition `mte_part`,
each checking four channels, and the spine logic between them.

<img src="doc/images/mte_top_routed.png" width="420" alt="The routed top level of release 1.1: four partitions, the spine band with the two log SRAMs, and the edge-input registers in the west channel">

## Status

**Release 1.1** is commit 62882bb (release notes in [doc/release-1.1.rst](doc/release-1.1.rst));
the commits after it change the DRC coverage and release targets, records and documents alone.
It adds `TRIG_EN`, a per-channel trigger enable, as a functional ECO of 88 cells on the routed
top of **release 1.0**, commit 588c7d7 ([doc/release-1.0.rst](doc/release-1.0.rst)), which
`make signoff` rebuilds from the history and checks against its GDS hashes. The RTL of
release 1.0 stays in `rtl/`, and the change is `eco/trig_en.patch`, applied to a copy.

`make signoff` from a clean checkout of commit 62882bb took 48 min 57 s (run release-02), and
a fresh checkout of commit 50e3930 with sign-off command 1.6d gave the same figures and
verdicts (run release-03).
`mte_part`, as release 1.0 built it, and the ECO'd `mte_top` both ended with SIGNOFF PASS,
every check of the project's own passed, and `signoff/pending` is empty. `signoff run
--release` then passed at both levels. Closed in release 1.1: the ECO with its equivalence
proof and `frozen` checks (0 cells moved), the hand-off SPEF with sign-off's extraction, a
check of the partition's feed points against the top's straps, partial load on each
partition with two seeds, and further DRC draws (run release-02).

Still open, and not sign-off items:

- Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures, so they are
  estimates.
- The top's clock slew at TT is 50.1 ps against 60 ps (run top-07-margin).
- The partition's timing models are those that the top signed off with, timed on the
  router's extraction, so time hold into a partition on its SPEF (doc/integration.rst).
- The ECO moved 356 neighbouring nets aside besides the 161 that it touched (run
  eco-01-trig-en). The trigger and readout ports' setup slacks fell by 41 ps and 15 ps,
  within budget: 6.4 ps of it is the rerouted `trig_fail[12]` net, and the rest is the
  budgets' reference register, which moved with the new registers (run eco-02-port-margins).
- The DRC check runs the deck on sampled windows. The draws of the release reached 79 of the
  partition's 117 windows and 422 of the top's 672, all without a marker outside the stock
  classes (run release-02).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.8889 ns | +27.4 ps | +48.2 ps | release-02 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +11.9 ps | release-02 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +29.7 ps, hold +10.0 ps | release-02 |
| clock skew | 80 ps in a partition, 100 ps flat | 23.6 ps | 70.4 ps flat at SS over 15,256 register clock pins | release-02 |
| port registers' clock skew | <= 44.4 ps (aim 40 ps) | 13.9 ps | 19.1 ps | release-02 |
| clock slew at TT | <= 60 ps | 24.5 ps | 50.1 ps | release-02 |
| top port budgets, func: edge in 355 ps, trig out 400 ps, readout 445 ps, APB 4.5 ns | slack >= 0 | | setup +79.3, +86.3, +68.6 (ready +105.5), +4,643.2 ps; hold +19.2, +67.3, +80.1 (ready +26.1), +16.0 ps | release-02, flat |
| top port budgets, shift: scan in and out 4 ns | slack >= 0 | | setup +5,346.5 and +5,319.9 ps; hold +18.6 and +91.5 ps | release-02, flat |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load | | 13.6% | release-02 |
| standard-cell power, one partition active | <= 40% of full load | | at most 36.8% (each partition, seeds 3 and 13) | release-02 |
| static drop at workload power | 0.4% partition, 2.0% top | 0.318% | 1.399% | release-02 |
| drop of both levels at 1.25 x full load | <= 3% per rail | | VDD 1.779%, VSS 1.975% | release-02 |
| power at SS, full load | | 21.14 mW | 93.11 mW, die 94.4 mW by workload | release-02 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 7.2% | 8.4% | release-02 |
| scan chains | <= 500 flops | 8 x 354 | 7 x 435, 452, 428, 85 (pclk) | release-02 |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | release-02 |
| RTL coverage, lines and branches | >= 90% | 100%, 98.9% | 99.6%, 95.9% | release-02 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 85% | 96.7%, 90% | release-02 |
| ECO: cells added, moved, nets rerouted | 0 moved | | 88, 0, 517 | release-02 |
| cells | <= 36,000 | 11,689 | 11,888 own, 58,644 in all levels | release-02 |
| channel widths, pin sides, routing layers | 10 um; sides as planned; signals to M7 (top), M6 (partition) | as planned, M2 to M6 | west 9.984, middle 9.990, east 9.990, south 9.972, north 9.990 um; M2 to M7 | release-02, floorplan check |
| die area goal | <= 10,340 and 65,210 um2 | 10,337 um2 | 65,206 um2 | release-02 |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed. `make signoff` runs everything; the
release notes list the other targets.

## Documents

- [Specification](doc/specification.rst): the design, its clocking, floorplan and budgets, and the release 1.1 change.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Power and drop by workload](doc/power.rst): the three workloads' power and drop, with maps.
- [Integration notes](doc/integration.rst): outline, pins, power hookup, clocks, scan, budgets and the hand-off views.
- Release notes: [1.1](doc/release-1.1.rst), [1.0](doc/release-1.0.rst).
- [Runs](runs/runs.rst): each run that decided something.
