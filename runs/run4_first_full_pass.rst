Run 4: first full pass
======================

RTL to global routing at commit 6f4ad16 (synthesis, floorplan with the first power grid,
placement with scan stitching, clock trees), then routing from the clock-tree database with
the flow's repair at global route skipped and the global route's small overflow allowed in the
flow's incremental passes (commits ca2fd09 and 9ca03d7). Eight threads to the tree, twelve
after it.

What changed against run 3
--------------------------

* Both SRAM stacks stand 40 um in from their core edges, with that corridor kept for routing.
* Global-route adjustments of 0.55 on Metal2 and 0.35 on Metal3 (were 0.65 and 0.5).
* All 88 pads have their bond pads (place_bondpad had missed the 56 bus pads).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 55,074 logic cells (12,350 flops), 12 SRAMs, 88 pads
   * - placement, func / bist
     - WNS -0.013 ns, TNS -0.013 ns
   * - placement, shift
     - WNS +0.582 ns
   * - placement, utilization
     - 50.82% over the core less the keep-out, 49.75% over the whole core
   * - scan chains
     - seven core chains of 1,622 and 1,623 flops; chain 7 of 920 UTOPIA flops, the lockup
       latch and 72 SPI flops
   * - clock tree, registers' mean latency
     - 3.599 ns slow, 1.912 ns fast
   * - SRAM clock lead
     - 1.024 to 1.194 ns slow, 0.432 to 0.594 ns fast
   * - after the tree and repair
     - setup WNS -0.06 ns, hold WNS +0.05 ns (1,283 hold endpoints repaired)
   * - global route
     - 9 tracks of overflow (Metal3 2, Metal5 7), 7,889,428 um of wire, 659,073 vias

The scan shift simulation (``tests/scan/run.sh``) passes on all eight chains of the
clock-tree netlist, 1,751 shift clocks.

The first global route of this run ran the flow's repair at global route; its incremental
reroute after repair_design ran 28 minutes on one thread and was stopped. The second, from the
same clock-tree database with that repair skipped, ended its main route with 9 tracks of
overflow, and the flow's incremental pass after it stopped on them (GRT-0116). The third
allows that overflow in every pass. Its main route took 12.6 minutes and again left 9 tracks;
antenna repair then found 429 violations, 245 after its first round, and inserted 493 diodes,
and the incremental reroute after that had run over 20 minutes on one thread when it was
stopped. No detailed route, GDS or sign-off run of this pass exists yet.

Both stalls are incremental reroutes with overflow left in the design. The next run should
reach global routing with no overflow, so that the incremental passes have nothing to resolve:
the 9 tracks sit at the SRAM channel mouths (Metal3 and Metal5), where the channels of 90 um
carry the request and read buses of two SRAMs each. Wider channels, or antenna repair left to
the detailed-routing stage, are the two changes to judge at global route.

Other findings
--------------

* RSZ-0020 reports four floating nets at placement. A script over the placed database found no
  net that has loads and no driver, so none of the four feeds a pin.
* The committed power grid (commit 15c1202) came after this run's floorplan; run 4 has the
  first grid.
