Run 15: HEAD's flow and its sign-off from a clean checkout
==========================================================

Run 15 is the whole run of the flow as it stands since commit 52061da: the clock tree step
with one target for the line synchronizers, a branch buffer beside each synchronizer's tap and
the last setup and hold repair on the legal placement (runs/run14.rst), and the third ECO
round that extracts its rerouted wires and upsizes the drivers over a limit. It is a clean
clone of commit e76d6c1 into an empty build folder, with

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

started at 13:05 on an idle machine of 15 cores. Beside it ran one sign-off power run on
another database (runs/bist_power.rst, 13:17 to 13:23, 3 threads) and CI (``.ci/run`` on
commit df7285b, 14:18 to 14:29, 615 s). From release 1.0 (commit 5deb08c, run 12) the flow
differs in flow/cts_post.tcl, flow/line_sync_clock.tcl, flow/eco.tcl and flow/run_full.sh;
synthesis, the floorplan, placement, the constraints, the RTL and the sign-off configuration
are the same.

Flow
----

From the flow's logs in the run's build folder, against run 12 (runs/run12.rst) and against
the trial of the same steps on run 13's placement (runs/run14.rst).

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 15
     - Run 12
   * - synthesis to detailed placement (13:05 to 13:23)
     - 55,096 logic cells, 12,350 flops in 8 chains (longest 1,623), 12 SRAMs, 88 pads
     - the same
   * - clock tree (to 13:31)
     - setup +0.01 ns, hold +0.05 ns at the flow's estimate (the trial on run 13's placement
       gave the same); 4,333 delay cells (70,756 um2) and 1,588,304 um2 of cells after the
       step (flow/cell_area.tcl on 4_1_cts.odb)
     - setup -3.72 ns, hold -0.19 ns; the release flow's tree step on run 13's placement left
       3,829 delay cells (62,526 um2) and 1,579,118 um2 of cells (runs/run14.rst)
   * - global route (to 13:36)
     - 3,908 SRAM diodes first; no overflow on any layer (14.40% of the resource in use);
       antenna repair from 282 violations, 216 jumpers and 300 diodes in turns, 0 left
     - no overflow (14.32%)
   * - detailed route (to 14:09, 33 minutes)
     - 30,459 violations after the first pass, 0 at the end; 6,028,903 um of wire, 596,576
       vias
     - 30,477 to 0; 5,973,007 um (28.6 minutes)
   * - first ECO round (to 14:56)
     - sign-off parasitics: setup -1.275 ns, hold -0.217 ns; 58 antenna nets, 98 diodes; 90
       resized, 264 buffers, 636 hold buffers; +0.055 and +0.100 ns estimated; reroute to 0
       violations, 6,035,943 um
     - setup -2.026 ns, hold -0.597 ns; 580 hold buffers
   * - second ECO round (to 16:04)
     - setup -0.672 ns, hold -0.008 ns; 27 antenna nets, 69 diodes; 16 resized, 50 buffers,
       36 hold buffers; +0.197 and +0.100 ns estimated; after the reroute 10 antenna nets (16
       diodes), then none; 6,036,279 um
     - setup -1.249 ns, hold -0.082 ns; 21 hold buffers
   * - third ECO round (16:04 to 16:53)
     - setup -0.070 ns, hold -0.002 ns; no rebuffer chain to strip; 9 hold buffers; +0.254
       and +0.100 ns estimated; after the reroute 1 antenna net (4 diodes), then none; on its
       own extraction (capacitance times 1.2) setup -0.051 ns and hold +0.058 ns, and no core
       driver over a slew or capacitance limit, so nothing was upsized (the report lists only
       the output pads' board-facing pins, which the sign-off holds to their tables' range);
       6,036,592 um
     - input setup -0.148 ns, hold +0.065 ns; the chain of 50 buffers stripped

The finished GDS (seal ring and fill, scripts/finish_gds.py) followed at 16:54, 3 h 49 min
after the start (run 12: 3 h 25 min). Every ECO figure above equals the trial's on run 13's
placement (runs/run14.rst), since the flow repeats exactly at a fixed thread count and the
trial's tree step was this commit's.

The tree step now ends with setup and hold met at the flow's estimate, for 9,186 um2 more
cells than the release flow's step. The routed database starts the ECO with -1.275 ns and
-0.217 ns at the sign-off's parasitics, against run 12's -2.026 ns and -0.597 ns.

Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14`` on base_eco3 and its finished GDS (out
build/signoff, 16:54 to 17:42, 48 minutes). Verdict:

