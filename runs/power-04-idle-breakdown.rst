Where the top's idle power goes, release 1.1
============================================

In idle, release 1.1 draws 4.845 mW of standard-cell power, 13.6% of its 35.637 mW at full
load. Of this, 4.245 mW is in the top's own cells and 0.600 mW in the four stopped partitions.
The two log SRAMs add 2.8 mW under the counting rules of the power page (Power and drop by
workload), which gives 7.645 mW for the die. The release goals for idle are at most 5.0 mW of
die power (cells, plus 1.4 mW for each clocked log SRAM) and a standard-cell idle ratio of at
most 12.5%. Release 1.1 meets neither. This run splits the top's cells by unit and by kind,
so that you can see which changes would reach the goals.

Run
---

``scripts/power_breakdown.py`` ran from commit 63523d1 on 2026-12-26, with one thread, in
10 s. Its inputs were the instance power of full load, idle and partial load in
``build/pw/runs``, the routed netlist of the ECO'd top and its DEF. These come from the build
of run release-03, whose workload figures equal those of run release-02 to the digits that
the power page gives. Partial load is the worst of the ratio check's runs (``u_part1``, seed
13)::

  python3 scripts/power_breakdown.py --def build/eco/final/mte_top.def \
    --earlier-netlist build/base/src/build/mte_top/cts.v

The script reads its own netlist and takes pin directions from the kit's LEF and the
partition's abstract (LEF). It traces ``clk`` and ``pclk`` from their ports through buffers and
clock gates. It traces every input port forward through buffers to the first cell that is
not a buffer, and every output port and partition input pin back to its driver. Each top
cell then falls in exactly one kind, in this order: clock tree, register (grouped by RTL
register name), port buffer, output driver, partition-pin driver, repair buffer on an
internal net, and logic. The router names its hold buffers ``hold*``, its port buffers
``input*`` and ``output*``, and its slew, load and wire buffers ``load_slew*``,
``rebuffer*``, ``wire*`` and ``max_length*``, and the kinds follow those names. A register
takes its unit from its RTL name. A cell without an RTL name takes the unit of the registers
that it feeds, or, if those lie in several units, the unit that drives it. The figures are
the timer's instance power, which holds each cell's internal and leakage power and the
switching of the net that the cell drives. Both tables add up to the level sums of
``levels.log`` in every workload, and every edge bit reaches its own stage 1 register through
buffers alone::

  power_breakdown: top cells by kind, idle top cells 4.2453 mW, levels.log 4.245 mW, off by 0.006%: pass
  power_breakdown: top cells by kind, idle die cells 4.8451 mW, levels.log 4.845 mW, off by 0.003%: pass
  power_breakdown: top cells by kind, workload die cells 35.6366 mW, levels.log 35.637 mW, off by 0.001%: pass
  power_breakdown: top cells by kind, partial die cells 13.1051 mW, levels.log 13.105 mW, off by 0.000%: pass
  power_breakdown: every edge_data bit reaches its own stage 1 register through buffers alone: yes
  power_breakdown: PASS

Power by kind
-------------

The script prints 181 kinds. The table folds the clock gates, the register groups and the
smaller ports into the rows below, so a row can differ from the sum of the script's rows in
the last digit.

==================================================  =======  =======  =========  =======
kind                                                cells    idle     full load  partial
                                                             mW       mW         mW
