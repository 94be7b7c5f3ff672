Top of release 1.2: full-load power, the third attempt
=======================================================

Run release-04 signed off release 1.2's first top with die power at full load of 94.655 mW,
over the release's goal of release 1.1's 94.44 mW (``tb/pending``). Two layouts had been
measured (run top-08-idle-gates). This run is the third attempt. It starts from the
instance power of run release-04's full-load workload, and each trial ran ``make route-top``
in the working tree from commit 6d3621f (synthesis, floorplan and placement were the same
bytes as release-04's; the tree and route stages took about three minutes), then:

* ``signoff run signoff/mte_top.toml --only timing -j 4`` (or ``-j 6``) with its own ``--out``;
* ``make power-placed`` on the routed top, with ``PLACED_ODB=build/mte_top/final/mte_top.odb``,
  ``PLACED_RC_RULES`` set to the platform's pattern rules, the final netlist, and
  ``INSTANCES_OUT`` for each cell's power (commit bda8694). It simulates the full-load and
  idle tests on the routed netlist and reads them on the route stage's own extraction.

The same script on release-04's routed top gave 7.491 mW of top cells at full load, against
7.383 mW from sign-off's extraction in ``make power-workloads``, so its figures below compare
trials with each other, not with the goal.

Where full-load power went
--------------------------

Split by kind from the script's cell power on release-04's top (full load, top cells):

=========================================  ======  =========
kind                                       cells   mW
=========================================  ======  =========
leaf clock buffers, BUFx12f                160     1.007
leaf clock buffers, BUFx4, BUFx6f, BUFx8   98      0.228
other clock buffers                        87      0.506
registers                                  4,017   2.529
slew and load repair buffers (load_slew)   5,421   1.096
setup repair buffers (rebuffer)            4,082   0.827
hold buffers                               2,880   0.631
input, output and wire buffers             709     0.307
logic and clock gates                      7,896   0.360
=========================================  ======  =========

Two things stood out. The tree stage had strengthened 146 leaves to BUFx12f, the strongest
buffer, because their edges on the placement were over 32 ps. And the route stage's
``repair_design`` on the global routes had inserted 6,206 buffers in 5,890 nets (5,276 of the
``load_slew`` buffers above; the placement and tree stages put in the other 145). Its log says
why: it counted 4,044 nets
into or over the partitions that "need sharper edges" and 1,656 nets that met their limits
"too narrowly for what routing may add", and warned of wires that switching neighbours may
throw. These are the router's cures against crosstalk, which neither the specification nor
sign-off asks for: sign-off times extracted wires without coupling and judges slew, load and
fanout by Liberty and the constraints.

Trials
------

* **k1, leaves sized to their edges.** Each leaf took the smallest buffer of BUFx4, BUFx6f,
  BUFx8 and BUFx12f whose edge on the placement was within 36 ps (65, 159, 20 and 14 leaves),
  and the route stage sized up any leaf over 48 ps at SS on the global routes. Leaf power
  fell by 0.185 mW, but the route stage's repair inserted 6,562 buffers this time, and the top
  came out only 0.073 mW lower. The clock edge at TT rose to 53.6 ps.
* **k2, k1 with the crosstalk cures off.** ``set_signoff_parts -noise_cures 0`` ahead of the
  route stage's repair (the router's own setting, in ``tools/top_route_settings.tcl``). The
  same repair on the same placement then found nothing to mend and inserted no buffer. Top cells fell by 0.99 mW, but setup at SS came to +44.3 ps,
  on ``rdo_ready`` paths that took two hold buffers in series.
* **k3, the cures off alone (kept, with the grid of g2 below).** The tree stage as in release-04, the cures off, and the
  route stage's check of leaf edges on the global routes, which sized one leaf
  (``clkbuf_leaf_6_clk``, 51.9 ps at SS) from BUFx6f to BUFx8.

