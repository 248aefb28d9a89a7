Run 23: release 1.3, the finished layout with the Metal5 notch fill
====================================================================

Release 1.2's layout has two Metal5 gaps of 0.23 um where M5.e asks for 0.24 um (runs/run22.rst).
The floorplan on main fills them, and run 22's routed layout before the ECO rounds passed the
sign-off's drc with the own wide-line deck, but run 22 stopped in its third ECO round, so no
finished layout of main had been judged. Run 23 takes run 22's routed database through the four
ECO rounds to the finished GDS and runs the whole sign-off and the own checks on it.

How it was built
----------------

Run 22 is ``make signoff`` from a clean clone of 094419f. After it, the flow changed in two files.
``flow/pdn_notch.tcl`` leaves a notch alone when a box of its net already covers it (33f307b),
and ``flow/eco.tcl`` no longer repeats the floorplan's TopVia1 and notch edits or the
synchronizer-leaf split in each round (bf44963). In run 22 those three edits removed 0 arrays,
split 0 leaves and added only duplicates of the floorplan's four fills in every round. Synthesis
and the floorplan at bf44963, in a work folder of their own (5 minutes), give databases equal to
run 22's byte for byte, from ``1_synth.odb`` through ``2_floorplan.odb``, and no later stage
before the ECO rounds reads either changed file. Run 22's base variant (results, logs, reports and
placement checks) is therefore what ``make signoff`` builds at bf44963 up to the routed database,
since the flow repeats itself at a fixed thread count (run 18 rebuilt run 17's databases byte for
byte, and run 22's detailed route equals run 19's).

Run 23 is a clean clone of bf44963 with run 22's base variant copied into its empty build
folder, and then the rest of ``make signoff`` as ``flow/run_full.sh`` and the Makefile give it, at
``NUM_CORES=8``:

.. code-block:: text

   flow/run_eco.sh base base_eco none                (ECO_ANTENNA_ROUNDS=0)
   flow/run_eco.sh base_eco base_eco2 none
   flow/run_eco.sh base_eco2 base_eco3 none          (ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1)
   flow/run_eco.sh base_eco3 base_eco4               (and ECO_PORT_CLOCKS="core_clk utopia_clk spi_clk")
   signoff run signoff/brodnica_ces.toml --record -j 14 --out build/signoff
   scripts/own_checks.sh build/signoff

The first two rounds gave the same netlists as run 22's (``6_final.v`` equal byte for byte) and
the same figures in their logs.

Flow
----

From the logs of the run's build folder. The slacks "in" are each round's reading of the
sign-off's parasitics of the round before (``signoff run --only parasitics``), slow corner for
setup and fast for hold.

.. list-table::
   :header-rows: 1

   * - Round (time)
     - In
     - Repair and reroute
     - Out
   * - base_eco (06:26 to 07:29)
     - setup -2.922 ns, hold -0.408 ns; 71 antenna nets
     - 144 diodes, 87 resized, 306 buffers, 39 upsized, 420 hold buffers; 6,463 nets rerouted;
       72 signal port pins moved onto Metal5
     - estimate -0.062 and +0.100 ns; 0 route violations; 6,116,389 um, 606,551 vias
   * - base_eco2 (to 08:42)
     - setup +0.104 ns, hold -0.082 ns; 25 antenna nets
     - 32 resized, 65 buffers, 15 hold buffers; 3,720 nets rerouted; 9 antenna nets after the
       reroute, then none
     - estimate +0.154 and +0.101 ns; 0 route violations; 6,103,196 um, 607,550 vias
   * - base_eco3 (to 10:14)
     - setup +0.153 ns, hold +0.028 ns
     - one rebuffer chain of 5 stripped; 5 resized, 14 buffers, 7 hold buffers; 1,613 nets
       rerouted; 2 antenna nets, then none; own extraction (capacitance times 1.2) upsizes
       load_slew21815 to sg13g2_buf_2
     - own extraction -0.079 and +0.080 ns; 0 route violations; 6,103,514 um, 607,719 vias
   * - base_eco4 (to 11:03, finished GDS)
     - setup +0.153 ns, hold +0.102 ns
     - the line_tx_clk registers of lines 1 to 5 and reassembly's dist_base_q[0] moved onto
       leaves near core_clk's mean arrival (3.495 ns; line 3 and 4 from +0.547 ns, line 5 from
       +0.581 ns); 1 resized, 6 buffers, 1 hold buffer; 361 nets rerouted; no antenna net
     - own extraction -0.079 and +0.079 ns, nothing upsized; 0 route violations; 6,104,127 um,
       607,824 vias