==================================================  =======  =======  =========  =======
clock tree, ``clk`` root to the gates               97       0.865    0.865      0.865
clock tree, log bank buffers                        2        0.026    0.026      0.026
26 clock gates with their subtrees                  213      0.022    0.447      0.135
clock tree, ``pclk``                                12       0.008    0.008      0.008
registers, ``edge_stage1`` fine time [5:0]          384      0.658    0.658      0.658
registers, ``edge_stage1`` valid and level [7:6]    128      0.169    0.170      0.169
registers, level trackers (``level``, ``known``)    32       0.042    0.042      0.042
registers, distribution (``gen_distribute``)        544      0.097    0.881      0.299
registers, framer                                   346      0.378    0.396      0.396
registers, event log ``column_delay``               70       0.076    0.092      0.091
registers, all others                               2,513    0.173    0.257      0.252
``edge_data``, input buffers                        511      0.220    0.220      0.220
``edge_data``, hold buffers                         1,283    0.365    0.366      0.366
``edge_data``, slew and load buffers                1,122    0.734    0.733      0.734
``edge_record_start``, all buffers                  4        0.001    0.002      0.001
``scan_en``, buffer tree                            825      0.050    0.050      0.050
other input ports, buffers                          328      0.006    0.006      0.006
output ports, drivers and buffers                   970      0.035    0.068      0.038
partition ``edge_*`` pins, buffers                  2,441    0.039    1.416      0.659
other partition pins, drivers and buffers           1,517    0.028    0.054      0.054
internal nets, slew and load buffers                4,384    0.101    0.163      0.134
internal nets, hold buffers                         1,217    0.068    0.115      0.097
logic                                               7,029    0.082    0.131      0.119
tap cells                                           6,002    0.000    0.000      0.000
top cells                                           31,974   4.245    7.165      5.420
partition cells, ``u_part0`` to ``u_part3``         68,744   0.600    28.472     7.685
die cells                                           100,718  4.845    35.637     13.105
==================================================  =======  =======  =========  =======

Power by unit
-------------

Clock gates and the trees below them count with the unit that holds the gate. The last unit
row holds the ``scan_en`` tree, the scan inputs that pass to the partitions and the tied scan
outputs, whose cells reach several units or none.

==================================================  =======  =======  =========  =======
unit                                                cells    idle     full load  partial
                                                             mW       mW         mW
==================================================  =======  =======  =========  =======
``u_edge_in`` stage 1, with the edge input buffers  3,617    2.159    2.175      2.161
clock tree, ``clk`` root                            99       0.891    0.891      0.891
``u_framer``                                        2,106    0.395    0.464      0.463
``u_edge_in`` distribution                          3,846    0.257    2.820      1.157
``u_readout``                                       6,208    0.122    0.122      0.122
``u_event_log``                                     2,061    0.105    0.293      0.296
``u_regs``                                          3,817    0.095    0.095      0.094
``u_edge_in`` level trackers                        222      0.050    0.054      0.052
band return registers (``gen_band``)                2,054    0.045    0.046      0.047
``u_trigger``                                       253      0.042    0.117      0.052
``u_apb_slave``                                     627      0.015    0.016      0.015
reset synchronizers and distribution                101      0.014    0.014      0.014
clock tree, ``pclk`` root                           12       0.008    0.008      0.008
tap cells                                           6,002    0.000    0.000      0.000
scan and other shared nets                          949      0.048    0.050      0.049
top cells                                           31,974   4.245    7.165      5.420
==================================================  =======  =======  =========  =======

What it shows
-------------

The edge stream takes most of the top's idle power, and it takes the same in every workload,
because the benches drive full-rate edges on all 16 channels whether or not a record runs.
Each of the 512 edge bits passes on average 5.7 buffers between its pin and its stage 1
register: 2,916 buffers in all, which draw 1.319 mW. The registers draw 0.828 mW, and their
share of the ``clk`` tree is 0.351 mW when each tree cell's power is split evenly over the
registers below it. That is 2.50 mW, or 59% of the top's cells. The valid bit of each slot
does not change in these benches, so its register draws only its clock power (1.08 uW) and
its buffers almost nothing. The other seven bits of a slot take 1.5 to 1.8 uW in the register
and 2.0 to 3.4 uW in the buffers.

The ``clk`` tree above the clock gates takes 0.891 mW. It clocks 1,100 registers in every
cycle, of which 512 are the stage 1 registers and 346 the framer's, besides the two log
banks and the four partition clock pins. The framer's registers draw about 1.1 uW each in
idle. That is their clock alone, because their data stand still outside records. The event
log's ``column_delay`` (70 registers, 0.076 mW) is the same case.
The readout, the register file and the rest of the event log sit behind their register-group
gates, and the 26 closed gates with their subtrees take 0.022 mW.

The partitions are stopped by their root gates, and the nets into their pins hold still
because the distribution registers that drive the edge pins are gated too. Their buffers
draw 0.039 mW in idle against 1.416 mW in full load.

The DEF places the edge input buffers as follows. The edge pins span y = 59.5 to 177.0 um
on the west side, while the stage 1 registers fill the west channel from y = 10.0 to
224.9 um. A pin is therefore a median 16.9 um and at most 62.4 um from its register::

  hold buffers            west channel                  1257    0.3576 mW
  slew and load buffers   band, west end                 328    0.3881 mW
  slew and load buffers   west channel                   685    0.3138 mW
  slew and load buffers   north and south channels       109    0.0324 mW

