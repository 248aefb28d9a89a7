Brodnica-CES integration notes
==============================

Brodnica-CES sits between eight DS1/E1 line interfaces and an ATM layer device. The die carries
88 pads. Of these, 72 are 3.3 V signal pads, and each side adds one core VDD/VSS pair at mid-edge
and one IOVDD/IOVSS pair. The ATM layer moves cells over a UTOPIA Level 1 port in each direction,
and a host sets the chip up over SPI. Every pad, with its place, cell, clock and supplies, is in
the pin list (doc/pin_list.rst), which scripts/pin_list.py generates from the final database and
checks against the interface document. The interface document specifies what is seen at the pins
and in the registers, and this note adds what the board and the integrator of the chip need
around it.

Unless a run is named, figures here come from the committed RTL, constraints and flow. Each
figure from a run names it. Run 23's final database (fourth ECO round, flow variant base_eco4)
is the one that release 1.3's sign-off judged: a 3,289.44 um square die with the core from
(393.12, 393.12) to (2,896.32, 2,896.32) um. Every
place below that depends on the outline is given relative to the core or the die.

Clocks
------

The three clocks are asynchronous to each other. Each crossing between them goes through a
two-flop synchronizer or a cell FIFO with Johnson-coded pointers.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Pin
     - Frequency
     - Source on the board
     - Clocks inside the chip
   * - ``core_clk``
     - 116.64 MHz (8.5734 ns)
     - six times the network's 19.44 MHz SDH reference
     - everything except the UTOPIA ports and the SPI shift logic; all flops in scan test
   * - ``utopia_clk``
     - 25 MHz
     - the ATM layer
     - both UTOPIA ports and the UTOPIA side of both cell FIFOs
   * - ``spi_sclk``
     - 10 MHz at most
     - the host, only within a frame
     - the SPI shift register and its frame counter

``core_clk`` must be locked to the network reference, not taken from a free-running oscillator.
The SRTS residues of the unstructured lines are counted on an enable at ``core_clk`` / 48
(2.43 MHz), which stands for the network clock that both ends of a circuit share.

The line clocks are never clocks inside the chip. Each ``line_rx_clk`` passes a two-flop
synchronizer, and the core takes ``line_rx_data`` and ``line_rx_sync`` in the core cycle in which
it sees the rising edge, two to three core cycles after the pin. The board must therefore change
data and sync on the falling edge of ``line_rx_clk``, half a bit away from the edge that samples
them. ``line_tx_clk`` is the registered top bit of the line's 32-bit NCO, so its edges fall on
core clock edges and carry up to one core cycle (8.57 ns) of jitter, 1.8% of an E1 bit.

The UTOPIA side of every reset is released by two edges of ``utopia_clk``, so the UTOPIA ports
stay in reset (STATUS.UTOPIA_IN_RESET reads 1) while the ATM layer holds its clock stopped.

Reset
-----

``rst_n`` resets the whole chip except the SRAM contents, which are undefined at power-up. It is
asserted asynchronously and released through a two-flop reset synchronizer in the core domain
and in the UTOPIA domain, so both clocks must run for the release to finish. The SPI logic has no
free-running clock and no synchronizer. It is held in reset while ``rst_n`` is low or
``spi_cs_n`` is high, and is released when ``spi_cs_n`` falls. So ``rst_n`` must be high before
``spi_cs_n`` falls, and the first frame must start at least 100 ns after ``rst_n`` rises.

On a functional board ``test_mode`` and ``scan_en`` are tied low. ``test_mode`` switches the clock
roots and the reset bypasses without synchronization, so it may change only while ``rst_n`` is
low.

After ``rst_n`` the CTRL register reads 0x0003. CTRL.CORE_RESET holds the datapath (segmentation,
reassembly, playout, clock recovery, NCOs and SRTS) and CTRL.UTOPIA_RESET holds the UTOPIA ports.
The register file, the counters, SPI and indirect access stay up through both, and BIST runs only
while CORE_RESET is set. While either side of the cell FIFOs is in reset both ClAv outputs are low,
and while CORE_RESET is set ``line_tx_clk`` and ``line_tx_data`` are low.

