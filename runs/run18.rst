Run 18: release 1.2 built again from a clean checkout
=====================================================

Release 1.2's database came from run 17 and a fourth ECO round run afterwards on run 17's routed
database, so no single ``make signoff`` had yet built it. Run 18 is a clean clone of 93bc235
(release 1.2's RTL, constraints and flow, four ECO rounds in ``flow/run_full.sh``) into an empty
build folder, started at 03:42 with

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

Run 19's placement experiment and the BIST window analysis ran beside it on the other cores.

Every database that run 18 wrote is bit for bit the one that run 17 wrote at the same stage
(MD5 of the files in the two build folders):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (1_2_yosys.v), floorplan (2_floorplan.odb)
     - equal
   * - placement (3_5_place_dp.odb), clock tree (4_cts.odb)
     - equal
   * - global route (5_1_grt.odb), detailed route (5_2_route.odb, 5_route.odb), base 6_final.odb
     - equal
   * - ECO rounds 1 to 3
     - the same figures in each round's log: -2.244 / -0.332 ns in, -2.820 / -0.075 ns in,
       +0.032 / +0.069 ns in; base_eco3's 6_final.odb equal
   * - fourth ECO round, base_eco4's 6_final.odb
     - equal, SHA-256 8c5492f7906674ed..., the file that release 1.2's sign-off judged
   * - finished GDS (build/final_base_eco4)
     - equal in content (klayout's LayoutDiff, which also told base_eco3's GDS from it); the files
       differ only in their time stamps

The placement checks, which were last run on run 12, read on run 18's placed database:

.. code-block:: text

   FIGURE func setup_wns_ns -4.482 setup_tns_ns -2277.817 hold_wns_ns -0.708
   FIGURE shift setup_wns_ns -4.466 setup_tns_ns -4820.761 hold_wns_ns -0.708
   PASS utilization: 47.9% (1321834 um2 cells, 1622332 um2 SRAM), target 52.0% from -6.0 to +2.0 points at stage placed

They pass (no unconstrained endpoint, no SDC warning, legal placement, floorplan), and their
-4.482 ns against the flow's own +0.018 ns led to run 19.

The flow took 5 h 0 min to the finished GDS (03:42 to 08:44), beside the other work. The
sign-off that ``make signoff`` starts next was stopped after its first checks, to leave the
cores to run 19. Its netlist and database are the files that release 1.2's sign-off judged (SIGNOFF
PASS, 28 passed), and its GDS has the same content, so a clean ``make signoff`` of release 1.2
rebuilds the signed-off chip exactly. The sign-off and own checks themselves were not rerun on run 18's copies.