Bits whose register lies within 10 um of the pin carry 0.8 slew and load buffers (0.49 uW),
and bits 20 um or more away carry 3.7 to 4.3 (2.8 to 3.2 uW). The near bits need more hold
buffers (3.0 against 1.5 to 2.2), because their short wires add little delay.

The rise since run power-02-workloads
-------------------------------------

Run power-03-closure saw the top's idle cells rise from 3.91 to 4.25 mW, after the input hold
repair and the clock tree changes of run top-07-margin. Release 1.1 draws the same 4.245 mW.
Today 1,284 hold buffers stand on the edge inputs (1,283 on ``edge_data`` and one on
``edge_record_start``). They draw 0.365 mW in idle, 8.6% of the top's cells. The netlists of the
layout stages show which repair placed them. The ECO'd top keeps release 1.0's hold buffers unchanged, and
1,052 of the 1,283 (0.316 mW) already stand in release 1.0's netlist after the clock tree
stage, whose repair holds a 10 ps margin. The other 231 and the ``edge_record_start`` buffer
(0.050 mW) come from the route stage's repair, which since run top-07-margin takes the scan
and edge inputs 20 ps earlier::

  port edge_data, hold buffers                         1052 of   1283, idle 0.3156 of 0.3655 mW
  port edge_record_start, hold buffers                    0 of      1, idle 0.0000 of 0.0000 mW

The seven buffers that top-07 added to keep a buffer stage beside each moved clock load
(``clkbuf_rehung*``) draw 0.017 mW. So at most 0.050 mW of the 0.34 mW rise, about 15%,
comes from the earlier inputs of the route stage's repair, and 0.017 mW (5%) from the kept
buffer stages. It is at most, because the frozen layout's route stage repaired hold too and
may have placed some of these buffers already. The clock tree stage also repaired hold
against port registers that top-07 clocks later, by about 45 ps at SS for the west column, so
some of its 1,052 buffers may be new as well.

The rest cannot be measured. Run power-02 did not keep its instance power, and the frozen
layout of run top-06 (commit 74be8f8) is not in the build area. Neither the number of hold
buffers on the edge inputs then nor the share of the other changes since then can be
counted. Those changes are the tree, the grid, the scan port constraints and the repairs
that follow from them. The hold buffers' 0.365 mW exceeds the whole rise, so it bounds
nothing. To measure the rise, rebuild 74be8f8's top and price it with the same scripts.

Savings
-------

Every figure below is the idle power that a change would take off the top's cells in
today's layout, with full load held at 35.637 mW. None of these changes was made. The die
idle power adds 1.4 mW for each log SRAM whose clock still runs. The goals need 0.391 mW
less cell power (4.455 mW) for the ratio and 2.645 mW less die power for the 5.0 mW goal.

====================================================  =====  =========  ========  =====
change                                                saved  die cells  die idle  idle
                                                      mW     mW         mW        ratio
====================================================  =====  =========  ========  =====
release 1.1, this run                                 0      4.845      7.645     13.6%
change 1, a clock gate for each log bank              0.025  4.820      4.820     13.5%
change 2, stage 1 fine time gated outside records     0.960  3.885      6.685     10.9%
change 3, no hold buffers on the edge inputs          0.365  4.480      7.280     12.6%
change 4a, framer datapath gated outside records      0.463  4.382      7.182     12.3%
change 4b, ``column_delay`` gated outside records     0.104  4.741      7.541     13.3%
change 4c, edge registers within 10 um of their pins  0.45   4.40       7.20      12.3%
changes 1 and 2                                       0.986  3.859      3.859     10.8%
changes 1, 2 and 4a                                   1.449  3.396      3.396     9.5%
goal                                                         4.455      5.0       12.5%
====================================================  =====  =========  ========  =====