A reset of one side of a cell FIFO reaches the other side through a request and acknowledge pair
and takes effect there at the next cell boundary. Every cell in the FIFOs at the time of the
reset is lost. We restart one domain as follows.

Datapath restart:

#. Write CTRL = 0x0001. The datapath reset asserts at once, and STATUS.CORE_IN_RESET reads 1
   within three core clocks. A cell-out cell that has started at the pins is sent whole, with
   ``utp_out_clav`` high until its last byte. A cell-in cell that is only partly received is
   discarded.
#. Reconfigure as needed. Indirect SRAM accesses are served within 8 core cycles, and BIST may
   run.
#. Write CTRL = 0x0000. The datapath leaves reset on the second core clock edge, and every
   circuit starts afresh. A transmit cell that was being filled or waiting to leave is dropped
   without a count, and the sequence count and SRTS residue carry on, so the far end sees lost
   cells. ``line_tx_clk`` stays low until clock recovery has written the NCO words again, within
   68 core cycles. A cell-in cell cut by the reset is counted in CNT_IN_DROP now.
#. The ClAv outputs rise once both sides of each FIFO are up.

UTOPIA restart:

#. Write CTRL = 0x0002. The UTOPIA ports enter reset just after the second or third
   ``utopia_clk`` edge, and their ClAv outputs fall. A partial cell-in cell is discarded and
   counted in CNT_IN_DROP. The core side clears its end of each FIFO at its next cell boundary.
#. Write CTRL = 0x0000. The ports leave reset at the fourth or fifth ``utopia_clk`` edge after
   the write, and STATUS.UTOPIA_IN_RESET clears within one UTOPIA clock and three core clocks.
#. ClAv rises when the handshake has closed on both sides. The first transfer is accepted at the
   first rising edge at which ClAv has been seen high.

A cut cell-in cell can go uncounted when one CTRL write sets both bits, or when UTOPIA_RESET is set
while CORE_RESET still holds a cut that has not been counted.

Bring-up over SPI
-----------------

SPI is mode 0, most significant bit first. A write frame is the command byte (bit 7 low, register
address in bits 6:0) and two data bytes, 24 clocks. A read frame is the command byte with bit 7
high, one turnaround byte and two data bytes, 32 clocks. At least 200 ns must pass between
``spi_cs_n`` rising and the next frame. A write takes effect in the core within 8 core cycles of
its last rising edge. We bring the chip up in this order:

#. Hold ``rst_n`` low with ``core_clk`` and ``utopia_clk`` running and ``test_mode`` and ``scan_en``
   low, then release it.
#. At least 100 ns later, read ID (0x00). It must return 0xCE51. CTRL (0x01) reads 0x0003 and
   STATUS (0x02) reads 0x0003.
#. Run BIST on all 12 SRAMs (see Memory BIST). A passing test also leaves every word of its SRAM
   at zero, which clears every RX_ENABLE, TX_ENABLE and VALID bit that power-up left behind.
#. Write CR_GAIN (0x38). The RTL resets it to 0x001A (KP_SHIFT 10, KI_SHIFT 1), the gain with
   which the reference model locks SRTS and adaptive loops on DS1 and E1 (run 9's and run 10's
   netlists have it). Software writes CR_GAIN only to trade lock time against wander.
#. For each line, write LINE_FREQ_HI and LINE_FREQ_LO (0x047E and 0xB360 for E1 after reset,
   0x0363 and 0x853B for DS1), LINE_DELAY, and LINE_CFG with E1, STRUCTURED, REF_CIRCUIT and
   ENABLE. LOOP_ENABLE is set after CR_GAIN.
#. Write the SRAM tables through IND_ADDR, IND_DATA0 to IND_DATA3 and IND_CMD.WRITE: for each
   circuit c its receive context (u_rxctx words 2c and 2c + 1, the running state 0) and its
   transmit context (u_ab[c mod 2] word 8 x (c / 2) + 7, the low 32 bits 0), and every timeslot
   map entry that a line uses (u_tsmap word 32 x line + slot). Each circuit's VCI must carry the
   circuit number in its low seven bits.
#. Write IRQ_ENABLE (0x04) with the events that should drive ``irq_n``.
#. Write CTRL = 0x0000 and read STATUS until it is 0x0000. The ClAv outputs rise when both sides
   of the cell FIFOs are up.

