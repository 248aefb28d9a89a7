Run 17: the chip laid out again with the receive-path repairs
==============================================================

Commit 82ece97 repairs five faults of the receive path and the cell-in FIFO that release 1.1
showed at its pins. Positions in the read position, WRITE and the filler jobs gained a lap bit,
the slot lookup reads SYNC, playout holds the read position at slot 0 of the next frame until a
line's first request, and CTRL.UTOPIA_RESET reaches the UTOPIA reset synchronizer through a
two-flop synchronizer on ``utopia_clk``. Release 1.1's database was not kept on this machine, and
an ECO would have had to copy the changed registers' cones by hand, so the chip was laid out
again from RTL. Run 17 is a clean clone of 82ece97 into an empty build folder with

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

started at 16:05. Synthesis, the floorplan, the flow, its three ECO rounds and the constraints
are release 1.1's. During detailed routing make and its recipe shell were stopped, and
flow/run_full.sh ran on alone to the finished GDS, because the sign-off configuration of 82ece97
still named the old UTOPIA reset source in its crossing list (commit e94d6cf mends it). The whole
sign-off then ran on the run's database from a clean clone of commit a54760e, whose changes after
82ece97 are the bench (run test=repairs), the BIST fault bench, the sign-off configuration,
signoff/pending and documents.

Flow
----

From the flow's logs in the run's build folder, against run 16 (release 1.1).

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 17
     - Run 16
   * - synthesis to detailed placement (16:05 to 16:28)
     - 12,398 flops in 8 chains (50 synchronizer pairs), 12 SRAMs, 88 pads
     - 12,350 flops
   * - clock tree (to 16:39)
     - setup -0.02 ns, hold +0.05 ns at the flow's estimate
     - +0.01 ns, +0.05 ns
   * - global route (to 16:47)
     - 0 overflow, 3,908 SRAM diodes first, antenna repair from 300 violations to 0
     - 0 overflow, 282 to 0
   * - detailed route (to 17:24)
     - 31,443 violations after the first pass, 0 after the eighth; 6,073,966 um, 599,982 vias
     - 30,459 to 0; 6,005,537 um, 596,576 vias
   * - first ECO round (to 18:20)
     - sign-off parasitics: setup -2.244 ns, hold -0.332 ns; 53 antenna nets (97 diodes), 93
       resized, 294 buffers, 432 hold buffers; -0.134 and +0.100 ns estimated; 6,105,615 um
     - -1.275 and -0.217 ns; +0.055 and +0.100 ns estimated
   * - second ECO round (to 19:18)
     - setup -2.820 ns, hold -0.075 ns; 25 antenna nets (65 diodes), 23 resized, 47 buffers, 26
       upsized, 22 hold buffers; -0.438 and +0.101 ns estimated; 6,099,597 um
     - -0.672 and -0.008 ns
   * - third ECO round (to 20:20)
     - setup +0.032 ns, hold +0.069 ns; 174 buffers in seven rebuffer chains stripped; 2
       resized, 10 buffers, 2 hold buffers; 2 antenna nets (10 diodes), then none; on its own
       extraction (capacitance times 1.2) setup -0.210 ns and hold +0.061 ns, one buffer upsized;
       6,097,345 um
     - -0.070 and -0.002 ns; -0.051 and +0.058 ns on its own extraction, nothing upsized

The finished GDS followed at 20:30, 4 h 25 min after the start (run 16: 3 h 40 min, with no
other work on the machine). The first two rounds start worse than run 16's because one path
dominates. The assembly buffer u_ab[1]'s write data register ``mem_wdata_q[37]`` is fed from
segmentation's ``req_both_q`` through a fanout tree whose last gate, an ``o21ai_1``, drives
0.498 pF of wire to the SRAM stack (7.4 ns of slew, 5.4 ns of delay, slack -2.754 ns on the
first round's sign-off parasitics, read with OpenSTA from base_eco2's input). Repair_design
buffered that net in the second round, and the third round starts from +0.032 ns.

Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14 --out build/signoff_pass`` on base_eco3
and its finished GDS, from the clean clone of a54760e with its build folder on run 17's, 20:31 to
21:55 (84 minutes; gatesim alone 35 minutes, with the new run):