1. Each log bank is clocked through its own buffer (``log_ram_clock*``, 0.026 mW for both).
   A gate that is enabled only in cycles in which its bank is written or read stops that
   buffer in idle. A closed gate draws 0.44 to 0.57 uW, as the 26 gates of idle show, so the
   cells save 0.025 mW. The larger effect is that a stopped bank counts 0 mW under the
   counting rules, which takes 2.8 mW off die idle power. That alone meets the 5.0 mW goal.
   Note that the rules leave out the banks' leakage. With the kit's 0.129 mW per stopped
   bank the die would draw about 5.08 mW. In full load a bank is still clocked in its write
   cycles and still counts 1.4 mW.
2. The 384 fine-time registers (bits [5:0] of each slot) draw 0.658 mW. With their clock
   stopped, their D inputs still follow the pins. A register in that state keeps what the
   closed distribution registers of the same bits keep in idle: 0.084 mW for 384. The flops
   therefore save 0.574 mW. Their leaf share of the tree is 0.200 mW, counting each leaf
   buffer's power split over its direct loads. The trunk above (0.061 mW more) then drives
   the gates and is not counted. Once stage 1 holds, the 585 buffers between it and stage 2
   (0.106 mW, with the hold buffers between the two stages) and the D pins of the 384 closed
   stage 2 registers (0.082 mW) also go still. Four closed gates cost 0.002 mW. That gives
   0.960 mW, which meets the ratio goal alone. The 128 valid and level registers and the
   level trackers stay clocked. The port-driven nets keep toggling: the 2,916 input, hold
   and slew buffers (1.319 mW) and the D pins of the gated registers. The gates must be open
   at the edge that takes a record's first edges, which is known only from the
   ``edge_record_start`` pin, as for the root gates.
3. Without the 1,284 hold buffers, 0.365 mW would go. Nearly all of this is the buffers' own
   power, because 1,257 of them stand beside their registers in the west channel and drive
   short nets. The input registers would need as much less clock latency at FF as the
   buffers add. The port register skew limit is 44.4 ps and release 1.1 uses 19.1 ps. Top-06
   clocked the west column's input registers about 45 ps ahead of the mean, which left 1 ps
   of that limit. Whether the limit leaves room to lose every hold buffer was not checked.
   Alone, this change leaves the ratio at 12.57%, just over the goal. The buffers draw the
   same in full load, and with full load 0.366 mW lower the ratio would be 12.70%.
4. The table shows three more large loads in idle:

   a. The framer clocks 311 registers in every cycle whose data stand still outside records.
      These are the multiply pipeline (``slice_product``, ``low_sum``, ``high_sum`` and
      ``product``), the record registers that load only while a record is active
      (``digit_select``, ``count``, ``end_position`` and ``ctl_base``), ``record_number`` and
      the step copies (``step`` and ``step_triple``). They draw 0.339 mW, and their leaf share
      of the tree is 0.125 mW. Gating them from the record state, and the step copies from a
      ``TIMEBASE`` write, would save 0.463 mW after three closed gates. The pipeline must be
      clocked at the three edges after a start, because the framer takes its first product
      at the fourth.
   b. The event log's ``column_delay`` (70 registers) shifts the base column of every cycle
      and stands still outside records. Gating it would save 0.076 mW in the registers and
      0.029 mW of leaf share.
   c. The slew and load buffers on the edge inputs draw 0.734 mW, 0.388 mW of it in the 328
      that stand at the band's west end. If every bit behaved like today's bits with their
      register within 10 um of the pin, those buffers would draw 0.22 mW instead of 0.73 mW.
      Near bits carry about 0.06 mW more hold buffers, so the saving is roughly 0.45 mW.
      This needs the pins spread over the registers' 215 um of the west side, or the
      registers packed beside the pins' 118 um. Both are floorplan or interface changes.

Together, changes 1 and 2 meet both goals, with 3.859 mW of die idle power and a ratio of
10.8%. Change 2 also saves in partial load if its enable includes the channel enables,
because the three partitions without an enabled channel then keep their fine-time bits
stopped. That saving was not computed.

Not checked
-----------

The savings are estimates from today's instance power, and no RTL, synthesis or layout was
made for them. The clock shares rest on an even split of each tree cell's power over its
loads, and a rebuilt tree will differ. Every gate moves the mean clock arrival from which the
port budgets are measured, as run eco-02-port-margins found, so the port margins must be
checked again after any of these changes. The SRAM figures are the specification's fixed
figures, not the banks' real power. The unit of a cell without an RTL name comes from the
registers that it feeds, which is a choice and not a fact of the netlist.