While CORE_RESET is set an indirect access is served within 8 core cycles, well inside the 200 ns
between frames, so the writes need no polling of STATUS.IND_BUSY. An indirect write is six write
frames, about 16 us at 10 MHz, so the tables of all 128 circuits and 256 map entries take about
10 ms.

Timing at the pins
------------------

The port budgets are those of the interface document, counted from the clock at its pin. The
sign-off assumes a board driver no stronger than sg13g2_buf_4 on every input and 10 pF on every
output. Every output is an sg13g2_IOPadOut16mA. Its Liberty capacitance limit at the slow corner
is about 2 pF, below the board's 10 pF, but its delay tables reach 15 pF, and the sign-off holds
each output pad to the range of its tables instead.

.. list-table:: Budgets, func mode
   :header-rows: 1
   :widths: 26 22 26 26

   * - Pins
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - UTOPIA, both ports
     - ``utopia_clk`` rising, 40 ns
     - 18 ns, 0 ns
     - 16 ns, 0 ns
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``spi_sclk`` rising, 100 ns
     - 45 ns, 0 ns
     - 40 ns, 0 ns
   * - ``line_tx_clk``, ``line_tx_data``
     - ``core_clk``, 3 cycles (hold at the launch edge)
     -
     - 4.0 ns, 0 ns
   * - ``line_rx_*``, ``rst_n``
     - none (synchronized inside)
     - bound of 8.5734 ns from the pin
     -
   * - ``irq_n``
     - none (a level)
     -
     - bound of 17 ns from its register

The figures at the pins below follow from run 23's worst slack (fourth ECO round) at each group of pins, which
``make handoff`` reads back from the hand-off views with the sign-off's parasitics
(readback_ports.tsv), at the slow corner for the latest change and at the fast corner for the
earliest. An output's delay is the clock period (or three for the line outputs) less its output
delay, the setup uncertainty and the slack; its earliest change is the hold slack and the hold
uncertainty. For example, the UTOPIA outputs' worst setup slack of 13.928 ns gives 40 - 16 - 1.0
- 13.928 = 9.072 ns
from ``utopia_clk`` rising to the new value at the pin, into 10 pF. An input's setup time at the
pin is the period less its input delay and the slack, and its hold slack is what the input may
change ahead of the edge.

.. list-table:: Run 23, fourth ECO round, func mode
   :header-rows: 1
   :widths: 24 18 18 40

   * - Pins
     - Setup slack, slow
     - Hold slack, fast
     - At the pins
   * - UTOPIA outputs
     - +13.928 ns (``utp_in_clav``)
     - +2.829 ns (``utp_out_data[7]``)
     - valid 2.9 to 9.1 ns after ``utopia_clk`` rises
   * - UTOPIA inputs
     - +14.602 ns (``utp_out_enb_n``)
     - +0.575 ns (``utp_in_soc``)
     - setup 7.4 ns, hold 0 ns
   * - ``spi_miso``
     - +49.214 ns
     - +2.837 ns
     - valid 2.9 to 8.3 ns after ``spi_sclk`` rises
   * - ``spi_cs_n``, ``spi_mosi``
     - +48.787 ns (``spi_cs_n``)
     - +0.435 ns (``spi_mosi``)
     - setup 6.2 ns, hold 0 ns
   * - line outputs
     - +10.964 ns (``line_tx_clk[2]``)
     - +3.135 ns (``line_tx_clk[6]``)
     - valid 3.2 to 10.5 ns after a ``core_clk`` edge
   * - line inputs
     - +1.068 ns (``line_rx_data[5]``)
     - not timed
     - on the bound alone
   * - ``irq_n``
     - +11.548 ns
     - not timed
     - a level

The line inputs' bound holds the three pins of a line within one core cycle of each other at
their synchronizers, and is no board requirement. Inside the chip ``line_tx_data`` changes one
core cycle after ``line_tx_clk`` falls, and both pins follow their core clock edge by 3.2 to
10.5 ns. At the line side the data therefore changes about one core cycle after the falling edge
and about half a bit before the rising edge that samples it.

Test mode
---------

