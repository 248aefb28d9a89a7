Run 9: the closure run at the 52% outline
=========================================

Run 9 builds the chip from a clean checkout into an empty build folder with everything that run 8
called for: the core grown to 2,503.20 um in a 3,289.44 um die, the line synchronizers clocked
from an early tap, a hold mend after the tree step, diodes at every SRAM input and at every gate
that an SRAM output drives, an antenna check after the last ECO reroute, the new Metal2 and
Metal3 fill, CR_GAIN resetting to 0x001A, and scan_en left free in the shift mode.

``NUM_CORES=8 make signoff`` started at 20:47 at commit 42380a4, eight threads for the flow and
twelve for detailed routing. The checkout was moved forward twice while the flow ran, each time
to a commit that changes no file that the flow had still to read except scripts/finish_gds.py:
at 8b2c7dc (during detailed routing), whose new fill made the finished GDS, and at 9a54369 for the
sign-off. The commits in between changed the testbench, the scan test, the shift mode's SDC,
CI, the hand-off scripts and documents; constraints/flow.sdc changed in its header comment only.
Once flow/run_full.sh had finished, make was stopped and the sign-off was run by hand at
9a54369 with ``--record -j 12``, followed by scripts/own_checks.sh, which is what ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` runs.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed placement (20:47 to 21:07)
     - 55,096 logic cells, 12,350 flops; placement checks all pass; func WNS -4.571 ns, TNS
       -2,377 ns, hold -0.705 ns at the placement estimate; floorplan 47.87% (46.93% over the
       whole core); longest chain 1,623 flops
   * - clock tree (to 21:31)
     - line synchronizers at 4.97 to 5.29 ns (slow) moved to taps at 2.20 to 3.05 ns, 191 to
       1,462 um away, one leaf buffer for each line; 8 buffers over a fanout of 8 split; after
       the repair hold -0.01 ns and no endpoint left for the hold mend (run 8's tree step on the
       same netlist: -0.82 ns, 43 endpoints); setup +0.006 ns after the last repair pass and
       -0.92 ns after the last legalisation (flow's estimate)
   * - global route (5 min)
     - 3,908 SRAM diodes placed first; no overflow on any layer (Metal2 26.3% used, 14.4% in
       all); antenna repair 100 violations, then 211 jumpers on 178 nets and 252 diodes, 12
       jumpers and 13 diodes, 2 jumpers; 0 left
   * - detailed route (31.2 min, 12 threads, decap in the free sites)
     - 30,544 violations after the first pass, then 8,147 and down to 0; 5,995,259 um of wire
       and 596,358 vias; 61 nets over the antenna ratio by the flow's check
   * - first ECO round (22:08 to 22:53)
     - the sign-off's parasitics of the routed database: setup -1.772 ns on 2 endpoints (TNS
       -2.861 ns), hold -0.438 ns; 147 diodes for 61 antenna nets; repair_design 73 cells
       resized and 299 buffers in 194 nets; setup repaired by 10 cells sized up, 166 hold
       buffers; 5,047 nets touched; detailed route 11,756 violations to 0; 6,006,483 um
   * - second ECO round (22:53 to 23:45)
     - the sign-off's parasitics of the first round: setup +0.434 ns, hold -0.218 ns (26
       endpoints at jitter-buffer write data); 51 diodes for 25 antenna nets; repair_design 17
       cells resized and 47 buffers in 48 nets; 32 hold buffers (+0.031 ns); 3,051 nets
       touched; detailed route 5,260 violations to 0; then 9 antenna nets, 17 diodes and a
       reroute (516 violations to 0), and 0 antenna nets at the second check; 6,007,283 um of
       wire and 601,817 vias
   * - GDS
     - seal ring and fill (scripts/finish_gds.py of 8b2c7dc), 77 s

The flow took 2 h 58 min to the finished GDS, 31 minutes more than run 8 with the same thread
counts: the tree step's repair (22 min, against 7.5), the antenna reroute of the second round
(20 min) and the larger core. runs/run9_routed.png is the flow's routing view of the final
database, runs/run9_congestion.png its congestion view and runs/run9_ir_vdd_flow.png the flow's
own VDD drop view (fed at the flow's points; the sign-off's figure below is fed at the pads).

Checks before the sign-off
--------------------------

On the second round's database and GDS, before the pending list was set:

* ``signoff run --only antenna -D stage=base_eco2``: nothing fails under the antenna row
  ("remove the row");
* ``scripts/density_windows.py`` on the finished GDS, every layer over the density deck's 800 um
  windows: Metal2 lowest 30.10% at (1600, 1200) and 30.17% at (1600, 1600) (run 8: 24.63% and
  24.80% by the same script), Metal3 30.64%, Metal4 25.88% at (1600, 1600), the thinnest margin
  of any layer; every window within its limits.

The pending list was emptied for the whole sign-off (commit 9a54369).

Antennas at the SRAMs
---------------------

The stricter copy of the kit's antenna deck ('signoff help closing', made by ``sed`` at run time,
not in the repository; 35 minutes on one core) marks 4 gate shapes on the finished GDS: two
gates, each with two poly fingers, at (1791.5, 1100.7) and (1495.4, 1917.2), with cumulative
ratios of 200.7 and 200.1 against the limit of 200 and the 220 that the help allows. Both lie in
the centre column, far from every SRAM. Run 8's GDS had 12 markers, 8 of them over 220 (up to
455.5) and 6 near an SRAM. The 3,908 diodes at the SRAMs cost no global-route overflow at the
new outline.

Whole sign-off
--------------

``signoff run --record -j 12`` at commit 9a54369 with an empty pending list (23:52 to 01:10, out
build/signoff). Verdict **SIGNOFF FAIL**: 26 passed; failed drc, slack and clocks; record wrote
22 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 8 (second ECO round)
   * - slack
     - fail, 55 of 60: setup -0.741 ns (func and bist, slow), hold -0.032 ns (func, shift and
       bist, fast)
     - pass, setup +0.021 ns, hold +0.028 ns
   * - clocks
     - error: the offset list matched no register
     - pass, 76.1 ps
   * - drc
     - fail: M5.b, 2 markers; density deck clean
     - open: M2Fil.h in two windows
   * - antenna
     - pass
     - open, 4 nets
   * - electrical, lvs (26 of 26), routing, grid, gatesim (8 of 8), mutants, coverage
     - pass
     - pass
   * - power
     - 108.4 mW (the new workload: R1's mix, all eight loops updating in the window)
     - 105.7 mW
   * - ir
     - VSS 0.289% (3.47 mV), VDD 0.284% (3.41 mV)
     - 0.335% (4.02 mV)
   * - utilization (sign-off's, whole core)
     - 51.75%
     - 52.26%

The setup miss is the scan input of chain 0, ``line_rx_data[0]`` to the scan data pin of
``u_core.u_rx.g_jb[0].u_jb/mem_wmask_q[0]``: eleven delay cells, 8.956 ns against the line
inputs' 8.5734 ns bound less 0.359 ns of setup. The flow's SDC had cut the core clock's launch
from the line inputs to scan data pins, so that hold repair for shift could pad them, and with
that the functional bound, which the sign-off's func mode applies to those pins as well, since
the scan flops' arcs do not depend on scan_en. Such a pin passes nothing in functional mode, and
it cannot meet the bound together with shift hold at the fast corner while its flop is clocked
at the end of the tree. Commit 0444e9b bounds the line inputs' paths to scan data pins by the
scan period in constraints/lines.sdc, which the flow and the func and bist modes share, and
drops the flow's cut.

The hold miss is a jitter-buffer write-data register (``g_stack[1].u_stack.write_data[54]`` to
``g_jb[5].u_jb/mem_wdata_q[54]``, 1.816 ns against 1.848 ns at the fast corner). The second round
had repaired hold to +0.031 ns with its changed nets estimated. Commit 55981be repairs hold to
0.1 ns in the ECO.

The clocks check stopped on the offset list, whose pattern (``...stage1_q``) matched no register:
the netlist names them ``stage1_q$_DFF_PN0_``. With the netlist's names, and with the second
stages listed too (with scan_en free in shift every scan flop is on a port path, and the second
stages sat 1.66 ns from the mean), the check passes port skew and fails only the clock-pin slew
of 9 line synchronizer flops, 419.66 ps against 150 ps (``signoff run --only clocks``, out
build/so-r9-clocks): each line's six flops, up to some 100 um apart, hung on one leaf buffer.
Commit 55981be gives each synchronizer its own leaf in the tree step and splits shared leaves in
the ECO.

The two M5.b markers lie at the west stack, at (430.38, 1084.47) and (430.38, 1296.14). An SRAM
grid's VDD Metal5 stripe runs 3.4 um past the macro's edge and ends 0.17 um below the Metal5
landing of a VDD rail's via stack. Run 8's outline put no rail there. Commit 42eb1b0 fills such
notches after the grid and in the ECO (flow/pdn_notch.tcl); on run 9's database it fills exactly
those two.

With the constraints and configuration of 88cf3fa, the same database gives slack 57 of 60 (setup
+0.428 ns in func and bist at the slow corner, the hold miss left) and clocks 24 of 27 (the slew
left), by ``signoff run --only clocks,slack,sdc,constrained,exceptions`` (out build/so-r9-fix,
build/so-r9-clocks); sdc, constrained and exceptions pass.

Own checks
----------

``scripts/own_checks.sh`` on base_eco2 after the sign-off: all pass.

* scan: 8 chains shifted (longest 1,623 flops, chain 7 992 elements); capture, 2 patterns,
  23,260 captured bits compared with the Liberty-function evaluation, 0 wrong, 1,440 left out for
  an unknown expectation (SRAM read data);
* reset four-state check: pass;
* floorplan: 52.78% (51.75% over the whole core) against 52% +-1 point;
* current density (below).

IR drop and current density
---------------------------

The sign-off's static drop at the workload's power, fed at the four core supply pads of each net
(the limit is 1.6%, which is 2% at 1.25 times the power, where the drop scales linearly):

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

``scripts/check_current_density.py`` on the sign-off's IR results, against 56% of the LEF's DC
limit at the workload's power (70% at 1.25 times it):

.. code-block:: text

   VDD feed points carry 87.7 mA in all (17.4 to 25.6 mA a pad)
   VSS feed points carry 87.7 mA in all (20.4 to 23.6 mA a pad)
     Metal1     VSS  followpin          0.110 mA    0.44 um    0.44 mA   25.1%  (2050.03 740.88)-(2050.39 740.88)
     Via1       VDD  stripe via         0.067 mA     4 cuts    1.60 mA    4.2%  (1226.01 1727.46)
   worst: VSS Metal1 followpin at (2050.03 740.88)-(2050.39 740.88), 25.1% of the limit, 31.4% at 1.25 times the power

runs/run9_ir_vdd_flow.png is the flow's own VDD drop map of the final database.

BIST power (finding R12)
------------------------

``signoff run -D power_test=control -D power_from=bist_start_ns -D power_to=bist_end_ns --only
power,ir`` on the same database (out build/so-r9-bist-power): the control run's window of one
March C- of a 512 x 64 SRAM alone at the nominal clock (5,129 core clocks) draws **151.9 mW** at
the typical corner, against 108.4 mW in the workload's peak window, and drops VSS 0.362% (4.34
mV) and VDD 0.350% (4.20 mV), under the 1.6% bar. It is 1.40 times the workload's power, over
the 1.25 times that the grid is sized for, though the drop stays a quarter of the bar. By the
sign-off's per-instance figures (power/instances.tsv of each run):

.. list-table::
   :header-rows: 1

   * - Cells
     - BIST window (mW)
     - Workload peak (mW)
   * - clock buffers
     - 78.1
     - 59.5
   * - flops
     - 50.0
     - 39.1
   * - SRAMs
     - 17.9
     - 0.2
   * - other logic, gates, delay cells, pads
     - 5.9
     - 9.6

The clock network and the flops take most of the difference, although the datapath is held in
CORE_RESET during the window; why its clocks switch more then than under the workload was not
looked into.

The SRAMs' 0.2 mW under the workload is too low, and the cause is in the power analysis, not in
the activity. The SRAM views price an access on A_CLK under conditions such as
``A_MEN & A_WEN & !A_REN`` (80.0 pJ for a 512 x 64 write) and ``A_MEN & !A_WEN & A_REN`` (68.9 pJ
for a read), and the sign-off evaluates each condition from the pins' probabilities as if they
were independent. Here A_REN is ``mem_en_q & ~mem_we_q``, so a write or read state comes out at
a small fraction of its real rate. ``scripts/sram_access_power.py`` counts the accesses from the
wrappers' enable and write-enable registers in the same activity file and prices them with the
same views:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Accesses per second
     - Counted (uW)
     - Sign-off's internal power (uW)
   * - receive context (256 x 64)
     - 4.89 M
     - 243.3
     - 74.7
   * - assembly buffers 0 and 1 (512 x 64)
     - 3.19 M, 2.42 M
     - 241.9, 183.9
     - 67.2, 49.6
   * - timeslot map (256 x 16)
     - 4.03 M
     - 57.2
     - 6.1
   * - eight jitter buffers (512 x 64)
     - 0.03 M to 0.54 M each
     - 157.9 in all
     - 21.3 in all
   * - all twelve
     -
     - **884**
     - 219

The workload's power is therefore about 0.67 mW (0.6%) above the sign-off's 108.4 mW. It moves
the drop and current-density figures by the same 0.6% and changes no verdict. The BIST
window's 17.9 mW for the SRAMs comes from the same evaluation on the A_BIST pins and was not
recounted.

Worst paths
-----------

The worst setup path at the slow corner and the worst hold path at the fast corner in each mode,
from the whole sign-off's timing reports (timing/MODE/CORNER), times in ns:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Startpoint
     - Endpoint
     - Arrival
     - Required
     - Slack
   * - func, setup
     - ``line_rx_data[0]``
     - ``u_core.u_rx.g_jb[0].u_jb/mem_wmask_q[0]`` (scan data pin)
     - 8.956
     - 8.214
     - -0.741
   * - func, hold
     - ``u_core.u_rx.g_stack[1].u_stack.write_data[54]``
     - ``u_core.u_rx.g_jb[5].u_jb/mem_wdata_q[54]``
     - 1.816
     - 1.848
     - -0.032
   * - shift, setup
     - ``rst_n``
     - the clock gate of ``u_core.u_rx.g_jb[0].u_playout.u_cache_gate``
     - 6.606
     - 8.370
     - +1.764
   * - shift, hold
     - ``u_core.u_rx.g_stack[1].u_stack.write_data[54]``
     - ``u_core.u_rx.g_jb[5].u_jb/mem_wdata_q[54]``
     - 1.816
     - 1.848
     - -0.032
   * - bist, setup and hold
     - as in func
     -
     -
     -
     -

With the scan data pin bound of commit 0444e9b (out build/so-r9-fix), the worst setup path in
func and bist at the slow corner is the NCO's one-cycle loop of line 1
(``u_core.u_lines.g_line[1].u_nco.frequency_q[1]`` to ``phase_q[31]``): 10.957 ns against 11.385 ns,
+0.428 ns.
