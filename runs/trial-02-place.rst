Trial placement of both levels
==============================

The partition went through floorplan, placement with scan stitching and repair
(``make place-part``), and the top through its own stages with views taken from the placed
partition (``make place-top``). Timing is at SS with 5% OCV, 27 ps setup uncertainty and
ideal clocks.

Partition
---------

The first floorplan sized the core for 53% before the scan swap, and the floorplan check
measured 55.3% on the floorplan database::

   check_floorplan: FAIL floorplan utilization 55.3% is not within 1.5 of 53.0%

The swap now runs before the outline is computed, giving a core of 119.178 x 79.380 um at
53.1%. Placed WNS is +51.0 ps with no negative slack (commit 29b8b17). The worst path is the
column mapper's fine-time product, 22 cells into ``u_col_map.product_s4``. Eight chains hold
354 flops each.

Top level
---------

On b4f4598 the top placed at +74.9 ps, but three paths would not survive the clock tree:

- the first stage of the base-column multiply (16 levels, -208 ps in synthesis),
- partition read data through an 11-level mux into the register file, which breaks the
  partition's 135 ps output budget once the partition's own tree delays its outputs,
- the log write enable, a 16-bit OR of the stage 9 flags fanning out to 80 flops.

The fixes (commit e57bade) register every partition output in the band, register an
any-fail bit beside stage 9, and split the multiply into 4-bit slice products with a local
copy of the step. The band registers took the top to 3,913 ``clk`` flops, over seven chains of
500, so the top now has nine ``clk`` chains and one ``pclk`` chain (commit ae51e77).

==============  ==========  ========  =====  =========  ============================
run             commit      WNS       TNS    hold       global-route overflow
==============  ==========  ========  =====  =========  ============================
top, first      b4f4598     +74.9 ps  0      +25.7 ps   none
top, fixed      ae51e77     +109.7    0      +25.4 ps   none (+105.7 ps on routes)
==============  ==========  ========  =====  =========  ============================

Die 276.960 x 235.434 um, channels 9.972 to 9.990 um, band 48.072 um. Clocks are ideal and
the partition views come from a database without a clock tree, so these slacks are
optimistic; the clock tree and the views of the routed partition come next.