.. code-block:: text

   SIGNOFF FAIL brodnica_ces (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  clocks       25 of 27 items passed, 318 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.51623 ns (at most 0.5), u_core.u_lines.g_line[3].u_port.line_tx_clk$_DFF_PN0_/CLK at 3.81, mean 3.294; 2 of 16 port registers over
           fail port_skew/bist/slow_1p08V_125C/core_clk: 0.51623 ns (at most 0.5), u_core.u_lines.g_line[3].u_port.line_tx_clk$_DFF_PN0_/CLK at 3.81, mean 3.294; 2 of 16 port registers over

Every other check passed, timing among them (slack 60 of 60). The one miss is the skew of the
core clock's port registers, the 16 line_tx_clk and line_tx_data registers of the line ports.
Line 3's line_tx_clk register sits on a leaf, ``clkbuf_leaf_995_core_core_clk_regs``, that hangs
behind ``wire17242``, a buf_16 that the tree step's repair put on a 0.364 pF branch. With OCV at
the slow corner that register's clock arrives at 4.03 ns against 3.6 to 3.8 ns for most of the
others (OpenSTA on the sign-off's database and SPEF). The buffer is already in the tree step's
database (4_cts.odb), so it is not an ECO round's doing. Run 16 had 0.178 ns here. The next step
is a clock ECO on base_eco3 that moves the two registers over the bar onto an earlier leaf
of the same tree, then the whole sign-off again. signoff/pending lists the item with its figure
meanwhile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 16 (release 1.1)
   * - setup, slow corner
     - +0.032 ns, ``u_core.u_regs.u_slave.request_addr[0]`` to ``u_core.u_regs.answer_rdata_q[14]``
     - +0.233 ns
   * - hold, every mode and corner
     - +0.100 ns, a jitter buffer cache byte into playout's tx_byte (func, fast corner)
     - +0.088 ns
   * - core_clk port-register skew, slow corner (func and bist)
     - 0.516 ns against 0.5, a miss
     - 0.178 ns
   * - clock-pin slew, typical corner
     - 136.4 ps at most against 150 ps
     - 76.4 ps
   * - power, typical corner, workload's peak window
     - 111.83 mW (clock network 65.92 mW, SRAMs 0.23 mW, pads 3.04 mW)
     - 109.56 mW
   * - static drop at the core supply pads
     - VDD 0.355% (4.26 mV), VSS 0.348% (4.18 mV), against 1.6%
     - VDD 0.355%, VSS 0.309%
   * - logic cells, cell area
     - 55,170; 1,626,114 um2
     - 55,096; 1,625,949 um2
   * - wire
     - 6,097,345 um (Metal2 1,437,326, Metal3 2,389,546, Metal4 1,416,308, Metal5 854,166)
     - 6,036,592 um
   * - coverage, mutants
     - lines 98.6%, branches 97.1% (98.5% and 97.0% by the design's own bench); mutants 90%,
       control 85%
     - 98.6% and 97.0%; 90% and 85%

The bench has ten items now (five runs), and all five runs pass on the synthesized and the final
netlist from every start (gatesim 10 of 10). Coverage counts the BIST fault bench, which reaches
the collar's fail branch, so that exclusion is gone.

Own checks, density and antennas
--------------------------------

``scripts/density_windows.py`` on the finished GDS: every layer within its limits in every
800 um window, Metal2 lowest 29.80% at (1600, 1200) and Metal4 lowest 25.58% at (1600, 1600).
The stricter copy of the kit's antenna deck ('signoff help closing', made by ``sed`` at run
time, 36 minutes on one core) marks two gates, at (1201.02, 2614.45) and (1329.63, 1837.56),
at cumulative ratios of 200.2 and 200.1 against the limit of 200 and the 220 that the help
allows. No ratio is over 220.

Not run on this database: ``make handoff`` (the pin list in doc/pin_list.rst is still run 16's,
and no pad moved), the BIST window's power and the placement timing checks.

Fourth ECO round: the output port registers' clocks
----------------------------------------------------

The port-skew miss is repaired on run 17's routed database by a fourth ECO round, which
``flow/run_full.sh`` now runs after the third in every whole run (commits 315ba9a and 6faaaee).
``flow/port_clock.tcl`` reads the late clock arrival at every register's clock pin with the
sign-off's parasitics of base_eco3 loaded, and the mean of each clock's registers (SRAMs aside).
Each register in the fan-in of an output port that is clocked more than 0.25 ns after that mean
is moved onto the nearest leaf of the same clock within 400 um whose registers are clocked
within 0.125 ns of the mean and which has room under the fanout limit of 8. Only the clock pin's
connection changes; the nets that lose or gain a register are routed again with the others that
the round touches. The round then repairs as the third does (chains stripped, setup without
buffering, hold to 0.1 ns) and upsizes on its own extraction.

From a clone of 6faaaee with its build folder on run 17's, ``NUM_CORES=8
ECO_PORT_CLOCKS="core_clk utopia_clk spi_clk" ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1
flow/run_eco.sh base_eco3 base_eco4``, 22:51 to 23:25 (2,060 s, with the parasitics check of
base_eco3 and the finished GDS):

.. list-table::
   :header-rows: 1

   * - Step
     - Result (flow/run_eco.sh's log of base_eco4)
   * - sign-off parasitics of base_eco3
     - setup +0.032 ns, hold +0.100 ns; core_clk's mean late arrival 3.485 ns
   * - port registers moved
     - line_tx_clk of lines 1 to 5: lines 3 and 4 from clknet_leaf_995 (4.027 ns, +0.542 ns)
       and line 5 from clknet_leaf_992 (4.010 ns) to leaves at 3.593 and 3.610 ns, 136 to
       190 um away; lines 1 and 2 (+0.315 and +0.283 ns) to leaves at 3.609 and 3.610 ns, 206
       and 246 um away. Also reassembly's dist_base_q[0], a scan chain's last flop, which is on
       a port path in the flow's constraints (scan enable free): 41 um to a leaf of the same
       arrival. No utopia_clk or spi_clk register was over the limit.
   * - repair
     - no chain to strip; 1 resized, 7 buffers on 17 nets (design rules on the changed nets'
       estimates), no setup miss, 1 hold buffer; 678 nets routed again
   * - detailed route
     - 1,346 violations after the first pass, 0 after the fourth; 6,098,174 um; no antenna net
   * - own extraction (capacitance times 1.2)
     - setup -0.307 ns, hold +0.061 ns (the third round read -0.210 ns this way, and the
       sign-off +0.032 ns); no cell over a slew or capacitance limit but the output pads' board
       loads, so nothing upsized

The layout picture of base_eco4 is runs/run17_eco4_routed.png (the flow's final routing view,
``convert final_routing.webp.png -resize 600x600 -colors 256``).

Sign-off of the fourth round (release 1.2)
------------------------------------------

With the port-skew row taken out of signoff/pending (commit f35f96a), ``signoff run
signoff/brodnica_ces.toml --record -j 14 --out build/signoff_eco4`` on base_eco4 and its finished
GDS, from a clean clone of f35f96a with its build folder on run 17's, 23:50 to 01:08 (4,649 s),
then ``scripts/own_checks.sh`` (to 01:17):

.. code-block:: text

   SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  clocks       27 of 27 items passed, 416 s
   PASS  slack        60 of 60 items passed, 297 s

An earlier start of the same command with the row still in place passed slack and the port skew,
and failed clocks only on the row itself ("nothing fails under the pending row"); it was stopped
there and started again without the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - base_eco4 (release 1.2)
     - base_eco3
   * - core_clk port-register skew, slow corner (func and bist)
     - 0.188 ns, line 4's line_tx_data register at 3.482 ns against the mean 3.293 ns; 0 of 16
       over
     - 0.516 ns, a miss
   * - setup, slow corner
     - +0.023 ns, ``u_core.u_lines.g_line[4].srts_active_q`` to
       ``u_core.u_lines.g_line[4].u_srts.error[3]``
     - +0.032 ns
   * - hold, every mode and corner
     - +0.100 ns, the same jitter buffer cache byte into playout's tx_byte (fast corner)
     - +0.100 ns
   * - clock-pin slew, typical corner
     - 136.4 ps, ``u_core.u_rx.u_rxctx/mem_wdata_q[45]``
     - 136.4 ps
   * - power, typical corner, workload's peak window
     - 111.84 mW (clock network 65.93 mW, SRAMs 0.23 mW, pads 3.04 mW)
     - 111.83 mW
   * - static drop at the core supply pads
     - VDD 0.355% (4.26 mV), VSS 0.348% (4.18 mV)
     - the same
   * - cell area, wire
     - 1,626,180 um2; 6,098,174 um
     - 1,626,114 um2; 6,097,345 um
   * - DRC, LVS
     - clean; LVS compared 333,415 instances, 83,351 nets and 76 ports
     - clean

The own checks on the same database: scan shift on all eight chains (longest 1,630 flops) and
two capture patterns with 23,356 captured bits, 0 wrong; the reset X check; current density
35.2% of the DC limit; floorplan, utilization 52.90% (51.86% over the whole core).

The SRAM access-power tool row was tried again with this run (signoff 1.6d): the power check
counts 0.23 mW for the 12 SRAMs, as before, against the 0.884 mW that
``scripts/sram_access_power.py`` counts from the access rates (run 9). The row stands.

``scripts/density_windows.py`` on base_eco4's finished GDS (174 s, four workers) gives the same
lowest windows as on base_eco3: Metal2 29.80% at (1600, 1200), Metal4 25.58% at (1600, 1600),
every layer within its limits.

``make handoff RUN="run 17, fourth ECO round"`` with ``SIGNOFF`` set to build/signoff_eco4 (221 s)
read the hand-off views back into OpenSTA: all 18 worst slacks equal the sign-off's; doc/pin_list.rst
was generated again (88 pads agree with the interface, none moved).

The stricter copy of the kit's antenna deck on base_eco4's finished GDS (40 minutes on one core)
marks the same two gates as on base_eco3, at cumulative ratios of 200.2 and 200.1; none is over
220.

The BIST window's power on base_eco4 is in runs/bist_power.rst (155.31 mW, drop 0.421%). The
placement timing checks were not run on run 17, whose placement run 18 repeats. The fourth round
changed no placement but that of one hold buffer and seven repair buffers, and rerouted 678
nets.
