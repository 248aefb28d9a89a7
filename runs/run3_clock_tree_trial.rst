Run 3: scan chains, clock trees and a first global route
========================================================

Two trials on the way to the first full pass, both at eight threads in ``build/flow``.

Run 3a took the placed database of commit 5cc4fcf (unstitched) through the new
clock-tree stage. Run 3b went from RTL at commit 203b22c (scan chains stitched, reset
synchronizers held in test mode, rate-scan lanes with their own chunk count, all 88 bond
pads) through global routing, which was stopped once its overflow was clear.

Clock trees
-----------

The tree builder stopped at once on the two clocks of the core clock pad (CTS-0114), so
``flow/cts_pre.tcl`` removes scan_clk before the tree and ``flow/cts_post.tcl`` reads the
whole SDC again afterwards. The SRAM clock pins come off the core clock before the tree and
get a leaf buffer each, tapped from the register tree about 1 ns ahead of the registers'
mean (review finding R10). A separate three-level tree from the clock pad spread the SRAMs
from 0.48 to 1.52 ns ahead, by their distance from the pad; taps near each SRAM were all
late (lead -0.15 to 0.63 ns). The final rule picks the tap whose arrival plus 0.3 ns/mm of
wire comes nearest the target. Run 3b (``reports/.../sram_clock.rpt``)::

    slow: registers' mean 3.516 ns, SRAM clock pins 2.370 to 2.504 ns, lead 1.012 to 1.145 ns
    fast: registers' mean 1.843 ns, SRAM clock pins 1.310 to 1.449 ns, lead 0.394 to 0.533 ns

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 3a
     - Run 3b
   * - placed, func WNS / TNS (ns)
     - -0.030 / -0.121 (run 2)
     - -0.026 / -0.042
   * - after the tree and repair, setup WNS (ns)
     - -0.38
     - -0.07
   * - after the tree and repair, hold WNS (ns)
     - -0.00
     - +0.05

In run 3a the worst path after the tree ran from the rate scan's chunk count through nine
fan-out buffers (``sg13g2_buf_1``) and four hold delay cells into ``a_key_q``::

    4.534 ^ u_core.u_tx.u_rate_scan.chunk_q[1]$_DFF_PN0_/Q
    ... fanout11856, fanout11855, _116282_, fanout11182, fanout11180, _116284_,
        fanout8467, fanout8449, fanout8447, then hold16072 to hold16075
    12.357 ^ u_core.u_tx.u_rate_scan.a_key_q[46]$_DFF_P_/D
    -0.382   slack (VIOLATED)

Each rate-scan lane now keeps its own copy of the count (commit cc0d86c), and in run 3b
that path is gone.

Global route
------------

Run 3b's global route ran two rounds of 30 extra iterations and was stopped with 291 tracks
of overflow on 212 GCells (``congestion-15.rpt`` of its second round). Two groups::

    Horizontal 1166.4 1800.0 cap 20 use 23   (the u_rxctx / u_ab[0] channel mouth, x 1,152 to 1,174)
    Vertical    367.2 1836.0 cap 0  use 2    (outside the core, x 317 to 403 and 2,801 to 2,880)

Nets between the channels of one stack (clock-tree nets, the SRAM read and write buses
and scan hops) have no way north or south across an SRAM, so they went round outside the
core, where the ring's via stacks leave columns with no capacity. Both stacks now stand
40 um in from their core edge with that corridor kept free of cells, and Metal2 and Metal3
get more global-route capacity (0.55 and 0.35 in place of 0.65 and 0.5); commit 93fadf2.
