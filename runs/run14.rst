Run 14: where run 13's area went, and the last ECO round's new nets
===================================================================

Run 13 (runs/run13.rst) put the tree-step fixes through a whole run and missed two checks: the
routed utilization came out at 53.43% against 52% +-1 point, from 43,690 um2 more cells than
run 12, and one buffer that the third ECO round inserted carried 308.9 fF against 300 fF.
Run 14 is three trials on run 13's databases, from its build folder, to find both causes and
try the fixes. None of them is a run from a clean checkout.

Clock tree
----------

The tree step was run again on run 13's placement (3_place.odb, the same synthesis and
placement as run 12, four threads) once with the release flow (switch unset) and once with
the fix below. Cell areas are from flow/cell_area.tcl on each 4_1_cts.odb.

.. list-table::
   :header-rows: 1

   * - Tree step on run 13's placement
     - Release flow (as run 12)
     - TREE_STEP_FIXES=1, run 13
     - TREE_STEP_FIXES=1, branch buffers
   * - registers' mean clock arrival, slow / fast
     - 5.019 / 2.731 ns
     - 5.348 / 2.911 ns
     - 4.919 / 2.670 ns
   * - SRAM clock pins, slow
     - 3.768 to 4.379 ns
     - 3.910 to 4.731 ns
     - 3.729 to 4.348 ns
   * - hold before the first repair
     - -4.886 ns, 7,040 endpoints
     - -5.257 ns, 11,146 endpoints
     - -4.853 ns, 6,321 endpoints
   * - delay cells after the tree step
     - 3,829 (62,526 um2)
     - 6,290 (102,713 um2)
     - 4,333 (70,756 um2)
   * - cells after the tree step
     - 1,579,118 um2
     - 1,621,823 um2
     - 1,588,304 um2
   * - setup / hold at the end, flow's estimate
     - -3.72 / -0.19 ns
     - -0.58 / +0.05 ns
     - +0.01 / +0.05 ns