Every flop is a scan flop, and the chip has eight scan chains. Chain k enters on
``line_rx_data[k]`` and leaves on ``line_tx_data[k]`` through a ``test_mode`` multiplexer at the
pin. The chains were stitched by flow/scan_stitch.tcl, which writes their order (position 0 next to
the scan input) to scan_chains.txt in the flow's report folder. The core flops are cut into seven
stripes of equal count from west to east, which go to chains 0 to 6 in the order of their scan
input pads.

.. list-table:: Chains, run 23
   :header-rows: 1
   :widths: 10 22 22 12 34

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Contents
   * - 0, 1, 2, 4, 5, 6
     - ``line_rx_data[k]``
     - ``line_tx_data[k]``
     - 1,629
     - core-clock flops
   * - 3
     - ``line_rx_data[3]``
     - ``line_tx_data[3]``
     - 1,630
     - core-clock flops
   * - 7
     - ``line_rx_data[7]``
     - ``line_tx_data[7]``
     - 995
     - 922 UTOPIA flops, the lockup latch (scan_lockup_latch), 72 SPI flops

That is 12,398 flops and one latch. Chains 0 to 3 use the south pads of lines 1 to 4 and chains 4
to 7 the east pads of lines 5 to 8. The latch is open while the UTOPIA tree's clock is low, and
holds the last UTOPIA flop's bit through the half cycle of skew between the UTOPIA and SPI trees.
A chain never ends on a synchronizer's first stage.

In test mode the clock muxes put ``core_clk`` on the UTOPIA and SPI trees, and every flop takes
its reset from ``rst_n`` alone, so ``utopia_clk``, ``spi_sclk`` and ``spi_cs_n`` play no part.
The tester drives a scan test in this order:

#. With ``rst_n`` low, raise ``test_mode``. Keep it high to the end of the test.
#. Raise ``rst_n`` and ``scan_en``. Shift with ``core_clk`` at 20 MHz (50 ns) at most. A full load
   takes 1,630 clocks, 81.5 us.
#. For capture, lower ``scan_en``, give one ``core_clk`` pulse, and raise ``scan_en`` again.

Every other input is held at a known level through shift and capture, because the capture clock
loads what the inputs drive.

