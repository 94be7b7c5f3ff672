First routes of the partition
=============================

The first ``route-part`` ran from the clock tree above, on M2 to M6 with clocks from M4,
and stopped after detailed routing because the fill step found no filler for the LVT
rows::

  [ERROR DPL-0050] No fillers found for LVTN.

The fill list now names the FILLER and FILLERxp5 cells of all three thresholds.

Global routing
--------------

Global routing ended with no overflow. 24 gcell edges passed the capacity left by the
stock 0.25 adjustment, all with free tracks, and 12 after the repair on global routes.
Setup moved from +18.8 ps after the tree to -0.5 ps on global routes, and the repair
there brought it back to +13.5 ps. Detailed routing took 20 s.

Router violations
-----------------

Ten markers were left, all at SRAM edges::

  Metal Spacing  inst:u_fail_acc.u_bank1.u_macro inst:u_fail_acc.u_bank2.u_macro
                 (31.904, 47.904) - (31.914, 81.504) on M1, M2 and M3
  Metal Spacing  net:_02833_ inst:u_mask_fetch.u_bank_even.u_macro  (42.670, 24.528) on M4

Nine came from the accumulator pairs that stand back to back. Each west bank was snapped
down to the site grid on its own, so it stood 10 nm from the east bank of the pair
before it, and their M1 to M3 obstructions broke the spacing rule. The tenth was the
mask bank pair, stacked edge to edge: the lowest pin of the upper bank
(``rd_out[0]``, 48 nm above its edge) had no way in clear of the lower bank.

``flow/part/macros.tcl`` now keeps at least one site between back-to-back pairs and five
M4 tracks (0.24 um) between the mask banks. Placement slack fell from +51.0 to +39.7 ps
with the new floorplan.

The next route left nine markers on three nets, at ``rdata_out[24]`` of the R0
accumulator banks 1, 3 and 7::

  Short  net:_03049_ net:VDD  (23.592, 51.408) - (23.628, 51.432) on M4

The router dropped a V4 via 36 nm inside the bank, next to its pin, and the via's M4
landing reached the bank's own VDD stripe, which starts 24 nm from the pin. Rerouting the
three nets alone, with or without vias kept inside pins, left two of them. This was
cured in the next round (part-03).

==============================  ==============  ==============
figure                          first route     new floorplan
==============================  ==============  ==============
router violations               10              9
setup WNS, SS, extracted        not reached     +27.3 ps
hold WNS, FF, extracted         not reached     +6.5 ps
global route overflow           0               0
design area                     not reached     5,322 um2
==============================  ==============  ==============