Run 13's extra area is hold delay. One target for every line synchronizer, 2.914 ns (slow),
took taps near the root of the register tree (``core_core_clk_regs`` at 2.013 ns for lines 3
and 5's clock synchronizers, 1,670 and 1,748 um away), and each leaf buffer hung on its tap net
with up to 1.7 mm of wire. That load slowed every register below those nets, unevenly: the
registers' mean arrival moved 0.33 ns later, the SRAM clock pins spread from 0.61 to 0.82 ns,
and the hold repair found 11,146 endpoints instead of 7,040 and put in 2,461 more delay cells
(40,187 um2). That is 92% of the 43,690 um2 that run 13's sign-off counted over run 12.

The fix puts a buffer beside each tap's driver (``line_sync_clk_branch_N``) and hangs the leaf
on it, so that the tree carries one input pin per synchronizer and the long wire belongs to the
branch, which repair_clock_nets then buffers (18 buffers in 16 nets, against 12 in 8). The
registers then arrive 0.10 ns earlier than in the release flow, and the tree step ends with
setup and hold met at the flow's estimate for the first time. Its cells are 9,186 um2 more
than the release flow's, 8,230 um2 of it delay cells.

Through the flow
----------------

The rest of the flow then ran on that tree (``TREE_STEP_FIXES=1 WORK_HOME=... NUM_CORES=7
flow/run_full.sh`` in a build folder holding the trial's database, from 07:31, beside the ECO
trial below). Synthesis and placement were up to date and were not run again; the placement
checks ran and passed. The flow code is that of commit 18e6c47, whose switch the next commit
removes without changing what the tree step does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14 trial
     - Run 13
     - Run 12
   * - global route
     - no overflow (14.40% in all); antenna repair to 0
     - no overflow (14.65%)
     - no overflow (14.32%)
   * - detailed route
     - 30,459 violations after the first pass, 0 at the end; 6,005,537 um (50 minutes on 7
       threads beside other runs)
     - 31,545 to 0; 6,113,455 um
     - 30,477 to 0; 5,973,007 um
   * - first ECO round, at the sign-off's parasitics of the routed database
     - setup -1.275 ns (one endpoint, ``g_ab[1].u_ab/mem_wdata_q[50]``), hold -0.217 ns (TNS
       -15.25 ns, the line ports' registers behind the early synchronizers); 90 resized, 264
       buffers, 636 hold buffers; +0.055 and +0.100 ns estimated
     - setup -1.080 ns, hold -0.170 ns; 564 hold buffers
     - setup -2.026 ns, hold -0.597 ns; 580 hold buffers
   * - second ECO round
     - setup -0.672 ns (one endpoint, ``g_ab[0].u_ab/rdata[56]``), hold -0.008 ns; 16
       resized, 50 buffers, 36 hold buffers; +0.197 and +0.100 ns estimated; after the reroute
       10 antenna nets, then none
     - setup -0.338 ns, hold -0.038 ns; 42 hold buffers
     - setup -1.249 ns, hold -0.082 ns; 21 hold buffers
   * - cells after the second round (flow/cell_area.tcl)
     - 1,625,663 um2
     - 1,658,616 um2
     -

Third ECO round with the upsizing
---------------------------------

The third round was run again on run 13's second round (base_eco2 and the sign-off's
parasitics of it, ``ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1 NUM_CORES=8 flow/run_eco.sh
base_eco2 base_eco3`` in a build folder holding copies of run 13's databases, 08:43 to 10:12).
It did what run 13's third round did up to its reroute, which it repeated exactly. Then it
extracted the rerouted database with the kit's rules (84,232 nets) and scaled the
capacitances by 1.2:

.. code-block:: text

   eco: rerouted, extracted, capacitance times 1.2
   worst slack max 0.151
   worst slack min 0.039
   eco: fanout24416 upsized to sg13g2_buf_8
   eco: fanout25095 upsized to sg13g2_buf_2
   eco: 4 nets touched, 4 wires removed

At the scaled extraction ``fanout25095/X`` read 0.33 pF against 0.30 pF, and two loads of
``fanout24416`` 2.58 ns of slew against 2.51 ns. Unscaled, the extraction read that net 10%
below the sign-off's 308.9 fF. The four nets were routed again (189 violations, then 0) and
no antenna net was left. The first version of this step called repair_design on the extracted
parasitics instead. It found the same two pins and changed nothing, since repair_design sizes
from its own estimate of a net's span, and the net had been routed over 1.39 mm for a span of
0.49 mm. The upsized cells add 11 um2.

The third round of the trial that started at the tree step (above) began at setup -0.070 ns and
hold -0.002 ns, put in 8 resized cells, 14 buffers and 9 hold buffers, routed once more for one
antenna net, and at its own extraction (times 1.2) read setup -0.051 ns and hold +0.058 ns with
no driver over a limit, so it upsized nothing. Its cells are 1,625,949 um2 and its wire
6,036,592 um.

Checks on the trial's final database
------------------------------------

``signoff run --only parasitics,slack,electrical,antenna,clocks,goals -j 14`` on the trial's
base_eco3 (own output folder): parasitics, slack (60 of 60, setup +0.233 ns, hold +0.088 ns),
electrical (28 of 28), antenna and clocks (27 of 27) pass. Goals could not be judged in that
partial run, since its figures come from checks that were left out, and the verdict is
SIGNOFF FAIL for that reason alone. The own checks: floorplan passes at 52.89% routed
utilization (51.86% over the whole core), reset xcheck passes; scan shift did not run, since
the trial's build folder lacked the scan chain report; current density needs a whole sign-off
and was not run.

The whole sign-off of run 13's databases with the new third round (``signoff run`` without
``--record``, -j 8, 10:13 to 11:41) passed every check but record:

.. code-block:: text

   SIGNOFF FAIL brodnica_ces (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Electrical passes 28 of 28. Record fails because runs/signoff.csv holds run 12's figures (cell
area, setup slack and wire length differ by more than 2%), as expected for run 13's database.
Its power check still counts 0.219 mW of SRAM access power against the 0.884 mW that
scripts/sram_access_power.py counts on the same run (signoff 1.6d), so that tool row stands.

What was not done: a run of the flow at 52061da from a clean checkout, and the whole sign-off
of the trial. Both are needed before HEAD's flow can be released.
