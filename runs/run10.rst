Run 10: the closure run with run 9's fixes
==========================================

Run 10 builds the chip from a clean checkout into an empty build folder with the fixes that run 9's
sign-off called for: the line inputs' paths to scan data pins bounded by the scan period
(0444e9b), the clock check's offset list in the netlist's names (88cf3fa), one early leaf buffer
for each line synchronizer in the tree step and a split of shared leaves in the ECO, with hold
repaired to 0.1 ns in the ECO (55981be), and the Metal5 notches at the SRAM grids filled
(42eb1b0).

``NUM_CORES=8 make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` started at 01:49 at commit
7528fa0, eight threads for the flow and twelve for detailed routing. make was stopped once
flow/run_full.sh had finished, at 04:59, so that the pending list could be set from the
database first. The sign-off then ran by hand in the same checkout, moved forward to b29b13a,
whose commits since 7528fa0 change the pending list, a run record and an analysis script that
no step of the flow or sign-off reads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed placement (01:49 to 02:14)
     - the same netlist and placement as run 9: 55,096 logic cells, 12,350 flops; placement
       checks all pass; func WNS -4.571 ns at the placement estimate; floorplan 47.87%
   * - clock tree (to 02:24)
     - the 24 line synchronizers, at 4.91 to 6.01 ns (slow), each on a leaf of its own fed
       from taps at 2.20 to 3.56 ns, 78 to 1,451 um away; 3,839 hold buffers; hold -0.19 ns
       (line 5's clock synchronizer, see below) and setup -3.72 ns (a buffer chain, see below)
       at the flow's estimate
   * - global route (to 02:31)
     - 3,908 SRAM diodes placed first; no overflow on any layer (Metal2 26.2% used, 14.3% in
       all); antenna repair 271 violations, then 222 jumpers on 180 nets, 235 diodes, 11
       jumpers and 32 diodes; 0 left
   * - detailed route (02:37 to 03:10, 12 threads)
     - 30,477 violations after the first pass, down to 0; 5,973,007 um of wire and 593,463 vias
   * - first ECO round (03:23 to 04:00)
     - the sign-off's parasitics of the routed database: setup -2.026 ns (TNS -3.94 ns), hold
       -0.597 ns (line port registers after the synchronizers); 79 diodes; 31 cells sized up
       and 580 hold buffers; +0.014 ns and +0.100 ns with the changed nets estimated; 6,520
       nets touched; detailed route 13,560 violations to 0; 6,008,892 um
   * - second ECO round (04:02 to 04:59)
     - the sign-off's parasitics of the first round: setup -1.249 ns (an assembly buffer's
       write data behind a long wire that the first round's reroute made), hold -0.082 ns (a
       jitter buffer's write data, the endpoint of run 9's miss); 72 diodes; 16 cells sized
       up, 21 hold buffers; -0.162 ns and +0.100 ns estimated; 3,116 nets touched; detailed
       route 5,877 violations to 0; antenna nets 5, then 1, then 0 after 13 diodes and two
       reroutes; 6,002,170 um of wire and 601,224 vias
   * - GDS
     - seal ring and fill (scripts/finish_gds.py)

The flow took 3 h 10 min to the finished GDS, 12 minutes more than run 9.

Checks before the sign-off
--------------------------

On the second round's database and finished GDS:

* ``signoff run --only slack,clocks,electrical,antenna -j 12`` (out build/quick): antenna,
  electrical (28 of 28) and clocks pass, the last two with nothing under run 9's pending rows
  for clock slew and hold. Hold passes at +0.065 ns. Setup misses by 0.148 ns on one endpoint
  in func and bist at the slow corner.
* The kit's own DRC runner (``run_drc.py --table=metaln --run_mode=flat``, 28 minutes on one
  core) on the GDS of the routed database before the ECO rounds: no marker. The same run on run
  9's final GDS gives exactly the sign-off's two M5.b markers, so the notch fill removed them.
* ``scripts/density_windows.py`` on the finished GDS: every layer within its limits in every
  800 um window; Metal2 lowest 29.96% (1600, 1200), Metal4 lowest 25.42% (1600, 1600), the
  thinnest margin.

The pending list for the sign-off (b29b13a) holds the setup miss and the SRAM power row below.

The setup miss and the tree step
--------------------------------

The missed endpoint is bit 1 of line 4's NCO phase register. Its path runs from the frequency
register, behind the NCO's clock gate, through three hold cells and an XOR into a chain of about
50 single buffers (``rebuffer21275`` to ``rebuffer21326``), each driving the next, 6.3 ns in all
at the slow corner. The tree step's timing repair strung them, and both ECO rounds kept them.
'signoff help closing' names this behaviour of the repair. The tree step read -3.72 ns on this
endpoint, the routed database -2.03 ns, and the second round left -0.148 ns.

Three trials of the tree step on run 10's placement (4 threads each, from 3_place.odb, the
committed flow with the changes named) show where the tree step's setup goes:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Setup before the last legalisation
     - After it
     - Hold at the end
   * - committed (run 10)
     - -0.09 ns
     - -3.72 ns
     - -0.19 ns
   * - one target for all synchronizers
     - +0.01 ns
     - -1.91 ns
     - -0.33 ns
   * - same, then setup repair without buffering and hold repair on the legal placement
     -
     - -0.58 ns
     - +0.05 ns

The last legalisation moves 3,306 cells more than 10 um and 85 more than 50 um, most of them hold
delay cells that the repair had dropped at their driver's pin: at pads in the ring (up to 240 um
from the nearest row) and at SRAM pins inside the halos. A setup repair on the legal placement
that may buffer strung another chain, of 49 buffers, on line 0's NCO, so the trial's last repair
sizes and swaps only. The rest of the -0.58 ns lies on long wires: the clock recovery's
operand registers, the NCO adders' top bits, the SPI read data (up to -0.35 ns) and the rate
scanner's key registers.

Line 5's clock synchronizer is the hold miss of the committed tree step. The step aims each
synchronizer 2 ns ahead of its own arrival, and this one arrived last (6.01 ns), so its first
stage ended at 4.30 ns (slow) and 2.82 ns (fast). Its input, through nine delay cells, then reaches
it in 7.69 ns at the slow corner against the 8.20 ns that the bound leaves, and in 2.57 ns at the
fast corner against the 2.76 ns that hold needs. Delay cells are three times slower at the slow
corner, so no delay meets both. With one target, 2 ns ahead of the earliest synchronizer, every
first stage meets both at the tree step (hold +0.067 ns or more, setup +0.12 ns or more). The
ECO's routed repair met this one in run 10 as well.

The two changes of the trials (flow/line_sync_clock.tcl, flow/cts_post.tcl) wait for the next
clean run; global route after the third trial's tree step has no overflow. They are not in the
release.

Third ECO round
---------------

The chain cannot be left to the repair, so a third round strips it (flow/rebuffer_chains.tcl,
``ECO_STRIP_CHAINS=1 flow/run_eco.sh base_eco2 base_eco3`` at commit 8a9368f, 05:30 to 06:36).
It removes every chain of four or more rebuffer cells that drive one another alone, before the
incremental global route, since remove_buffers inside one stopped with GRT-0703 (the first try,
at 81cf26f). The chains' loads are reconnected inside it, so that their nets get new guides.
Setup is then repaired without buffering.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - input: the second round's database with its sign-off parasitics
     - setup -0.148 ns (one endpoint), hold +0.065 ns
   * - chain strip
     - one chain, 50 buffers (``rebuffer21326`` back to ``rebuffer21275``)
   * - repair
     - repair_design 5 cells resized and 10 buffers in 16 nets; 6 hold buffers; setup +0.404
       ns and hold +0.100 ns with the changed nets estimated
   * - reroute
     - 1,282 nets touched; 2,379 violations to 0; 4 antenna nets, 7 diodes, a reroute (244
       violations to 0) and no antenna net at the second check; 6,001,073 um of wire and
       601,161 vias
   * - quick check (``--only slack,clocks,electrical,antenna``, out build/quick3)
     - setup +0.404 ns, hold +0.093 ns; clocks (27 of 27), electrical (28 of 28) and antenna
       pass
   * - density windows of the finished GDS
     - every layer within its limits; Metal2 lowest 29.96%, Metal4 lowest 25.41% at (1600,
       1600)

flow/run_full.sh runs the third round since commit 406aa69, and the final database and GDS are
now base_eco3's. With ECO_STRIP_CHAINS unset, flow/eco.tcl does what it did in the first two
rounds of run 10, so a clean run at 406aa69 repeats run 10.

Whole sign-off of the second round
----------------------------------

``signoff run --record -j 8`` at b29b13a on base_eco2 (05:08 to 06:38, out build/signoff, kept
as build/signoff_eco2), with the setup miss on the pending list. Verdict **SIGNOFF OPEN**: 28
passed; open: slack (setup -0.148 ns in func and bist at the slow corner, the chain above).
Every other check passed, drc and lvs among them: the Metal5 markers of run 9 are gone.

Whole sign-off of the third round
---------------------------------

``signoff run --record -j 14`` at 406aa69 on base_eco3 and its finished GDS (06:41 to 07:59, out
build/signoff), with only the SRAM power's tool row on the pending list. Verdict:

.. code-block:: text

   SIGNOFF PASS brodnica_ces: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. Power 108.3 mW, coverage 98.6% of lines and 97.0% of
branches, mutants 90% and 85% (control), utilization 51.69% over the whole core, 6,001,073 um of
wire and 601,161 vias.

The worst path of each mode, by the sign-off's slack items (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - func and bist, setup
     - ``u_core.u_lines.g_line[1].u_nco.phase_q[2]``
     - ``u_core.u_lines.g_line[1].u_nco.phase_q[31]``
     - +0.404
   * - func and bist, hold
     - ``u_core.u_lines.g_line[5].u_port.u_sync_clk.q``
     - ``u_core.u_rx.g_jb[5].u_jb/mem_wmask_q[40]`` (scan data pin)
     - +0.093
   * - shift, setup
     - ``rst_n``
     - ``u_core.u_regs.g_line[7].u_cfg_gate.u_cell/SCE``
     - +2.867
   * - shift, hold
     - ``u_core.u_lines.g_line[5].u_port.u_sync_clk.q``
     - ``u_core.u_rx.g_jb[5].u_jb/mem_wmask_q[40]`` (scan data pin)
     - +0.093

Own checks
----------

On base_eco3 (build/own_checks3, the same scripts as ``scripts/own_checks.sh``): all pass.

* scan: 8 chains shifted (longest 1,623 flops); capture, 2 patterns, 23,260 captured bits, 0
  wrong, 1,440 left out for an unknown expectation (SRAM read data);
* reset four-state check: pass;
* floorplan: 52.72% (51.69% over the whole core) against 52% +-1 point;
* current density: below.

IR drop and current density
---------------------------

The sign-off's static drop at the workload's power, fed at the four core supply pads of each net
(1.6% is 2% at 1.25 times the power):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at the workload's power
     - At 1.25 times it
     - Worst at
   * - VSS
     - 0.289% (3.47 mV)
     - 0.361%
     - clkbuf_8_29_0_core_core_clk_regs (1613.52, 892.47)
   * - VDD
     - 0.284% (3.41 mV)
     - 0.355%
     - clkbuf_leaf_1461_core_core_clk_regs (1639.44, 881.25)

``scripts/check_current_density.py`` on the sign-off's IR results (56% of the LEF's DC limit at
the workload's power is 70% at 1.25 times it):

.. code-block:: text

   VDD feed points carry 87.6 mA in all (17.5 to 25.5 mA a pad)
   VSS feed points carry 87.6 mA in all (20.5 to 23.7 mA a pad)
   worst: VSS Metal1 followpin at (2057.11 740.88)-(2057.54 740.88), 23.8% of the limit, 29.7% at 1.25 times the power

Cell and macro pin shapes are listed but not judged by the script; the highest is a cell's Metal1
pin at 47.7%. runs/run10_ir_vdd_flow.png is the flow's own VDD drop view of the final database,
fed at the flow's points. The BIST window's power was not measured again on run 10 (run 9:
151.9 mW, drop 0.36%). ``scripts/sram_access_power.py`` on this sign-off's activity gives the
same 0.884 mW of SRAM access power against the check's 0.219 mW.

Hand-off
--------

``make handoff RUN="run 10"`` (156 s) wrote the views into build/handoff and read the netlist,
SPEF and SDC back into OpenSTA: all 18 worst slacks equal the sign-off's to the picosecond. It
regenerated doc/pin_list.rst, whose 88 pads agree with the interface's pin table.
