Run 8: the committed flow with the new grid, row cuts and clock leaves
======================================================================

Run 8 goes from RTL to the finished GDS with the committed flow, from a clean checkout into an
empty build folder (``NUM_CORES=8 flow/run_full.sh`` in a worktree, started 14:16 at commit
6cd2006; the ECO stage at commit 705ba34, whose only change is the ECO's margins below). What differs from run 7:

* TopMetal1 mesh of 5 um stripes at 37.8 um, for the rails' current into their stacks;
* SRAM grid TopVia1 arrays removed where they meet a rail's row at an SRAM edge (22);
* rows cut where their NWell half faces an SRAM edge (10 rows);
* the SRAM clock taps' wire allowance of 0.6 ns/mm;
* clock leaf buffers moved beside their registers after the tree (350 leaves);
* the tester's shift input budgets in the flow's SDC, so hold is repaired from the chain inputs;
* the global route's own layer adjustments and antenna repair at global route;
* the ECO on the sign-off's parasitics, with antenna repair on the detailed wires at a 30% ratio
  margin and design-rule repair at 40% slew and 30% capacitance margins.

Earlier starts
--------------

A first start at commit 6fdc4ee was stopped at the clock tree: its floorplan had taken the rail's
TopVia1 row out where it only touched the SRAM grid's array, and the placement checks found two
VSS rail pieces east of the east stack cut off the grid (PSM-0069). Commit 3248cb8 takes the SRAM
grid's array out instead, and the restarted run's checks pass.

A second start at commit 3248cb8 (``NUM_CORES=4``, while run 7's ECO and sign-off shared the
machine) reached detailed routing, and the machine was shut down during it; its databases were
lost. Its figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed placement (11:18 to 12:02)
     - placement checks all pass (cells, layout and supply connectivity, timing in every mode,
       floorplan at 49.21%, scan chains of 1,622 to 1,623 flops); func WNS -4.688 ns, TNS
       -2,692 ns, hold -0.709 ns at the placement estimate; repair after global placement 26 min
   * - ``signoff run --early`` on the placed database (build/signoff-early8)
     - SIGNOFF PARTIAL with sdc, constrained and the rest of the early checks passed
   * - clock tree (to 12:19)
     - 350 leaves moved beside their registers, 5 buffers over a fanout of 8 split; after the
       repair setup -0.17 ns, hold -0.05 ns (flow's estimate)
   * - global route (to 12:43)
     - no overflow on any layer; antenna repair 22 violations, then 12 jumpers on 10 nets and 35
       diodes in three rounds, 0 left
   * - detailed route
     - started 12:52 with decap in the free sites and 12 threads

The restart
-----------

