# Sanfordite-MTE

Sanfordite-MTE is the logic-channel mask-test rasterizer of a 16-channel mixed-signal
oscilloscope's acquisition ASIC, built in the ASAP7 kit for 1.25 GHz. In every cycle it
takes up to four timestamped edges on each of 16 logic channels, places them on a
1,024-column display grid, checks each channel's levels and edges against a mask, raises a
per-channel fail flag to the trigger block ten cycles after the edges arrive, and counts
failures per column and channel in 16-bit saturating counters that software reads out as a
raster. The top level `mte_top` holds four copies of the hardened partition `mte_part`,
each checking four channels, and the spine logic between them.

<img src="doc/images/mte_top_routed.png" width="420" alt="The routed top level of release 1.3, whose cells and layers V3 and up release 1.4 keeps: four partitions, the spine band with the two log SRAMs, and the edge-input registers in the west channel"> <img src="doc/images/mte_top_change.png" width="420" alt="Release 1.4's change on that top: the 27 used spare cells in blue and the new wires in red">

## Status

**Release 1.4** is commit ed9292d (release notes in [doc/release-1.4.rst](doc/release-1.4.rst)).
It adds `STATUS[7]`, fail seen, and `ID[7:4]` = 3, made in metal and via masks alone on the
routed top of **release 1.3**, commit 3ce0900, whose cells, fill, ports, pins, outline and
layers V3 to Pad it keeps: the change draws on M1, V1, M2, V2 and M3 with 27 of release 1.3's
spare cells, and the partition is release 1.3's. Release 1.3
([doc/release-1.3.rst](doc/release-1.3.rst)) is the 1.25 GHz grade without the bit, with
`ID[7:4]` = 2. **Release 1.2**, commit a4f8a5f ([doc/release-1.2.rst](doc/release-1.2.rst)),
is the 1.125 GHz grade with `ID[7:4]` = 2 and without the bit. Release 1.1 is commit 62882bb
and release 1.0 commit 588c7d7. To rebuild any of them, check out its commit and run
`make signoff` there; release 1.4's `make signoff` rebuilds release 1.3's layout from its
commit first and checks its GDS against run release-07.

`make signoff` from a clean checkout of commit ed9292d took 103 min 45 s, beside DRC draws and
another release run, and ended with exit 0 (run release-08). It rebuilt release 1.3 from
commit 3ce0900, found both GDS files equal to run release-07's, made the change on the top and
signed off the partition and then the top. Both levels ended with SIGNOFF PASS, the top with
`frozen`, `equiv` and `rtl` among its 31 passing checks, with the limits compared,
`tb/pending` empty and the recorded figures matched, and every check of the project's own
passed, the coupled timing, the scan shift on the new chain order and the spare cells among
them. All of release 1.3's goals hold on the changed top: the period of 0.800 ns at both
levels and flat, in func and shift, coupled slack at least +2.1 ps, the port registers' skew
at 21.8 ps (goal 40 ps), the idle ratio at 11.5% (goal 12.5%), partial load at most 35.0%
(goal 36.8%), die idle power 4.589 mW (goal 5.0 mW) and the drop at 1.25 times full load at
1.885% and 2.271% (goal 3% per rail). `make release` then ran `signoff run --release` at both
levels and every own check on its planted fault, and passed (run release-08). Commits after
ed9292d change records, documents and pictures, and none of them changes a layout or an input
of sign-off; the figures below are from run release-08.

Still open, and not sign-off items:

- Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures, which are read
  as figures at 1.125 GHz and scaled with the clock by the project's own workload power and
  drop, so they are estimates.
- The gate checks and the timing cases run in extra testbenches, because the sign-off design
  check allows no `bind` in the main testbench, so they count in coverage and mutants but
  not at a release.
- Timing with switching neighbours counted is the project's own check, on the router's model
  and in func alone (run xtalk-01-coupled). Sign-off times the wires without it. Release
  1.4's change leaves the top's coupled setup slack at +2.8 ps on `trig_fail[5]`'s output,
  against +21.0 ps in release 1.3.
- The DRC check runs the deck on sampled windows, and `make drc-cover` draws more (run
  release-08: 2 h 13 min of draws on the changed top, and a second round of seven draws
  beyond the two hours). They reached 19 of the 20 windows that the change's wires cross and
  478 of the top's 672, every draw without a marker outside the stock classes; window
  (14, 20), which holds only a straight M3 run of one new net, and 194 windows in all have
  not been run through the deck (listed in
  runs/release-08-drc-windows.txt). The router's check of the joined layout found no
  violation. The partition is release 1.3's layout, whose draws reached 73 of its 117 windows
  (run release-07).
- Kept as release 1.3 left them, since the partition and the top's base layers are frozen:
  the partition's coupled hold slack of +2.1 ps, the top's 4,461 hold buffers and the
  partition's SLVT share of 14.4%.