===========================================  ===========  ===========  ===========  ===========
figure                                       release-04   k1           k2           k3
===========================================  ===========  ===========  ===========  ===========
top cells at full load, script (mW)          7.491        7.418        6.505        6.726
top cells in idle, script (mW)               3.299        3.340        2.676        2.816
buffers from the route stage's repair        6,206        6,562        0            0
hold buffers, all                            2,880        2,685        2,821        2,928
cells in the netlist                         31,356       31,818       26,075       26,182
top area, um2                                46,310       46,322       45,879       45,906
setup slack at SS, sign-off                  +62.6 ps     +47.7 ps     +44.3 ps     +77.6 ps
hold slack at FF, sign-off                   +11.7 ps     +10.0 ps     +11.7 ps     +11.5 ps
clock edge at TT, sign-off                   45.3 ps      53.6 ps      36.2 ps      36.2 ps
port register skew, sign-off                 41.8 ps      36.3 ps      33.9 ps      41.1 ps
wire capacitance, sign-off                   50.47 pF     53.93 pF     47.78 pF     45.51 pF
===========================================  ===========  ===========  ===========  ===========

Release-04's sign-off figures are from that run; the others are from ``--only timing`` on
each trial. Sizing the leaves down saved another 0.22 mW at full load once the cures were
off, but this build lost 33 ps of setup on the readout's ready input, and the two steps were
not separated further. Build k3 met the goal on its own and kept setup above release 1.1's
+48.2 ps; its drop is the subject of the sections below.

Layout k3 with sign-off's extraction
------------------------------------

``make power-workloads`` ran on the k3 layout with sign-off's SS SPEF from the recording run
below (copied into ``build/signoff/mte_top/parasitics``)::

  power_ratio: full 35.114 mW from build/pw/ratio/full.log
  power_ratio: idle 3.398 mW from build/pw/ratio/idle.log
  power_ratio: idle 9.7% of full load, limit 15%: pass
  power_ratio: partial 33.7% of full load in partial_u_part3_seed13, limit 40%: pass

Die cells at full load are 35.114 mW against release-04's 35.855 mW, so die power at full
load is 93.91 mW with the SRAMs' 58.8 mW, against the goal of 94.44 mW. The goal's row left
``tb/pending``. The figures of the release are those of its clean-checkout run.

The recording run, ``signoff run signoff/mte_top.toml --record -j 8`` on the same build, took
about 24 minutes and wrote its figures into ``runs/signoff.csv``::

  SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.077641 hold_slack_ns=0.011504 power_mw=92.066 cell_area_um2=2979.3 wire_length_um=2.8387e+05

Sign-off's own power figure (92.07 mW, at its default activity) fell from release-04's
92.65 mW, and the routed wire from 307,688 to 283,870 um.

Layout k3 misses the drop at 1.25 times full load
-------------------------------------------------

The same ``make power-workloads`` on layout k3 ended with its drop check failing::

  power_summary: workload VSS sum 18.889 mV, x1.25 23.611 mV (3.748%), limit 18.900 mV: FAIL

The top's worst VSS drop was 17.7 mV at ``clkbuf_leaf_33_clk`` (1.13, 225.72 um), in the
north-west corner, against about 6 mV under an M7 strap; its VDD drop, 12.6 mV, left the VDD
sum at 2.897% of the 3% limit. West of VSS's first M7 strap, at 7.5 um from the core's edge,
the VSS rails ran 7 um to a dead end. The tree stage had put BUFx12f leaves and the position
gates' subtrees of the north-west and south-west corners (``__04707_``, ``__04709_``,
``clkbuf_leaf_14``, ``_15``, ``_33`` and ``_34``) at x below 4 um in the corner rows, where the
edge input logic is densest. In release-04 the crosstalk cures' buffers had pushed them east
by chance. With the partition's drop as measured (VDD 1.999 mV, VSS 1.148 mV), the top's own
worst drop may be about 13.1 mV on VDD and 14.0 mV on VSS.

Three further trials followed, each from layout k3's placement and tree:

* **k4, every clock buffer out of the dead ends.** All ``clkbuf_*`` cells west of the first
  VSS strap moved to its column before detailed placement. The port registers' clock skew at
  sign-off came to 45.5 ps, over the 44.4 ps bar. Not kept.
* **k5, the leaves alone moved to x of about 7 um.** Sign-off timing passed (setup +99.4 ps,
  hold +10.9 ps), but an estimate of the top's drop from the trial's own cell power gave
  15.3 mV on VDD, over the 13.1 mV above, and 10.3 mV on VSS. Not kept.
