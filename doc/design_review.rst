Brodnica-CES design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time later from the plan and requirements. Each finding below gives the
failing case, its severity, the fix that was made or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line 1 carries one 31-slot structured circuit and lines 2 to 4 carry 90 one-slot
       circuits, all enabled in the same frame. The 90 cells complete together and take 191 us
       to leave, while the 31-slot circuit's 9 spare bytes last 36 us, so in round robin its
       cell is overwritten about every 5.9 ms.
     - high
     - Ready circuits are served in rate order (slot count), round robin among equals.
     - bench ``test=workload``, which runs this mix: line 1 carries one 31-slot circuit and
       lines 2 to 4 carry 90 one-slot circuits, all enabled in the same frame, beside 37
       circuits on lines 5 to 8. Cell-out is read at full rate through four completion bursts
       (frames 47, 94, 141 and 188). It checks that CNT_TX_OVERRUN stays 0, that no circuit
       skips a sequence count on cell-out, that the 31-slot circuit sends at least 124 cells in
       the 200 frames (one every 47 / 31 frames) and that each one-slot circuit sends its four
       cells. The order within a burst
       (rate order, round robin among equals) is not recorded, only its outcome. ``test=lines``
       also runs a 29-slot circuit against 28 four-slot circuits.
   * - R2
     - A structured cell after one lost cell took 103 cycles with an inline filler, and five
       lost cells 291 cycles, longer than the cell period.
     - medium
     - The payload is written beyond the gap at once and a background filler writes the gap in
       idle jitter-buffer cycles.
     - bench ``test=lines`` (six-cell loss in a back-to-back burst, CELL_CYCLES_MAX at most
       64, no ClAv drop)
   * - R3
     - A lost SC = 0 cell of a structured circuit carried the pointer and 46 bytes; a 47-byte
       filler shifts every later byte by one slot.
     - medium
     - The filler is as long as the lost cell's payload: 46 for SC = 0 on a structured circuit,
       47 otherwise.
     - bench ``test=lines`` (slot of every byte after a lost SC = 0 cell)
   * - R4
     - A reset synchronizer in the SPI domain takes the first two edges of the next frame, so
       the first command after reset is misread.
     - high
     - No synchronizer in the SPI domain: reset while ``rst_n`` is low or ``spi_cs_n`` is high.
     - bench ``test=control`` (first frame after reset is a read with the right value)
   * - R5
     - At CELL_FIFO_DEPTH 3, Gray-coded cell pointers wrap with three bits changing at once.
     - medium
     - Cell pointers in a Johnson code of CELL_FIFO_DEPTH bits.
     - cell FIFO unit testbench at depths 1, 2 and 3 with swept clock ratios (CI)
   * - R6
     - A domain reset in the middle of a cell-out or cell-in cell passes a cut cell behind a
       valid header.
     - medium
     - Side resets cross by request and acknowledge and take effect at the next cell boundary.
     - bench ``test=lines`` (UTOPIA_RESET in a cell on each port; CORE_RESET after an ATM
       master reset in a cell-out cell)
   * - R7
     - An F5 OAM cell on a circuit's VPI/VCI is taken as AAL1 payload.
     - medium
     - PTI 1xx cells are discarded and counted apart.
     - bench ``test=lines`` and ``test=workload`` (OAM cells on live circuits)
   * - R8
     - The current files are written at the workload's power, so a 70% bar there passes a strap
       that is at 81% at 1.25 times the peak.
     - medium
     - The project's current-density check uses 56% of the LEF limit at the workload's power.
     - ``scripts/check_current_density.py`` on the sign-off's current files (seen to fail on
       currents times three); at a 250 mW stand-in the present grid uses at most 20.6% of a
       limit (runs/run5_power_grid.rst); on run 16's routed database the worst item uses 28.7%
       (35.9% at 1.25 times the workload's power, runs/run16.rst). The workload's
       peak window, from which the power figure comes, holds the first update of all eight
       clock-recovery loops (frame 128 after the release), a delay-variation burst, cell-in
       back to back and a completion burst of 123 one-slot circuits on cell-out, and the bench
       fails if a loop's update is not seen there.
   * - R9
     - A 2,250 um core less the keep-out gives 52.7%, not 52%.
     - low
     - First core of 2,265 um; utilization held over the core less the keep-out.
     - floorplan check in CI
   * - R10
     - The SRAMs' input pins need 1.06 ns of hold at the slow corner; a balanced tree misses
       about 1,700 pins by some 0.6 ns.
     - medium
     - SRAM clock pins fed about 1 ns ahead of the register tree.
     - ``reports/.../sram_clock.rpt`` of the clock-tree stage: SRAM clock pins 1.02 to 1.19 ns
       ahead of the registers' mean at the slow corner and 0.43 to 0.59 ns at the fast one, with
       hold met after repair (+0.05 ns) in run 4 (runs/run4_first_full_pass.rst)
   * - R11
     - A central BIST engine with 64-bit buses adds about 140 nets at each channel mouth.
     - medium
     - A BIST collar in each SRAM wrapper; one-bit March data, tied mask, local compare.
     - placed congestion map at the channel mouths; the BIST fault bench
       (``brodnica_ces_bist_tb``) fails the local compare with a stuck read-data bit in four
       SRAMs
   * - R12
     - Twelve SRAMs under March C- at once draw about 105 mW, above the grid's functional peak.
     - medium
     - BIST tests one SRAM at a time, only while CTRL.CORE_RESET holds the datapath.
     - bench ``test=workload`` and ``test=control`` (BIST of every SRAM, refused without
       CORE_RESET); the control run marks one March C- of a 512 x 64 SRAM run alone
       (bist_start_ns, bist_end_ns), whose power the sign-off gives with the power variables
       set: 155.33 mW against the workload's 111.85 mW on run 23's final database, IR drop
       0.434%, worst grid current 37.5% of the DC limit against the 56% bar (runs/bist_power.rst
       breaks the power down); above the grid's 1.25 times the workload, so still open
   * - R13
     - The size ceiling of 64,000 cells is three times the 32,000 estimate.
     - low
     - Not changed: the ceiling is for gross growth; the count is held by CELL_FIFO_DEPTH and
       recorded at every synthesis.
     - cell count in runs/
   * - S1
     - A one-slot structured circuit (128 bytes of buffer) loses two cells; the queued filler for
       frames 0 to 93 overwrites the next cell's payload that wrapped to frames 0 to 12.
     - high
     - The filler job is clipped when it runs to the frames between the playout position and
       the start of the new payload.
     - bench ``test=workload`` runs the case in real time. Two one-slot circuits on line 8
       (LINE_DELAY 10) get their cells when the far end fills them, and cells 1 and 2 of one
       and 1 to 3 of the other never reach cell-in. Each circuit runs dry once (0xFF played
       from the gap on, CNT_UNDERRUN), and the next cell, 141 or 188 frames after the last,
       restarts it: its first byte plays LINE_DELAY after it arrives and every byte played from
       then on is compared, with CNT_LOST and CNT_OVERFLOW at 0. Since no filler is
       queued in this order of events, the clip itself is not exercised here.
       ``test=lines`` keeps the burst form, in which the cell after the gap overflows and
       restarts the circuit.
   * - S2
     - The ATM master is reset after 20 of 53 bytes of a cell-out cell and software pulses
       CORE_RESET; with both ClAv low the master never drains the 33 bytes and the link stays
       dead until ``rst_n``.
     - high
     - ``utp_out_clav`` stays high until the last byte of a started cell, and only then drops
       for the reset.
     - bench ``test=lines`` (ATM master reset after 20 of 53 bytes, then CORE_RESET, then
       the remainder drained)
   * - S3
     - Scan capture between the core, UTOPIA and SPI trees is timed in no mode, so a skewed
       capture can fail good chips.
     - medium
     - The flow's SDC and the sign-off's shift mode leave scan_en free, so capture paths
       between the three trees are timed on scan_clk at every corner and repaired for hold.
     - the sign-off's shift mode; ``tests/scan`` shifts through every chain of the final
       netlist and runs two capture patterns, each captured bit compared with an evaluation of
       the netlist's logic from the cells' Liberty functions (SRAM read data left out as X)
   * - S4
     - CORE_RESET clears playout but not the write positions in u_rxctx, so after release the
       fill is wrong by up to the whole buffer.
     - medium
     - A restart flag per circuit in flops, set by CORE_RESET; while set the stored state is
       ignored and the circuit restarts at the configured delay.
     - bench ``test=lines`` (playout delay after CORE_RESET equals LINE_DELAY)
   * - S5
     - The datapath and UTOPIA reset synchronizers take their asynchronous reset from CTRL
       flops, which carry chain data while scan shifts, so four flops were reset or unknown
       mid-shift.
     - high
     - In test mode the synchronizers' own flops take the chip reset (``rtl/reset_sync.sv``).
     - ``tests/scan`` on a stitched netlist: chains 4 and 7 failed (53 and 234 bad bits) before
       the fix; with the fixed RTL all eight shift clean on run 4's clock-tree netlist
       (12,350 flops, 1,751 shift clocks)
   * - S6
     - Raising ``test_mode`` while ``rst_n`` is high and CTRL holds 3 (both domain resets set)
       stopped an RTL simulation with Verilator DIDNOTCONVERGE. The interface document did not
       say when ``test_mode`` may change.
     - medium
     - Traced. There is no loop: Verilator's loop report and OpenSTA's loop check find none in
       the RTL or the synthesized netlist, and no reset feeds back to CTRL. Raising
       ``test_mode`` there releases both domain resets at once, at any phase of ``core_clk``,
       and switches the UTOPIA and SPI clock roots through plain multiplexers. That is an
       illegal pin sequence, so the interface document now says that ``test_mode`` must rise
       only while ``rst_n`` is low. The RTL is unchanged.
     - A directed harness, 100 random pin sequences (3,779 raises in that state) and an Icarus
       run of the synthesized netlist all settled; the non-convergence did not reproduce. The
       bench raises ``test_mode`` only while ``rst_n`` is low.

Checks beside the findings
--------------------------

The review also raised, without confirming it, that an SRTS residue latched at the SC = 7 cell
could reach the wrong cell if the cell is built late. ``test=lines`` compares every CSI bit of
the unstructured E1 and DS1 circuits on cell-out with the network-clock counter sampled at the
line's 3,008th received edge. The counter's start is known from the CTRL write only to within
about 17 core cycles, so the bench keeps the set of starts that the residues seen so far allow,
and each complete residue narrows it. Once it is narrow enough, all four bits of the next
residue, bits 1 and 0 included, are compared with a single value. The bench fails unless
bits 1 and 0 of the DS1 circuit's residue were compared that way. In the run this also
happened for bits 1 and 0 of one E1 residue. Only the first sampled residue of each line is
seen whole before the run moves on to CORE_RESET.

The adaptive loops are checked in ``test=workload``. Before frame 128 each line's word must be
exactly LINE_FREQ. Just before the update the bench holds back the reference circuit's cells on
lines 1, 7 and 8 and sends two cells early on lines 5 and 6, and reads LINE_FILL before and
after the update. The word must then move by e x (2^KP_SHIFT + 2^KI_SHIFT) at the reset value
of CR_GAIN, with e = LINE_FILL - LINE_DELAY, so it rises when the buffer is above LINE_DELAY
and falls below it. LINE_FILL is also compared with the fill that the bench has written ahead
of playout, within two frames. Later updates, and lock, are not simulated: one update period
is 16 ms, and the model's lock tests cover lock.

