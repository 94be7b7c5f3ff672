# Sanfordite-MTE

Sanfordite-MTE is the logic-channel mask-test rasterizer of a 16-channel mixed-signal
oscilloscope's acquisition ASIC, built in the ASAP7 kit for 1.25 GHz. In every cycle it
takes up to four timestamped edges on each of 16 logic channels, places them on a
1,024-column display grid, checks each channel's levels and edges against a mask, raises a
per-channel fail flag to the trigger block ten cycles after the edges arrive, and counts
failures per column and channel in 16-bit saturating counters that software reads out as a
raster. The top level `mte_top` holds four copies of the hardened partition `mte_part`,
each checking four channels, and the spine logic between them.

<img src="doc/images/mte_top_routed.png" width="420" alt="The routed top level of release 1.3: four partitions, the spine band with the two log SRAMs, and the edge-input registers in the west channel">

## Status

**Release 1.3** is commit 3ce0900 (release notes in [doc/release-1.3.rst](doc/release-1.3.rst)).
It is the 1.25 GHz grade: `clk` at 0.800 ns at SS, in release 1.2's outline and with its
ports, registers and cycle counts. Both levels are built again from the unchanged RTL, with
spare gate groups for metal-only fixes, route stages that repair with switching neighbours
counted, and a top clock tree balanced on the partition's slow model. **Release 1.2**, commit
a4f8a5f ([doc/release-1.2.rst](doc/release-1.2.rst)), is the 1.125 GHz grade and stays a
product. Release 1.1 is commit 62882bb and release 1.0 commit 588c7d7. To rebuild any of
them, check out its commit and run `make signoff` there.

`make signoff` from a clean checkout of commit 3ce0900 took 111 min 30 s, beside CI and DRC
draws, and ended with exit 0 (run release-07). Both levels ended with SIGNOFF PASS, with the
locked testbench and limits compared, `tb/pending` empty and the recorded figures matched,
and every check of the project's own passed, the coupled timing and the spare cells among
them. All of release 1.3's goals are met: the period of 0.800 ns at both levels and flat,
the port registers' skew at 21.8 ps (goal 40 ps), the idle ratio at 11.5% (goal 12.5%),
partial load at most 35.0% (goal 36.8%), die idle power 4.586 mW (goal 5.0 mW), the drop at
1.25 times full load at 1.885% and 2.271% (goal 3% per rail), coupled slack at least +2.1 ps,
and spare cells at both levels. Die power at full load is 105.20 mW against release 1.2's
93.84 mW, 12.1% more for 11.1% more clock (run power-07-clock-rise). `make release` then ran `signoff run --release` at both levels
and every own check on its planted fault, and passed (run release-07). Commits
after 3ce0900 change records, documents, pictures, the scripts of run power-07-clock-rise and
the run name in the power tables, and none of them changes a layout or an input of sign-off;
the figures below are from run release-07.

Still open, and not sign-off items:

- Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures, which are read
  as figures at 1.125 GHz and scaled with the clock by the project's own workload power and
  drop, so they are estimates.
- The gate checks and the timing cases of release 1.3 run in extra testbenches, because the
  sign-off design check allows no `bind` in the locked testbench, so they count in coverage
  and mutants but not at a release.
- Timing with switching neighbours counted is the project's own check, on the router's model
  (run xtalk-01-coupled). Sign-off times the wires without it.
- The DRC check runs the deck on sampled windows, and `make drc-cover` draws more
  (run release-07, 70 min of draws): they reached 73 of the partition's 117 windows and
  281 of the top's 672, every draw without a marker outside the stock classes, and 44 and 391
  windows have not been run through the deck (listed in runs/release-07-drc-windows.txt).

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.800 ns | +73.6 ps | +42.8 ps | release-07 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +8.2 ps | +11.4 ps | release-07 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +49.8 ps, hold +8.2 ps | release-07 |
| timing with switching neighbours, setup SS and hold FF (release goal) | >= 0 | +38.9 ps, +2.1 ps | +21.0 ps, +5.9 ps flat | release-07, own check |
| clock skew | 80 ps in a partition, 100 ps flat | 16.3 ps | 77.6 ps flat at SS over 15,256 register clock pins | release-07 |
| port registers' clock skew (release goal 40 ps) | <= 40 ps (5% of the period) | 10.1 ps | 21.8 ps | release-07 |
| clock slew at TT | <= 60 ps | 29.1 ps | 44.7 ps | release-07 |
| top port budgets, func: edge in 355 ps, trig out 400 ps, readout 445 ps, APB 4.5 ns | slack >= 0 | | setup +58.6, +171.0, +112.0 (ready +49.8), +4,723.1 ps; hold +30.1, +39.3, +45.8 (ready +28.5), +23.6 ps | release-07, flat |
| top port budgets, shift: scan in and out 4 ns | slack >= 0 | | setup +5,511.2 and +5,503.3 ps; hold +68.0 and +99.2 ps | release-07, flat |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load (release goal 12.5%) | | 11.5% | release-07 |
| standard-cell power, one partition active | <= 40% of full load (release goal 36.8%) | | at most 35.0% | release-07 |
| die power in idle (release goal 5.0 mW) | | | 4.586 mW, log SRAMs stopped | release-07 (estimate) |
| static drop at workload power | 0.4% partition, 2.0% top | 0.361% | 1.456% | release-07 |
| drop of both levels at 1.25 x full load (release goal 3% per rail) | <= 3% per rail | | VDD 1.885%, VSS 2.271% (workloads' own power: 1.987%, 2.487%) | release-07 |
| power at SS, full load | | 22.05 mW | 96.39 mW, die 105.20 mW by workload (release 1.2: 93.84 mW) | release-07 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 14.4% | 6.6% | release-07 |
| scan chains | <= 500 flops | 8 x 354 | 8 x 437, 429, 85 (pclk) | release-07 |
| spare cells (release goal 1 to 2% of placed cells) | | 192 in 16 groups, 1.17% | 252 in 21 groups, 1.22% | release-07, check-spares |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | release-07 |
| RTL coverage, lines and branches | >= 90% | 100%, 98.9% | 99.6%, 95.9% | release-07 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 85% | 100%, 100% | release-07 |
| cells, buffers and ties aside | locked ceiling 24,000 per level (sign-off's bar of 36,000 is 1.5 times it) | 11,992 | 11,895 own, 59,863 in all levels | release-07 |
| channel widths, pin sides, routing layers | 10 um; sides as planned; signals to M7 (top), M6 (partition) | as planned, M2 to M6 | west 9.984, middle 9.990, east 9.990, south 9.972, north 9.990 um; M2 to M7 | release-07, floorplan check |
| die area goal | <= 10,340 and 65,210 um2 | 10,337 um2 | 65,206 um2 | release-07 |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed. `make signoff` runs everything; the
release notes list the other targets.

## Documents

- [Specification](doc/specification.rst): the design, its clocking, gating, floorplan, budgets and spare cells, and the release 1.1 and 1.3 changes.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Power and drop by workload](doc/power.rst): the three workloads' power and drop, with maps.
- [Integration notes](doc/integration.rst): outline, pins, power hookup, clocks, scan, budgets and the hand-off views.
- Release notes: [1.3](doc/release-1.3.rst), [1.2](doc/release-1.2.rst), [1.1](doc/release-1.1.rst), [1.0](doc/release-1.0.rst).
- [Runs](runs/runs.rst): each run that decided something.
