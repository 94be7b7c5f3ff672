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
* **k3, the cures off alone (kept).** The tree stage as in release-04, the cures off, and the
  route stage's check of leaf edges on the global routes, which sized one leaf
  (``clkbuf_leaf_6_clk``, 51.9 ps at SS) from BUFx6f to BUFx8.

===========================================  ===========  ===========  ===========  ===========
figure                                       release-04   k1           k2           k3 (kept)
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
not separated further. The kept build, k3, meets the goal on its own and keeps setup above
release 1.1's +48.2 ps.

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
