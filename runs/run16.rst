Run 16: HEAD's flow and its sign-off from a clean checkout, with the third round's extraction in a session of its own
=====================================================================================================================

Run 16 is the whole run of the flow as it stands since commit 338ac3e, whose third ECO round
extracts its rerouted database in an OpenROAD session of its own (flow/extract_session.tcl), so
that the router's patches stay in the database that the round writes (runs/run15.rst). It is a
clean clone of commit e471e5a into an empty build folder, on a machine whose build cache held
nothing from earlier runs, with

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

started at 19:20. Beside it ran CI (``.ci/run`` on the same commit with an empty HOME, 19:20 to
19:32, 681 s, PASS). From run 15 (commit e76d6c1) the flow differs only in flow/eco.tcl and the
new flow/extract_session.tcl; from release 1.0 (commit 5deb08c, run 12) also in
flow/cts_post.tcl, flow/line_sync_clock.tcl and flow/run_full.sh. Synthesis, the floorplan,
placement, the constraints, the RTL and the sign-off configuration are release 1.0's.

Flow
----

From the flow's logs in the run's build folder, against run 15.

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 16
     - Run 15
   * - synthesis to detailed placement (19:20 to 19:44)
     - 55,096 logic cells, 12,350 flops in 8 chains (longest 1,623), 12 SRAMs, 88 pads
     - the same
   * - clock tree (to 19:55)
     - setup +0.01 ns, hold +0.05 ns at the flow's estimate
     - the same
   * - global route (to 20:02)
     - 3,908 SRAM diodes first; antenna repair from 282 violations to 0
     - the same
   * - detailed route (to 20:36)
     - 30,459 violations after the first pass, 0 after the ninth; 6,005,537 um of wire at the
       end (6,028,903 um after the first pass), 596,576 vias
     - the same violations and vias; its record gives 6,028,903 um, the first pass's length
   * - first ECO round (to 21:24)
     - sign-off parasitics: setup -1.275 ns, hold -0.217 ns; +0.055 and +0.100 ns estimated
       after repair; reroute to 0 violations, 6,035,943 um
     - the same
   * - second ECO round (to 22:00)
     - setup -0.672 ns, hold -0.008 ns; 27 antenna nets, 69 diodes; 16 resized, 50 buffers, 36
       hold buffers; +0.197 and +0.100 ns estimated; after the reroute 10 antenna nets (16
       diodes), then none; 6,036,279 um
     - setup -0.672 ns, hold -0.008 ns; 16 resized, 50 buffers, 36 hold buffers; 10 antenna
       nets after the reroute, then none; 6,036,279 um
   * - third ECO round (22:10 to 22:50)
     - setup -0.070 ns, hold -0.002 ns; no rebuffer chain to strip; repair_design 8 resized and
       14 buffers, 1 driver upsized for setup, 9 hold buffers; +0.254 and +0.100 ns estimated;
       1,325 nets rerouted, then 1 antenna net (4 diodes) and none; on the extraction in its own
       session (capacitance times 1.2) setup -0.051 ns and hold +0.058 ns, and nothing upsized;
       6,036,592 um
     - setup -0.070 ns, hold -0.002 ns; 9 hold buffers; on its extraction in the same session
       setup -0.051 ns, hold +0.058 ns, nothing upsized; 6,036,592 um

The finished GDS (seal ring and fill, scripts/finish_gds.py) followed at 23:00, 3 h 40 min
after the start. Up to the third round's extraction every figure equals run 15's, since the
flow repeats exactly at a fixed thread count. The third round's database now keeps the router's
patches: its 6_final.odb, written out as DEF, holds 132,401 patches (RECT in the routes), where
run 15's base_eco3 had lost all but 40 of them.

Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14`` on base_eco3 and its finished GDS (out
build/signoff, 23:00 to 00:09, 69 minutes, the last 23 beside the second sign-off below).
Verdict:

.. code-block:: text

   SIGNOFF FAIL brodnica_ces (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  routing      6 of 8 items passed, 2127 s
           fail pending/rules/Min_Area/*: nothing fails under the pending row brodnica_ces:routing:rules/Min_Area/*: remove the row
           fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row brodnica_ces:routing:rules/Metal_Spacing/Metal2: remove the row
   FAIL  drc          3 of 4 items passed, 2493 s
           fail pending/rule/M2.b: nothing fails under the pending row brodnica_ces:drc:rule/M2.b: remove the row

Both checks found the layout clean. They failed only because signoff/pending still held the
three rows that run 15's misses had put there, and the command fails a row under which nothing
fails. So the minimum-area and Metal2 spacing errors are gone with the patches kept, and the four
M2.b notches with them, which confirms on a GDS what run 15's record had inferred from their
places. Commit f1b05d5 removes the three rows. The whole sign-off was then run again on the same
database from a clean clone of f1b05d5, whose only change from e471e5a is that file
(``signoff run signoff/brodnica_ces.toml --record -j 12 --out build/signoff_pass``, 23:46 to
00:51, 65 minutes):

.. code-block:: text

   SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed, routing (6 of 6) and drc (3 of 3) among them, and every figure that
``--record`` wrote equals the first sign-off's, so runs/signoff.csv is the same from either.
This is the verdict of run 16.

The lock check had nothing to compare in a clone's folder. ``signoff run --only lock,design`` in
the working checkout at f1b05d5, whose signoff/ files the clone has, passed (lock 2 of 2). The
figures that ``--record`` wrote are committed in runs/signoff.csv; against run 12's they differ
as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 12 (release 1.0)
   * - setup, slow corner (func and bist)
     - +0.233 ns, ``u_core.u_datapath_reset.stage2_q`` to the scan enable of
       ``u_core.u_rx.g_jb[0].u_playout.u_cache_gate.u_cell``
     - +0.404 ns, an NCO's ``phase_q[2]`` to ``phase_q[31]``
   * - setup, slow corner (shift)
     - +0.499 ns, ``rst_n`` to the same clock gate's scan enable, under the scan period's bound
     - +2.867 ns
   * - hold, fast corner (every mode)
     - +0.088 ns, ``u_core.u_regs.g_ind_data[2].data_q[12]`` to
       ``u_core.u_rx.g_jb[4].u_jb/mem_wdata_q[44]``
     - +0.093 ns
   * - clock-pin slew, typical corner
     - 76.4 ps at most against 150 ps; port-register skew 0.138 ns (utopia_clk), 0.178 ns
       (core_clk), 0.012 ns (spi_clk), 1.025 ns (scan_clk, against 1.5 ns)
     - 82.1 ps
   * - power, typical corner, workload's peak window
     - 109.56 mW (clock network 63.75 mW, SRAMs 0.23 mW, pads 3.04 mW)
     - 108.31 mW
   * - static drop at the core supply pads
     - VDD 0.355% (4.26 mV), VSS 0.309% (3.71 mV), against 1.6%
     - VSS 0.289%, VDD 0.284%
   * - cell area (sign-off's figure)
     - 1,625,949 um2
     - 1,615,210 um2
   * - wire
     - 6,036,592 um (Metal2 1,445,531, Metal3 2,402,250, Metal4 1,391,830, Metal5 796,981)
     - 6,001,073 um
   * - coverage, mutants
     - lines 98.6%, branches 97.0%; mutants 90%, control 85%
     - the same

Worst paths
-----------

The worst setup path of func and bist (the same path in both) runs from the datapath reset's
synchronizer through its test bypass to the scan enable of a playout clock gate, which the
datapath reset holds open. Most of its delay is in four single-strength repair buffers on long
wires near its far end (excerpt of build/signoff/timing/func/slow_1p08V_125C/setup.rpt, clock buffers
left out):

.. code-block:: text

   Startpoint: u_core.u_datapath_reset.stage2_q$_DFF_PN0_
   Endpoint: u_core.u_rx.g_jb[0].u_playout.u_cache_gate.u_cell
             (rising clock gating-check end-point clocked by core_clk)
        0.0374    0.0008    3.6970 ^ u_core.u_datapath_reset.stage2_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        0.0980    0.2703    4.3135 v u_core.u_datapath_reset.u_bypass/X (sg13g2_mux2_2)
        0.6035    0.6379    6.7926 ^ wire22733/X (sg13g2_buf_1)
        0.4305    0.5963    7.3889 ^ wire22732/X (sg13g2_buf_1)
        0.7218    0.7456    8.1344 ^ fanout21832/X (sg13g2_buf_1)
        0.8196    0.6687    9.3306 ^ fanout21829/X (sg13g2_buf_1)
        0.4056    0.0363   10.0252 ^ u_core.u_rx.g_jb[0].u_playout.u_cache_gate.u_cell/SCE (sg13g2_slgcp_1)
                             10.2586   data required time
                              0.2335   slack (MET)

The worst setup path of shift is the same wire from ``rst_n``, under the 8.5734 ns bound that
the shift mode puts on the reset (shift/slow_1p08V_125C/setup.rpt):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_rx.g_jb[0].u_playout.u_cache_gate.u_cell
        0.2868    0.8924    1.1387 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
        0.0980    0.3439    2.0970 v u_core.u_datapath_reset.u_bypass/X (sg13g2_mux2_2)
        0.4056    0.0363    7.8087 ^ u_core.u_rx.g_jb[0].u_playout.u_cache_gate.u_cell/SCE (sg13g2_slgcp_1)
                              8.5734    8.5734   max_delay
                              0.4990   slack (MET)

The worst hold path is the same in all three modes, an indirect-access data register into a
jitter buffer's write data register (func/fast_1p32V_m40C/hold.rpt):

.. code-block:: text

   Startpoint: u_core.u_regs.g_ind_data[2].data_q[12]$_DFF_PN0_
   Endpoint: u_core.u_rx.g_jb[4].u_jb/mem_wdata_q[44]$_DFF_P_
        0.0165    0.0013    1.1269 ^ u_core.u_regs.g_ind_data[2].data_q[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        0.0300    0.0003    1.9734 v u_core.u_rx.g_jb[4].u_jb/mem_wdata_q[44]$_DFF_P_/D (sg13g2_sdfrbpq_1)
        0.0183    0.0007    1.9840 ^ u_core.u_rx.g_jb[4].u_jb/mem_wdata_q[44]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    2.0340   clock uncertainty
                              1.8856   data required time
                              0.0879   slack (MET)

Run 15 gave the same three slacks.

Own checks
----------

scripts/own_checks.sh, the last step of ``make signoff``, on base_eco3 (00:09 to 00:18): all
pass. ``make signoff`` then ended with status 1, from the sign-off's verdict above, 4 h 58 min
after the start.

.. code-block:: text

   PASS scan_shift
   PASS reset_xcheck
   PASS current_density
   FIGURE current_density_pct 28.7
   PASS floorplan
   FIGURE utilization_pct 52.89
   FIGURE utilization_whole_core_pct 51.86
   FIGURE scan_longest_chain 1623

tests/scan: 8 chains shifted through (1,623, 1,622 and 992 flops measured, 0 wrong), then two
capture patterns, 23,260 captured bits compared, 0 wrong, 1,440 left out for an unknown
expectation (SRAM read data). The routed utilization, 52.89%, is inside the floorplan check's
band (52% +-1 point).

IR drop and current density
---------------------------

The sign-off's static drop at the workload's power (109.56 mW), fed at the four core supply
pads of each net (1.6% is 2% at 1.25 times the power):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at the workload's power
     - At 1.25 times it
     - Worst at
   * - VDD
     - 0.355% (4.26 mV)
     - 0.444%
     - line_sync_clk_branch_14 (1648.28, 1705.23)
   * - VSS
     - 0.309% (3.71 mV)
     - 0.386%
     - ANTENNA_482 (1584.24, 1852.20)

``scripts/check_current_density.py`` on the sign-off's IR results (56% of the LEF's DC limit at
the workload's power is 70% at 1.25 times it):

.. code-block:: text

   VDD feed points carry 88.6 mA in all (west 23.2, south 17.6, north 21.9, east 25.9 mA)
   VSS feed points carry 88.6 mA in all (west 23.9, south 20.6, north 22.0, east 22.1 mA)
   worst: VDD Metal1 followpin at (1599.16 1704.78)-(1599.42 1704.78), 28.7% of the limit, 35.9% at 1.25 times the power

runs/run16_ir_vdd.png and runs/run16_ir_vss.png map the sign-off's own solution
(``scripts/ir_map.py build/signoff VDD|VSS``, from its instance voltages): each square of the
die takes the worst drop of the instances in it, from dark blue (none) to red (the net's worst,
4.26 mV for VDD and 3.71 mV for VSS); SRAMs, pads and the keep-out are black.

SRAM access power, the tool row tried again
-------------------------------------------

``scripts/sram_access_power.py build/signoff`` on this sign-off (signoff 1.6d, as at run 12):
0.884 mW of SRAM access power counted from the wrappers' enable registers, against the power
check's 0.219 mW of SRAM internal power. The check still prices the enables as independent, so
the row stays in signoff/pending.

Hand-off
--------

``make handoff RUN="run 16"`` in the same clone (00:14 to 00:18, 228 s, beside the own checks) wrote the views into
build/handoff (GDS with seal ring and fill, abstract LEF, a Liberty view per corner each from
its own session, netlist and LVS netlist, SPEF per corner, SDC per mode) and read the netlist,
SPEF and SDC back into OpenSTA, one session per mode: all 18 worst slacks equal the sign-off's
(difference +0.000000 ns in each). Not read back: the GDS and the LEF, and the LVS netlist's
supply connections. It rewrote doc/pin_list.rst from the final database: 88 pads, which agree
with the interface's pin table.

Worst slack at each group of pins, func mode (slow setup, fast hold), as the hand-off printed it:

.. code-block:: text

   UTOPIA outputs       setup   14.208 utp_in_clav            hold   2.922 utp_out_soc
   UTOPIA inputs        setup   14.898 utp_out_enb_n          hold   0.537 utp_in_data[7]
   spi_miso             setup   49.228 spi_miso               hold   2.831 spi_miso
   spi_cs_n, spi_mosi   setup   49.055 spi_cs_n               hold   0.509 spi_mosi
   line outputs         setup   11.227 line_tx_clk[2]         hold   3.144 line_tx_clk[6]
   line inputs          setup    1.068 line_rx_data[6]        hold       - -
   irq_n                setup   11.471 irq_n                  hold       - -

Density windows
---------------

``scripts/density_windows.py`` on the finished GDS (180 s): every layer within its limits in
every 800 um window. Metal2 lowest 29.92% at (1600, 1200), Metal4 lowest 25.85% at (1600, 1600),
the thinnest margin (run 12: 29.96% and 25.41%).

The stricter copy of the kit's antenna deck ('signoff help closing', made by ``sed`` at run time,
not in the repository; 00:19 to 00:51 on one core) marks one gate on the finished GDS, with two
poly fingers at (2534.02, 1786.50) and (2534.02, 1784.94), at a cumulative ratio of 200.4
against the limit of 200 and the 220 that the help allows. No ratio is over 220.

Not run on this database: the BIST window's power (runs/bist_power.rst is of run 14's database,
runs/run12.rst of run 12's) and the placement timing checks.