The own extraction reads setup worse than the sign-off does: base_eco3 reads -0.079 ns on its own
extraction and +0.153 ns on the sign-off's parasitics (base_eco4's input). Each round took 49 to 92 minutes,
about 15 of them in the flow's final report. The rounds gave the figures of run 19's, whose
placement and routing were the same.


Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14 --out build/signoff`` on base_eco4 and
its finished GDS, 11:04 to 13:01 (117 minutes, with the BIST window's power and IR beside it):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 477 s
   PASS  clocks       27 of 27 items passed, 824 s
   PASS  gatesim      10 of 10 items passed, 3059 s
   PASS  drc          4 of 4 items passed, 3674 s
           pass own/wide_space 10 rules ran
           pass deck ran 591 KLayout rules, density
   PASS  lvs          26 of 26 items passed, 4763 s
   PASS  ir           2 of 2 items passed, 6686 s
   SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (release 1.3)
     - Run 17 (release 1.2)
   * - setup, slow corner
     - +0.154 ns, ``u_core.u_regs.u_slave.request_addr[0]`` to ``u_core.u_regs.answer_rdata_q[14]``
     - +0.023 ns
   * - hold, every mode and corner
     - +0.102 ns, ``u_core.u_out_fifo.cell_rows[410]`` into ``cell_rows[374]``'s scan data input
       (fast corner)
     - +0.100 ns
   * - core_clk port-register skew, slow corner
     - 0.202 ns (line 4's line_tx_data register)
     - 0.188 ns
   * - clock-pin slew, typical corner
     - 120.2 ps
     - 136.4 ps
   * - power, typical corner, workload's peak window
     - 111.85 mW (clock network 65.95 mW, SRAMs 0.23 mW, pads 3.04 mW)
     - 111.84 mW
   * - static drop at the core supply pads
     - VDD 0.349% (4.19 mV), VSS 0.361% (4.33 mV), against 1.6%
     - VDD 0.355%, VSS 0.348%
   * - logic cells, cell area
     - 55,170; 1,626,417 um2
     - 55,170; 1,626,114 um2
   * - wire
     - 6,104,127 um, 607,824 vias
     - 6,098,170 um
   * - coverage, mutants
     - lines 98.6%, branches 97.1%; mutants 90%, control 85%
     - the same

Setup gains 0.131 ns over release 1.2, from the placement repair that reads the matched wire
estimates (runs/run19.rst). The drc check ran the own wide-line deck on the finished GDS and
it marked nothing on any of its ten rules, so the two M5.e gaps of release 1.2 are gone from the
finished layout, as they were from run 22's routed layout before the ECO rounds. The lock check
had nothing to compare in the clone's folder. ``signoff run --only lock,design`` in a checkout of
bf44963 with the same signoff/ files passes.

Beside the sign-off, the BIST window (``-D power_test=control -D power_from=bist_start_ns -D
power_to=bist_end_ns``, ``--only power,ir``) gave 155.33 mW, 1.39 times the workload, with a drop
of 0.414% (VDD) and 0.434% (VSS). ``scripts/check_current_density.py`` on its current files puts
the worst item, a VSS Metal1 rail at (2425.28, 1625.40), at 37.5% of its DC limit (46.9% at 1.25
times the power), against the 56% bar. ``scripts/density_windows.py`` on the finished GDS keeps
every layer within its limits in every 800 um window, with Metal4's lowest at 25.55% at (1600,
1600) and Metal2's at 29.71%.

Own checks and hand-off
-----------------------

``scripts/own_checks.sh build/signoff`` (the last step of ``make signoff``) on base_eco4: scan
shift through all eight chains (12,398 flops, longest chain 1,630) and two capture patterns
(23,356 captured bits, 0 wrong), no unknown control output after reset, current density 35.4% of
the DC limit at worst (a VSS Metal1 rail, 44.3% at 1.25 times the power) against the 56% bar,
and the floorplan check (52.90% utilization over the core less the keep-out, 51.86% over the
whole core, keep-out empty and blocked on all seven routing layers, pads and SRAM orientation
as planned). All four passed, and the sequence ended at 13:08 with status 0.

``make handoff RUN="run 23, fourth ECO round"`` (267 s) read the hand-off views back into
OpenSTA: all 18 worst slacks equal the sign-off's, and the 88 pads of doc/pin_list.rst agree
with the interface's pin table.



Not run
-------

The kit's extra DRC rules were not run, as in every sign-off of this chip. The stricter copy of
the kit's antenna deck ('signoff help closing') was not run on this GDS. With the two pending
rows, ``signoff run --release`` was not run. Run 23 did not rebuild synthesis, placement and
routing itself: those databases are run 22's, and only the synthesis and floorplan databases were
rebuilt at bf44963 to show that they are unchanged. A second ``make signoff`` from a clean clone
of bf44963 was started beside run 23 at low priority and stopped during placement, to leave
the cores to run 23.

