Run 12: the whole chip and its sign-off from a clean checkout
=============================================================

Run 12 is the one uninterrupted run of the committed flow and sign-off: a clean clone of
commit 5deb08c into an empty build folder, and

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

started at 19:07 with nothing else on the machine's 15 cores. ``make signoff`` runs
flow/run_full.sh (the flow, three ECO rounds, seal ring and fill), then ``signoff run
signoff/brodnica_ces.toml --record -j 14``, then the project's own checks
(scripts/own_checks.sh). The tree-step fixes (``TREE_STEP_FIXES``) are off, as at every
commit since they came in, so the flow is run 10's with the third ECO round in line.

Flow
----

From the flow's logs in the run's build folder, against run 10 (runs/run10.rst), whose flow
stopped after two ECO rounds and whose third round was run by hand:

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 12
     - Run 10
   * - synthesis to detailed placement (19:07 to 19:27)
     - 55,096 logic cells, 12,350 flops in 8 chains (longest 1,623), 12 SRAMs, 88 pads;
       placement checks pass; func WNS -4.571 ns, TNS -2,376.966 ns, hold -0.705 ns at the
       placement estimate; 47.87% (46.93% over the whole core)
     - the same
   * - clock tree (to 19:35)
     - 3,839 hold buffers
     - the same
   * - global route (to 19:41)
     - 3,908 SRAM diodes first; no overflow on any layer (14.32% of the resource in use);
       antenna repair to 0 violations
     - the same
   * - detailed route (to 20:10, 28.6 minutes)
     - 30,477 violations after the first pass, 0 at the end; 5,973,007 um of wire and 593,463
       vias
     - the same (33 minutes)
   * - first ECO round (to 20:50)
     - sign-off parasitics: setup -2.026 ns, hold -0.597 ns; 580 hold buffers; +0.014 and
       +0.100 ns estimated; reroute to 0 violations, 6,008,892 um
     - the same
   * - second ECO round (to 21:42)
     - setup -1.249 ns, hold -0.082 ns; 21 hold buffers; -0.162 and +0.100 ns estimated; one
       antenna net after the reroute, one diode, none at the third check; 6,002,170 um
     - the same
   * - third ECO round (to 22:32)
     - input setup -0.148 ns, hold +0.065 ns; the chain of 50 buffers from ``rebuffer21326``
       stripped; 6 hold buffers; +0.404 and +0.100 ns estimated
     - the same

The finished GDS (seal ring and fill, scripts/finish_gds.py) followed the third round; the flow
ended at 22:32, 3 h 25 min after the start (run 10: 3 h 10 min
for two rounds, and 66 minutes for the third by hand).

Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14`` on base_eco3 and its finished GDS (out
build/signoff, 22:32 to 23:37, 65 minutes). ``make signoff`` ended with the own checks at
23:45, 4 h 38 min after the start. Verdict:

.. code-block:: text

   SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, where the locked limits are not
beside the project; ``signoff run --only lock`` in the working checkout, whose signoff/ files
are those of 5deb08c, passed (2 of 2). Every other check passed: drc (main and density decks)
and lvs (26 of 26) among them. The 22 figures that ``--record`` wrote to runs/signoff.csv are
run 10's to the last digit, so the committed file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
   * - setup, slow corner (func and bist; shift)
     - +0.404 ns, ``u_core.u_lines.g_line[1].u_nco.phase_q[2]`` to ``phase_q[31]``; shift
       +2.867 ns, ``rst_n`` to ``u_core.u_regs.g_line[7].u_cfg_gate.u_cell/SCE``
   * - hold, fast corner (every mode)
     - +0.093 ns, ``u_core.u_lines.g_line[5].u_port.u_sync_clk.q`` to the scan data pin of
       ``u_core.u_rx.g_jb[5].u_jb/mem_wmask_q[40]``
   * - output pins, slow setup / fast hold (func)
     - +11.388 ns (``line_tx_clk[3]``) / +2.730 ns (``utp_out_soc``)
   * - clock-pin slew, typical corner
     - 82.1 ps at most against 150 ps; port-register skew 0.136 ns (utopia_clk), 0.151 ns
       (core_clk), 0.009 ns (spi_clk)
   * - power, typical corner, workload's peak window
     - 108.31 mW
   * - static drop at the core supply pads
     - VSS 0.289% (3.47 mV), VDD 0.284% (3.41 mV) against 1.6%
   * - outline
     - die 3,289.44 um square (10.82 mm2), core 2,503.20 x 2,502.36 um; 1,615,206 um2 of cells
       and 1,622,332 um2 of SRAM
   * - wire
     - 6,001,073 um
   * - coverage, mutants
     - lines 98.6%, branches 97.0%; mutants 90% (27 of 30), control 85% (17 of 20)

Own checks
----------

scripts/own_checks.sh, the last step of ``make signoff``, on base_eco3 (23:37 to 23:45): all
pass.

