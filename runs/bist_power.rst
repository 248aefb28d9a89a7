Where the BIST window's power goes
==================================

The sign-off's power check gives 109.22 mW for the workload's peak window and 152.37 mW for
the BIST window (one March C- of assembly buffer 0, the control run's ``bist_start_ns`` to
``bist_end_ns``), 1.40 times the workload, while the power grid is sized for 1.25 times it.
This record breaks both figures down by cell and by unit to find what the extra 43.15 mW is.

Both figures are of one database: run 13's second ECO round finished by the third round of
commit 18e6c47 (runs/run14.rst, the whole sign-off that passed all but its record check). The
workload's table is that sign-off's; the BIST table came from

.. code-block:: text

   signoff run signoff/brodnica_ces.toml --only power -D work=FOLDER -D power_test=control \
       -D power_from=bist_start_ns -D power_to=bist_end_ns -j 3 --out FOLDER2
   PASS  power        5 of 5 items passed, 326 s
   figures: power_mw=152.37

and ``scripts/power_breakdown.py WORKLOAD/power/instances.tsv BIST/power/instances.tsv`` grouped
them (mW, typical corner):

.. code-block:: text

   by kind of cell                    workload      bist   ratio
     clock tree                         59.582    77.937    1.31
     flop                               39.134    50.015    1.28
     sram                                0.226    17.860   79.19
     buffer or inverter                  4.360     4.994    1.15
     pad                                 3.042     0.026    0.01
     other logic                         1.443     0.164    0.11
     clock gate                          0.406     1.206    2.97
     delay                               0.872     0.011    0.01
   clock tree by the net that it buffers
     core_core_clk_regs                 52.959    52.963    1.00
     u_core.u_tx.u_rate_scan.g_rate[*].rate_clk          0.001     8.061
     u_core.u_rx.g_jb[*].u_playout.cache_clk             0.001     3.071
     u_core.u_lines.u_recovery.g_state[*].state_clk      0.000     2.721
     u_core.u_lines.g_line[*].u_nco.u_word_gate.gated_clk 0.028    1.795
     u_core.u_rx.g_stack[*].u_stack.stage_clk            0.010     1.376
     u_core.u_tx.u_segmentation.stream_clk               0.002     0.868
     u_core.u_tx.u_segmentation.ctx_clk                  0.007     0.465
   SRAMs
     u_core.u_tx.g_ab[0].u_ab/g_512x64.u_mem  0.068     7.968
     each of the other ten 512x64 and 256x64 0.001-0.077 0.982-0.983
     u_core.u_tx.u_tsmap/g_256x16.u_mem       0.006     0.064

Causes
------

Two causes make up nearly all of the 43.15 mW:

* **Datapath clock gates held open: about 30 mW.** ces_core holds every datapath clock gate open
  while the datapath reset is asserted (``datapath_gates_open = scan_en | ~datapath_rst_n``),
  so that a gated register takes its reset value on a clock edge. BIST runs while CORE_RESET
  holds the datapath (Brodnica-CES specification, Clocks and resets), so in the BIST window every gated branch
  clocks on every edge. In the workload window those branches hardly clock. The activity file
  shows it: each rate gate's GATE input is steady at 0 and its SCE input steady at 1, and its
  GCLK toggles at the core clock's rate. The gated trees draw 18.3 mW more, the flops 10.9 mW
  more and the gates 0.8 mW more. The flops' share was not split between gated and free
  registers. The gated trees' share is only that of the tree buffers themselves.
* **The BIST bus at the idle SRAMs: 9.8 mW.** Each SRAM wrapper registers the shared March
  address and data bit on every clock, whether its SRAM is under test or not, and drives them
  into its macro's A_BIST_ADDR and A_BIST_DIN pins. The ten idle 512x64 and 256x64 macros then
  draw 0.98 mW each from their input pins' internal power, with A_BIST_EN, A_BIST_MEN and the
  enables all at 0. The SRAM under test draws 7.97 mW.

Against that, the pads draw 3.0 mW less (no line or UTOPIA traffic in the window), and the
logic and delay cells 2.1 mW less.

Not changed
-----------

Both causes lie in the RTL, which is frozen. They would fall to about 112 mW, close to the
workload's 109 mW, if the gates were opened only for a few clocks after the datapath reset is
asserted, and if each wrapper took the March address and data only while its SRAM is under
test. Neither was written or simulated. In run 12's BIST run (runs/run12.rst, BIST power) the
window's static drop was 0.363% (VSS) against the 1.6% bar, and the worst grid item carried
46.1% of its DC limit against the 56% bar, so the window is over the 1.25 times that the grid is
sized for while its drop and current density stay under their bars.

Run 17's final database
-----------------------

The same window on release 1.2's final database (run 17, variant base_eco4), from /work/main
with the run's build folder given as ``-D work``:

.. code-block:: text

   signoff run signoff/brodnica_ces.toml --only power,ir -D work=RUN17_BUILD -D power_test=control \
       -D power_from=bist_start_ns -D power_to=bist_end_ns -j 3 --out build/bist_ir19
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed, 1216 s
   figures: power_mw=155.31 ... ir_drop_pct=0.42117 ir_drop_mv=5.054

   openroad -python scripts/check_current_density.py build/bist_ir19 --odb .../base_eco4/6_final.odb
   VDD feed points carry 129.3 mA in all
   worst: VDD Metal1 followpin at (2510.33 1341.90)-(2510.59 1341.90), 35.1% of the limit
   PASS

.. list-table:: BIST window against the workload, run 17 (mW, typical corner)
   :header-rows: 1

   * - Kind of cell
     - Workload
     - BIST
   * - clock tree
     - 61.29
     - 79.45
   * - flop
     - 39.35
     - 50.23
   * - SRAM
     - 0.23
     - 17.86
   * - buffer or inverter
     - 5.46
     - 6.22
   * - pad
     - 3.04
     - 0.02
   * - other logic, clock gates, delay, decap and ties
     - 2.48
     - 1.53
   * - total
     - 111.84
     - 155.31

The window draws 1.39 times the workload (run 12: 1.40), from the same two causes: the rate
scan's gated tree alone goes from 0.001 to 8.02 mW, and each idle 512x64 SRAM draws 0.98 mW. The
VDD pads deliver 129.3 mA against the workload's 90.5 mA. The static drop in the window is
0.421% on each rail (workload 0.355% and 0.348%) against the 1.6% bar. The worst grid item is the
workload's worst, a VDD Metal1 rail at (2510.33, 1341.90), at 35.1% of its DC limit (workload
35.2%) against the 56% bar, so the extra current falls on parts of the grid with room. The grid
therefore holds the BIST window, although the window is over the 1.25 times the workload for
which the grid was sized.