In shift the chain inputs may change from 0 to 20 ns after ``core_clk`` rises at its pin, and the
chain outputs are valid from 30 ns after a rising edge until the next one (20 ns of input and
output delay on a 50 ns clock, constraints/scan.sdc). The sign-off's shift mode leaves scan_en
free, so it times capture as well as shift. Run 23's shift mode has +2.327 ns of setup slack at
the slow corner (``rst_n`` to a clock gate's scan enable) and +0.102 ns of hold slack at the
fast corner, and tests/scan passed on its final netlist through all eight chains, with two
capture patterns after the shift (23,356 captured bits, 0 wrong).

Memory BIST
-----------

The BIST controller runs March C- on one SRAM at a time through a collar at the SRAM, and only
while CTRL.CORE_RESET holds the datapath. An access costs 69 to 91 pJ, and all twelve SRAMs under
test together would draw about 105 mW, so only the SRAM under test has A_BIST_EN set. The test uses
the functional clocks with ``test_mode`` low, and is timed as the bist mode, which takes the func
constraints as they stand. For each SRAM:

#. With CTRL.CORE_RESET set, write BIST_CTRL (0x60) with START in bit 0 and the SRAM's number in
   bits 7:4, for example 0x00A1 for the receive contexts. START is ignored while a test runs, while
   CORE_RESET is clear, and for numbers 12 to 15.
#. Wait for DONE. Either read BIST_CTRL until bit 1 (DONE) is set, or enable IRQ_STATUS.BIST_DONE
   (bit 9) in IRQ_ENABLE and wait for ``irq_n``, then clear it by writing 0x0200 to IRQ_STATUS.
#. Read the result. BIST_CTRL bit 2 (FAIL) and the SRAM's bit in BIST_RESULT (0x61) are 1 when the
   SRAM failed. START clears DONE, FAIL and that SRAM's result bit.

Clearing CORE_RESET during a test stops it in the next clock, clears BUSY and leaves DONE low.

The run time follows from rtl/mbist.sv. The controller spends one clock settling, then issues one
access per clock, and samples the fail flag 8 clocks after the last access. March C- makes
N + 2N + 2N + 2N + 2N + N = 10 N accesses on an SRAM of N words, so DONE rises 10 N + 9 core
clocks after the clock that takes START.

.. list-table:: BIST run time at 116.64 MHz
   :header-rows: 1

   * - MEM
     - SRAM
     - Words
     - Core clocks
     - Time
   * - 0 to 7
     - u_jb[0] to u_jb[7]
     - 512
     - 5,129
     - 43.97 us
   * - 8, 9
     - u_ab[0], u_ab[1]
     - 512
     - 5,129
     - 43.97 us
   * - 10
     - u_rxctx
     - 256
     - 2,569
     - 22.03 us
   * - 11
     - u_tsmap
     - 256
     - 2,569
     - 22.03 us

All twelve take 56,428 core clocks, 483.8 us. Each test adds its start frame (24 SPI clocks, 2.4 us
at 10 MHz), about 10 core clocks for the command to reach the controller, and the read that finds
DONE (32 SPI clocks). The bench's tests run BIST on all twelve SRAMs, and they pass on the
final netlist of run 23 (variant base_eco4, the fourth ECO round) in the sign-off's gate-level
simulation (release 1.3's sign-off, gatesim 10 of 10, all five runs from four initial states).

Power pads
----------

Each side carries one sg13g2_IOPadVdd and one sg13g2_IOPadVss at mid-edge, with an
sg13g2_IOPadIOVdd on one side of them and an sg13g2_IOPadIOVss on the other. All pads abut in one
ring, so the four pads of each net are joined in the pad ring. Inside, the core ring and a
spine of each net run straight across the core between the facing core supply pads, and a strap
joins each spine to its pad.

.. list-table:: Supplies
   :header-rows: 1

   * - Net
     - Pads
     - Nominal
     - Corners
   * - VDD, VSS
     - 4 + 4
     - 1.2 V
     - 1.08 V (slow), 1.2 V (typical), 1.32 V (fast)
   * - IOVDD, IOVSS
     - 4 + 4
     - 3.3 V
     - 3.0 V (slow), 3.3 V (typical), 3.6 V (fast)

Release 1.3's sign-off (run 23, fourth ECO round) puts the peak workload's power at 111.85 mW at
the typical corner. Its static IR solution leaves the pads' own current out and feeds the rest at
the bond pads, and scripts/check_current_density.py on its current files gives 90.5 mA on each
core net: 17.8 to 26.6 mA a VDD pad and 21.0 to 24.5 mA a VSS pad, or 22.3 to 33.3 mA at the 1.25
times the peak that sizes the grid. The worst static drop was 0.349% (4.19 mV, VDD) and 0.361%
(4.33 mV, VSS), against 1.6% at the workload's power, and the worst item on the grid a VSS Metal1
rail at 35.4% of its DC current limit against the 56% bar (44.3% at 1.25 times the power).

.. list-table:: Core supply current per pad, run 23, workload peak
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - west
     - 23.7 mA
     - 24.5 mA
     - 29.6 mA
     - 30.6 mA
   * - south
     - 17.8 mA
     - 21.0 mA
     - 22.3 mA
     - 26.3 mA
   * - north
     - 22.4 mA
     - 22.5 mA
     - 28.0 mA
     - 28.1 mA
   * - east
     - 26.6 mA
     - 22.5 mA
     - 33.3 mA
     - 28.1 mA
   * - all
     - 90.5 mA
     - 90.5 mA
     - 113.1 mA
     - 113.1 mA

These are scripts/check_current_density.py's currents at the feed points on each pad's TopMetal2
pin (run 23's sign-off IR results). The east VDD pad carries the most and the south pads the
least.

The IOVDD and IOVSS currents were not simulated or analysed on the layout. Their average is set
by the 29 outputs charging the board's 10 pF, 33 pC a rising edge at 3.3 V, and the table below
bounds it from the fastest rate at which each output can change. The pads' own pre-driver
current is left out. At 3.6 V (fast corner) every figure is 9% higher.

.. list-table:: Average IOVDD current into 10 pF at 3.3 V, outputs at their fastest rate
   :header-rows: 1

   * - Side
     - Outputs
     - Rising edges at most
     - Current
   * - north
     - utp_out_data[7:0], utp_out_soc, utp_out_clav (irq_n apart)
     - 12.5 MHz each (half of utopia_clk)
     - 4.13 mA
   * - west
     - utp_in_clav, spi_miso
     - 12.5 MHz and 5 MHz
     - 0.58 mA
   * - south, east
     - line_tx_clk and line_tx_data of four lines
     - 2.048 MHz and 1.024 MHz a line (E1)
     - 0.41 mA each
   * - all
     -
     -
     - 5.51 mA

The four IOVDD pads are joined in the pad ring, so they share this average, under 1.5 mA a pad.
The peak is another matter: the ten north outputs can switch on one utopia_clk edge, and each
16 mA driver charging 10 pF draws its current for a few nanoseconds. Simultaneous switching on
the north side was not analysed, and the board's decoupling at the north I/O pads should allow
for it.

Process monitor keep-out
------------------------

A 350 x 350 um square at the northeast corner of the core is kept empty for the process monitor,
which the analog group places after hand-off. Its east and north edges are the core's, so its
place follows the core when the outline changes (runs 10 and 12: from (2,546.32, 2,546.32) to
(2,896.32, 2,896.32) um from the die's lower left corner; run 8: from (2,512.72, 2,511.46) to
(2,862.72, 2,861.46) um). flow/floorplan.tcl puts a placement
blockage on it and a routing obstruction on every routing layer, Metal1 to Metal5, TopMetal1
and TopMetal2, and the supply mesh stops at its edges. scripts/finish_gds.py adds no fill
within 5 um of it, on Activ, GatPoly or any metal.

Around it, the core's supply ring runs outside the core on TopMetal1 and TopMetal2, 30 um for
each net, beginning 4 um beyond the core edge, along the square's north and east sides. Along its
west and south sides a pair of 20 um stripes (TopMetal1 on the west, TopMetal2 on the south)
joins the stripes that end at the square to the ring. The nearer of the pair, VDD, is 10 um away.
The monitor's own supply and signals are for its integrator to connect.

On run 8's database the square held no instance, no signal wire or via and no supply shape on
any layer, and its finished GDS no shape in it except the die's outline markers. On run 23's
final database scripts/check_floorplan.py finds the placement blockage, routing obstructed
on every routing layer, no instance and no supply shape inside. Its signal wires and its GDS were
not searched for the square again.

Timing views
------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Constraints
     - Use
   * - func
     - constraints/func.sdc
     - normal operation: three functional clocks, ``test_mode`` and ``scan_en`` held at 0, the port
       budgets above
   * - bist
     - constraints/bist.sdc
     - memory BIST on the functional clocks; the same constraints as func, since the SRAM models
       time their BIST pins whatever A_BIST_EN is
   * - shift
     - constraints/shift.sdc
     - scan shift and capture: scan_clk at 50 ns on ``core_clk``, ``test_mode`` held at 1 and
       ``scan_en`` free, the tester's 20 ns budgets on every port

.. list-table:: Corners
   :header-rows: 1
   :widths: 18 22 60

   * - Corner
     - Extraction
     - Use
   * - slow_1p08V_125C
     - maximum RC
     - setup, recovery and the port budgets; pads at 1.08 V and 3.0 V, SRAMs at 1.08 V and 125 C
   * - typ_1p20V_25C
     - nominal RC
     - power, static IR drop and register clock-pin slew
   * - fast_1p32V_m40C
     - minimum RC
     - hold and removal; pads at 1.32 V and 3.6 V. The kit's fast SRAM view is characterized at
       -55 C, and the flow uses it here

Every corner carries 5% early and late derating on cells and nets. The integrator times the chip
in func mode at the slow corner for setup and at the fast corner for hold. BIST and scan shift are
timed on the netlist and its parasitics with the bist or shift constraints, not on the hand-off's
Liberty models.

Open points
-----------

* The IOVDD and IOVSS currents are bounded by a hand estimate only (Power pads), and simultaneous
  switching on the north side is not analysed.
* BIST's window draws 1.39 times the workload's power (155.33 mW, run 23), more than the 1.25
  times that the grid is sized for; its drop and current density stay under their bars
  (README, Status).