.. code-block:: text

   PASS scan_shift
   PASS reset_xcheck
   PASS current_density
   FIGURE current_density_pct 23.8
   PASS floorplan
   FIGURE utilization_pct 52.72
   FIGURE utilization_whole_core_pct 51.69
   FIGURE scan_longest_chain 1623

tests/scan: 8 chains shifted through (1,623, 1,622 and 992 flops measured), then two capture
patterns, 23,260 captured bits compared, 0 wrong, 1,440 left out for an unknown expectation
(SRAM read data). The floorplan check finds the keep-out empty and blocked on all 7 routing
layers, 88 pads with one core supply pair at the middle of each side, and 52.7% against 52% +-1
point.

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

   VDD feed points carry 87.6 mA in all (17.5 to 25.5 mA a pad: west 23.0, south 17.5, north 21.7, east 25.5)
   VSS feed points carry 87.6 mA in all (20.5 to 23.7 mA a pad: west 23.7, south 20.5, north 21.7, east 21.8)
   worst: VSS Metal1 followpin at (2057.11 740.88)-(2057.54 740.88), 23.8% of the limit, 29.7% at 1.25 times the power

runs/run12_ir_vss.png and runs/run12_ir_vdd.png map the sign-off's own solution
(``scripts/ir_map.py build/signoff VSS|VDD``, from its instance voltages): each square of the
die takes the worst drop of the instances in it, from dark blue (none) to red (the net's worst,
3.47 mV for VSS and 3.41 mV for VDD); SRAMs, pads and the keep-out are black. The drop peaks in
the logic of the centre column, between the SRAM stacks, furthest from the pads.
runs/run12_ir_vdd_flow.png is the flow's own VDD drop view, fed at the flow's points (its 2.03%
is that view's, not the sign-off's).

SRAM access power, the tool row tried again
-------------------------------------------

``scripts/sram_access_power.py build/signoff`` on this sign-off (signoff 1.6d): 0.884 mW of SRAM
access power counted from the wrappers' enable registers, against the power check's 0.219 mW of
SRAM internal power. The check still prices the enables as independent, so the row stays in
signoff/pending.

Hand-off
--------

``make handoff RUN="run 12"`` in the same clone (180 s) wrote the views into build/handoff (GDS
with seal ring and fill, abstract LEF, a Liberty view per corner each from its own session,
netlist and LVS netlist, SPEF per corner, SDC per mode) and read the netlist, SPEF and SDC back
into OpenSTA, one session per mode: all 18 worst slacks equal the sign-off's (difference
+0.000000 ns in each). Not read back: the GDS and the LEF, and the LVS netlist's supply
connections. It rewrote doc/pin_list.rst from the final database: 88 pads, which agree with the
interface's pin table.

Worst slack at each group of pins, func mode (slow setup, fast hold), as the hand-off printed it:

.. code-block:: text

   UTOPIA outputs       setup   14.475 utp_in_clav            hold   2.730 utp_out_soc
   UTOPIA inputs        setup   14.646 utp_out_enb_n          hold   0.770 utp_in_enb_n
   spi_miso             setup   49.341 spi_miso               hold   2.769 spi_miso
   spi_cs_n, spi_mosi   setup   48.454 spi_mosi               hold   0.583 spi_mosi
   line outputs         setup   11.388 line_tx_clk[3]         hold   3.115 line_tx_clk[6]
   line inputs          setup    0.769 line_rx_clk[3]         hold       - -
   irq_n                setup   11.526 irq_n                  hold       - -

doc/integration.rst takes its pin timing, scan slack and per-pad currents from this run.

BIST power (finding R12)
------------------------

``signoff run signoff/brodnica_ces.toml -D power_test=control -D power_from=bist_start_ns -D
power_to=bist_end_ns --only power,ir -j 6`` on run 12's database (out build/signoff_bist, 23:41
to 00:02): the control run's window of one March C- of a 512 x 64 SRAM alone at the nominal
clock draws **152.0 mW** at the typical corner (100% of 274,300 pins annotated), against 108.3 mW
in the workload's peak window, 1.40 times. Its static drop is VSS 0.363% (4.36 mV, at an SRAM
pin's diode, (1237.68, 1277.64)) and VDD 0.350% (4.19 mV), under the 1.6% bar.
``scripts/check_current_density.py build/signoff_bist`` on the same database: 126.5 mA on each
core net (VDD 24.6 to 35.2 mA a pad, VSS 28.6 to 34.9 mA), and the worst item a VDD Metal1
followpin at (1599.90 2808.54)-(1600.16 2808.54), 46.1% of its DC limit, below the 56% bar that
the script holds at the power it is given (57.6% at 1.25 times BIST's power). The window is
over the 1.25 times the workload that the grid is sized for, so finding R12 stays open, with its
drop and current density under their bars. Run 9 gave 151.9 mW and 0.362%.

Density windows
---------------

``scripts/density_windows.py`` on the finished GDS (165 s): every layer within its limits in
every 800 um window; Metal2 lowest 29.96% at (1600, 1200), Metal4 lowest 25.41% at (1600, 1600),
the thinnest margin, as in run 10.