.. code-block:: text

   SIGNOFF FAIL brodnica_ces (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  routing      5 of 9 items passed, 2730 s
           fail rules/Metal_Spacing/Metal2: 12 in .../routing/violations.txt: _008870_ at 1352.160 1389.128 um, ...
           fail rules/Min_Area/Metal2: 15799 in .../routing/violations.txt: _001052_ at 1711.680 1147.440 um, ...
           fail rules/Min_Area/Metal3: 2303 in .../routing/violations.txt: ...
           fail rules/Min_Area/Metal4: 800 in .../routing/violations.txt: ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 4 items passed, 2113 s
           fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (561.46, 838.51) in brodnica_ces, (1137.20, 871.73) in brodnica_ces, (1352.07, 1389.15) in brodnica_ces and 1 more

Every other check passed: slack (60 of 60), electrical (28 of 28), clocks (27 of 27), antenna,
lvs (26 of 26), ir, power, gatesim, mutants, coverage and goals among them. The lock check had
nothing to compare in the clone's folder; the working checkout's signoff/ files are those of
e76d6c1. Since the run did not sign off, the figures that ``--record`` wrote into the clone's
runs/signoff.csv were not copied back; they differ from run 12's as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 12
   * - setup, slow corner (worst of func, shift and bist)
     - +0.233 ns (shift +0.499 ns)
     - +0.404 ns (shift +2.867 ns)
   * - hold (every mode and corner)
     - +0.088 ns
     - +0.093 ns
   * - clock-pin slew, typical corner
     - 76.4 ps
     - 82.1 ps
   * - power, typical corner, workload's peak window
     - 109.56 mW
     - 108.31 mW
   * - static drop at the core supply pads (worst rail)
     - 0.355% (4.26 mV), against 1.6%
     - 0.289% (3.47 mV)
   * - cell area (sign-off's figure)
     - 1,625,949 um2
     - 1,615,210 um2
   * - wire
     - 6,036,592 um, 605,288 vias
     - 6,001,073 um
   * - coverage, mutants
     - lines 98.6%, branches 97.0%; mutants 90%, control 85%
     - the same

Routing and DRC misses: the extraction drops the router's patches
-----------------------------------------------------------------

Both failures have one cause. The third ECO round extracts its rerouted database
(``extract_parasitics`` with the kit's rules, capacitance times 1.2) to find drivers over a
slew or capacitance limit. ``extract_parasitics`` rewrites the wires that it reads without the
router's patches (the small rectangles that detailed routing adds for minimum area and to fill
a notch), and the round then wrote that database as base_eco3. In run 13's database the round
had upsized two drivers and routed again after the extraction, and that route put the patches
back; in run 15 nothing needed upsizing, so nothing was routed after it.

* The routing check's 18,902 minimum-area errors on Metal2 to Metal4 are those patches.
* Its 12 Metal2 spacing errors lie on four nets, at the four places where the DRC deck finds
  M2.b notches (0.175 um deep, 0.005 to 0.06 um wide, between a via's enclosure and a wire's
  end). The router had filled those notches with patches.

An OpenROAD session that read run 15's base_eco2 database (its last step a detailed route)
wrote 132,407 patches (RECT in the DEF's routes). After ``extract_parasitics`` in the same
session, 40 were left. Commit 338ac3e therefore runs the extraction in an OpenROAD session of its
own, on a copy of the database (flow/extract_session.tcl), and the ECO's session reads only its
SPEF. The same test with that procedure in place of the in-session extraction left the DEF
identical, with all 132,407 patches.

As a control, ``signoff run --only routing -D stage=base_eco2`` on the same run's second-round
database, which was written straight after its detailed route, passed (6 of 6, 2,750 s).

With the fix, the third round was run again on run 15's base_eco2 (flow/run_eco.sh with
``ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1``, 8 threads, 17:57 to 18:58). Its own-session extraction
gave the same figures as run 15's (setup -0.051 ns, hold +0.058 ns, nothing upsized), and its
database (6_1_fill.odb) holds 132,441 patches. Neither the sign-off nor the GDS was run on it.

That fix has not been through a whole run. It also leaves the DRC's M2.b notches to the
restored patches, which is inferred from their places, not checked on a GDS.

Own checks
----------

scripts/own_checks.sh on base_eco3 (17:42 to 17:49): all pass.

.. code-block:: text

   PASS scan_shift
   PASS reset_xcheck
   PASS current_density
   FIGURE current_density_pct 28.7
   PASS floorplan
   FIGURE utilization_pct 52.89
   FIGURE utilization_whole_core_pct 51.86
   FIGURE scan_longest_chain 1623

Scan capture: 2 patterns, 23,260 captured bits compared, 0 wrong. The routed utilization,
52.89%, is inside the check's band (52% +-1 point), 0.11 points from its edge.

``make signoff`` ended at 17:49 with status 1, 4 h 44 min after the start. The layout picture
(runs/run15_routed.png) and the flow's own VDD drop view (runs/run15_ir_vdd_flow.png) are of
base_eco3.