| target | limit | partition | top | run |
|---|---|---|---|---|
| metal-only change (release 1.4 goal) | spare cells, wires and vias alone; frozen passes | | 27 spares, layers M1, V1, M2, V2 and M3; 57 nets rerouted (27 new, 21 tapped, 9 afresh), no neighbour; frozen, equiv and rtl pass | release-08 |
| setup slack at SS, 5% OCV, 27 ps uncertainty | >= 0 at 0.800 ns | +73.6 ps | +41.7 ps | release-08 |
| hold slack at FF, 8 ps uncertainty | >= 0 | +8.2 ps | +11.4 ps | release-08 |
| flat timing, func and shift at SS and FF | >= 0 | | setup +49.8 ps, hold +8.2 ps | release-08 |
| timing with switching neighbours, setup SS and hold FF (release goal) | >= 0 | +38.9 ps, +2.1 ps | +2.8 ps, +5.9 ps flat | release-08, own check |
| clock skew | 80 ps in a partition, 100 ps flat | 16.3 ps | 77.6 ps flat at SS over 15,257 register clock pins | release-08 |
| port registers' clock skew (release goal 40 ps) | <= 40 ps (5% of the period) | 10.1 ps | 21.8 ps | release-08 |
| clock slew at TT | <= 60 ps | 29.1 ps | 44.7 ps | release-08 |
| top port budgets, func: edge in 355 ps, trig out 400 ps, readout 445 ps, APB 4.5 ns | slack >= 0 | | setup +58.6, +129.0, +112.0 (ready +49.8), +4,722.0 ps; hold +30.2, +49.5, +42.3 (ready +28.6), +23.6 ps | release-08, flat |
| top port budgets, shift: scan in and out 4 ns | slack >= 0 | | setup +5,511.2 and +5,503.3 ps; hold +68.0 and +93.5 ps | release-08, flat |
| fail-flag latency | <= 12 cycles | 10 cycles | | bench, workload |
| columns per cycle, record time | 2 to 4, product <= 1,026 | 4, 256 cycles | | bench, workload |
| standard-cell power in idle | <= 15% of full load (release goal 12.5%) | | 11.5% | release-08 |
| standard-cell power, one partition active | <= 40% of full load (release goal 36.8%) | | at most 35.0% | release-08 |
| die power in idle (release goal 5.0 mW) | | | 4.589 mW, log SRAMs stopped | release-08 (estimate) |
| static drop at workload power | 0.4% partition, 2.0% top | 0.361% | 1.456% | release-08 |
| drop of both levels at 1.25 x full load (release goal 3% per rail) | <= 3% per rail | | VDD 1.885%, VSS 2.271% (workloads' own power: 1.987%, 2.487%) | release-08 |
| power at SS, full load | | 22.05 mW | 96.39 mW, die 105.21 mW by workload (release 1.3: 105.20 mW, release 1.2: 93.84 mW) | release-08 (estimates) |
| SLVT share, flops LVT or RVT | <= 25% | 14.4% | 6.6% | release-08 |
| scan chains | <= 500 flops | 8 x 354 | 7 x 437, 438, 429, 85 (pclk) | release-08 |
| spare cells (release goal 1 to 2% of placed cells) | | 192 in 16 groups, 1.17%, all free | 252 in 21 groups, 1.22%, 27 used by release 1.4 and 225 free | release-08, check-spares |
| router violations, DRC markers outside stock classes | 0 | 0, 0 | 0, 0 | release-08 |
| RTL coverage, lines and branches | >= 90% | 100%, 98.9% | 99.6%, 95.9% | release-08 |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 85% | 100%, 100% (96.7%, 85% by the main testbench alone, which binds at a release) | release-08 |
| cells, buffers and ties aside | locked ceiling 24,000 per level (sign-off's bar of 36,000 is 1.5 times it) | 11,992 | 11,885 own | release-08 |
| channel widths, pin sides, routing layers | 10 um; sides as planned; signals to M7 (top), M6 (partition) | as planned, M2 to M6 | west 9.984, middle 9.990, east 9.990, south 9.972, north 9.990 um; M2 to M7 | release-07, floorplan check (kept by release 1.4) |
| die area goal | <= 10,340 and 65,210 um2 | 10,337 um2 | 65,206 um2 | release-07, kept by release 1.4 |

## Using the repository

The project needs these installed tools: `signoff` (the sign-off command, which makes every
sign-off check), the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run,
OpenROAD, Verilator, Yosys and KLayout, and the ASAP7 platform under `$FLOW_HOME`. All
results go to `build/`, which is never committed. `make signoff` runs everything; the
release notes list the other targets.

## Documents

- [Specification](doc/specification.rst): the design, its clocking, gating, floorplan, budgets and spare cells, and the release 1.1, 1.3 and 1.4 changes.
- [Interface](doc/interface.rst): ports, registers, formats, and every outcome where requests meet.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Power and drop by workload](doc/power.rst): the three workloads' power and drop, with maps.
- [Integration notes](doc/integration.rst): outline, pins, power hookup, clocks, scan, budgets and the hand-off views.
- Release notes: [1.4](doc/release-1.4.rst), [1.3](doc/release-1.3.rst), [1.2](doc/release-1.2.rst), [1.1](doc/release-1.1.rst), [1.0](doc/release-1.0.rst).
- [Runs](runs/runs.rst): each run that decided something.