* **g1, one more VSS strap.** ``flow/top/power.tcl`` added a VSS strap on M7 1 um from the
  core's west edge, so that those rails are fed from both ends. The route stage ended with no
  DRC violation, and ``signoff run --only timing`` gave setup +73.3 ps and hold +13.2 ps at
  the top. A clean-checkout ``make signoff`` of commit b1a188c then built it (below).

Layout g1 from a clean checkout
-------------------------------

Commit b1a188c was cloned into a fresh folder, with ``build`` a link to an empty folder, and
``make signoff`` ran with a minimal environment (53 min 44 s). The partition ended
SIGNOFF PASS. The top's sign-off failed on one check alone, its record: the cell area,
3,074.1 um2, was more than 2% off the 2,979.3 um2 recorded for layout k3, since the placement
with the new strap was not k3's (the top's timing-driven placement reads the grid). Its
figures: setup +73.3 ps, hold +13.2 ps. The project's checks::

  power_ratio: full 35.386 mW from build/pw/ratio/full.log
  power_ratio: idle 9.5% of full load, limit 15%: pass
  power_ratio: partial 33.8% of full load in partial_u_part1_seed13, limit 40%: pass
  power_summary: workload mte_top VDD worst 14.642 mV at FILLER_32_140 (8.154, 9.450)
  power_summary: workload mte_top VSS worst 8.813 mV at u_part0 (71.733, 182.217)
  power_summary: workload VDD sum 16.641 mV, x1.25 20.801 mV (3.302%), limit 18.900 mV: FAIL
  power_summary: workload VSS sum 9.961 mV, x1.25 12.451 mV (1.976%), limit 18.900 mV: PASS
  release_goals: die full-load power 94.186 mW, goal at most 94.44 mW: pass

The strap mended VSS, but VDD now failed at the mirror image of the same cause. The
channel's rails end at the partitions' halo, 8.8 um from the die's edge, and VDD's one strap
in the channel stands at 2.5 um, so its rails ran 6 um east to a dead end. At the
south-west corner the leaves of the position gate ``__04705_`` (``clkbuf_leaf_0``, ``_2`` and
``_5``) sat at that end, in the row at y = 9.45 um; the north-west corner's worst was 9.9 mV
at (8.64, 225.45) um.

* **g2, one more strap of each net.** A VDD strap 6 um from the die's edge joins g1's VSS
  strap, and no rail in the channel then runs more than 2.3 um beyond a strap of its net.

Layout g2 (kept)
----------------

Commit a4f8a5f holds the two straps. ``make route-top`` rebuilt the top from its floorplan
(the placement is again a new one; the route stage ended with no DRC violation), and
``signoff run signoff/mte_top.toml --record -j 8`` on it ended SIGNOFF PASS and wrote the
figures into ``runs/signoff.csv``::

  SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.055983 hold_slack_ns=0.012421 power_mw=91.919 cell_area_um2=2930.9 wire_length_um=2.9376e+05

``make power-workloads`` on the same build, with that run's SS SPEF in
``build/signoff/mte_top/parasitics``::

  power_ratio: full 35.037 mW from build/pw/ratio/full.log
  power_ratio: idle 3.216 mW from build/pw/ratio/idle.log
  power_ratio: idle 9.2% of full load, limit 15%: pass
  power_ratio: partial 33.4% of full load in partial_u_part1_seed13, limit 40%: pass
  power_summary: workload mte_top VDD worst 6.944 mV at u_part1 (205.221, 182.601)
  power_summary: workload mte_top VSS worst 8.804 mV at u_part0 (71.733, 182.217)
  power_summary: workload VDD sum 8.943 mV, x1.25 11.179 mV (1.774%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.952 mV, x1.25 12.440 mV (1.975%), limit 18.900 mV: PASS
  power_summary: PASS

The top's worst drop at full load is back over the partitions' feed, where it was in
release-04 (VDD 6.9 mV, VSS 8.8 mV), and the channel's corners no longer lead. Die cells at
full load are 35.037 mW, so die power at full load is 93.84 mW with the SRAMs' 58.8 mW,
against the goal of 94.44 mW. Setup at SS, +56.0 ps, is above release 1.1's +48.2 ps but
below layouts k3 and g1: each grid change gave a new placement, and this one's worst path
at the global route was 29.4 ps against g1's 79.7 ps. The release's figures are those of its
clean-checkout run (release-05).
