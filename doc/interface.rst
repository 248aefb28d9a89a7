Brodnica-CES interface
======================

Brodnica-CES has three kinds of interface: a UTOPIA Level 1 pair toward the ATM layer, eight
DS1/E1 line ports, and an SPI port through which software configures the chip, reads its
counters and reaches every SRAM. This document gives everything that is seen at the pins and
in the registers, together with the outcome wherever two requests can meet on one address or
resource.

Pins
----

All 72 signal pins are 3.3 V pads. Outputs use the kit's 16 mA output pad, and every budget
below assumes a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Pin
     - Dir
     - Side
     - Function
   * - ``core_clk``
     - in
     - north
     - core clock, 116.64 MHz; scan clock (20 MHz) in test mode
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - north
     - 1 selects scan test: core_clk drives every flop, resets come from ``rst_n`` alone
   * - ``scan_en``
     - in
     - north
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``irq_n``
     - out
     - north
     - interrupt, active low
   * - ``utp_out_data[7:0]``
     - out
     - north
     - UTOPIA cell-out data
   * - ``utp_out_soc``
     - out
     - north
     - start of cell, high with byte 0
   * - ``utp_out_clav``
     - out
     - north
     - cell available
   * - ``utp_out_enb_n``
     - in
     - north
     - read enable from the ATM layer, active low
   * - ``utopia_clk``
     - in
     - west
     - UTOPIA clock for both directions, 25 MHz
   * - ``utp_in_data[7:0]``
     - in
     - west
     - UTOPIA cell-in data
   * - ``utp_in_soc``
     - in
     - west
     - start of cell
   * - ``utp_in_enb_n``
     - in
     - west
     - write enable from the ATM layer, active low
   * - ``utp_in_clav``
     - out
     - west
     - room for a cell
   * - ``spi_sclk``
     - in
     - west
     - SPI clock, 10 MHz at most
   * - ``spi_cs_n``
     - in
     - west
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - west
     - SPI data in
   * - ``spi_miso``
     - out
     - west
     - SPI data out
   * - ``line_rx_clk[k]``
     - in
     - S/E
     - receive clock of line k+1, 1.544 or 2.048 MHz, asynchronous
   * - ``line_rx_data[k]``
     - in
     - S/E
     - receive data, sampled on the rising edge of ``line_rx_clk[k]``; scan input of chain k
   * - ``line_rx_sync[k]``
     - in
     - S/E
     - receive frame sync, high during the first bit of each frame (structured mode)
   * - ``line_tx_clk[k]``
     - out
     - S/E
     - transmit clock of line k+1, from its NCO
   * - ``line_tx_data[k]``
     - out
     - S/E
     - transmit data, changes on the falling edge of ``line_tx_clk[k]``; scan output of chain k

Bits 0 to 3 of the line buses (lines 1 to 4) are on the south side and bits 4 to 7 (lines 5 to
8) on the east side. Each side also carries one core VDD/VSS pair at mid-edge and one
IOVDD/IOVSS pair, 88 pads in all.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - UTOPIA, both directions
     - ``utopia_clk`` rising, 40 ns
     - 18 ns
     - 16 ns
   * - SPI
     - ``spi_sclk`` rising, 100 ns
     - 45 ns (``spi_cs_n``, ``spi_mosi``)
     - 40 ns (``spi_miso``)
   * - line outputs
     - ``core_clk``, 3 cycles
     - 
     - 4.0 ns
   * - line inputs, ``rst_n``
     - asynchronous
     - two-flop synchronizers
     - 

Minimum input and output delays are 0 ns. The three clocks are asynchronous to each other.

Clocks and resets
-----------------

``rst_n`` resets the whole chip. It is asserted asynchronously and released through a reset
synchronizer in the core and UTOPIA domains. The SPI domain has no free-running clock: its
shift logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and is released
when ``spi_cs_n`` falls. ``rst_n`` must be high before ``spi_cs_n`` falls.

``test_mode`` must rise only while ``rst_n`` is low. Raising it moves the UTOPIA and SPI clock
roots to ``core_clk`` through plain multiplexers, and releases at once, without
synchronization, any domain reset that CTRL holds. Lowering it is safe at any time.

After ``rst_n`` the CTRL register reads 0x0003, so the datapath and the UTOPIA ports are held in
reset until software clears CORE_RESET and UTOPIA_RESET. SRAM contents are undefined at power-up,
so software writes every receive context, transmit context and timeslot map entry it will use
before it clears CORE_RESET.

.. list-table:: Domain resets
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - everything except SRAM contents
     - SRAM contents
   * - CTRL.CORE_RESET
     - segmentation, reassembly, playout, clock recovery, NCOs, SRTS, BIST, the core side of
       both cell FIFOs; every circuit's restart flag is set
     - register file, counters, SPI, UTOPIA ports, SRAM contents
   * - CTRL.UTOPIA_RESET
     - utopia_in, utopia_out, the UTOPIA side of both cell FIFOs
     - everything else

While a domain reset is held, no port behind it accepts a transfer: ``utp_in_clav`` and
``utp_out_clav`` stay low while either side of the cell FIFOs is in reset, and ``line_tx_clk``
and ``line_tx_data`` hold low while CORE_RESET is set.

CTRL.UTOPIA_RESET reaches the UTOPIA side through a two-flop synchronizer on ``utopia_clk``.
The UTOPIA side enters reset just after the second or third rising edge of ``utopia_clk`` after
the write takes effect in the core domain, and leaves it at the fourth or fifth edge after the
write that clears the bit. ``rst_n`` resets the UTOPIA side at once.

A reset of one side of a cell FIFO reaches the other side through a request and acknowledge pair
and takes effect there at the next cell boundary. Under CTRL.CORE_RESET, a cell-out cell that has
started at the pins is sent whole, and ``utp_out_clav`` stays high until its last byte has been
read, so that an ATM layer that was itself reset in the middle of the cell can drain the
remainder. CTRL.UTOPIA_RESET stops a cell-out cell in transfer when the UTOPIA side enters reset
(``utp_out_clav``, ``utp_out_soc`` and ``utp_out_data`` fall), and the ATM layer discards the part
it has read. A cell-in cell that is only partly received is discarded. ClAv then stays low until
both sides are out of reset.

When CORE_RESET is released, every circuit starts afresh. On receive, the first valid cell of
each circuit is written at the line's playout position plus LINE_DELAY, whatever running state
its receive context holds. On transmit, a cell that was being filled or waiting to leave is
dropped without a count, and the circuit's next cell starts with the first byte received after
the reset (on a structured circuit, with its lowest slot in the second frame in which it receives
bytes). The same holds for a circuit enabled with running state 0. The sequence count and the
SRTS residue carry on, so the far end sees lost cells and no jump in the count.

The first access after each reset is served normally: a cell-in transfer at the first rising
edge at which ``utp_in_clav`` has been seen high, a cell-out enable at the first edge at which
``utp_out_clav`` is high, and an SPI frame whose ``spi_cs_n`` falls at least 100 ns after
``rst_n`` rises.

UTOPIA cell-in
--------------

The chip is the PHY side and uses the cell-level handshake of UTOPIA Level 1. ``utp_in_clav`` is
high while the cell-in FIFO has room for a whole cell beyond any cell already in transfer. The
ATM layer drives ``utp_in_enb_n`` low with each byte, and ``utp_in_soc`` high with byte 0; the
chip samples all three on the rising edge of ``utopia_clk``. The ATM layer may pause within a cell
by raising ``utp_in_enb_n``. A cell whose ``utp_in_soc`` is missing on byte 0, or is high again on
any of bytes 1 to 52 (which then starts the next cell), is discarded and counted in
CNT_IN_DROP. With CELL_FIFO_DEPTH of 2 or 3 cells
can be written back to back, 53 clocks a cell. At a depth of 1, ``utp_in_clav`` drops between
cells until the core has taken the previous one.

UTOPIA cell-out
---------------

``utp_out_clav`` is high while a whole cell is ready. When the chip samples ``utp_out_enb_n``
low at a rising edge of ``utopia_clk``, it drives the next byte after that edge, and the ATM layer
samples it at the following edge. ``utp_out_soc`` is high with byte 0. Back to back, a cell takes
53 clocks.

Cell format
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - GFC[3:0] (ignored in, 0 out), VPI[7:4]
   * - 1
     - VPI[3:0], VCI[15:12]
   * - 2
     - VCI[11:4]
   * - 3
     - VCI[3:0], PTI[2:0], CLP (CLP ignored in, 0 out; PTI 000 out)
   * - 4
     - HEC/UDF: ignored in, 0x00 out
   * - 5
     - SAR header: CSI (bit 7), SC (bits 6:4), CRC-3 (bits 3:1), even parity (bit 0)
   * - 6 to 52
     - 47 payload bytes; on a P-format cell, byte 6 is the pointer and 46 bytes follow

The CRC-3 covers the 4-bit sequence number {CSI, SC} with generator x^3 + x + 1, and the parity
bit makes the weight of the whole SAR header byte even. The pointer byte carries even parity in
bit 7 and the offset (0 to 93, or 127 for a dummy pointer) in bits 6:0. The offset counts the
octets from the end of the pointer field to the first structure start within the remaining 46
octets of this cell and the 47 of the next.

On structured circuits the SC = 0 cell is the P-format cell of each eight-cell cycle, and cells
SC = 2, 4, 6 carry CSI = 0. Structures here are at most 31 bytes (one byte for each slot of an
n-slot circuit in a frame), so the SC = 0 cell always has a structure start in it or in the next
cell, and the dummy pointer of I.363.1 never has to be sent. On unstructured circuits even cells
carry CSI = 0 and the cells SC = 1, 3, 5, 7 carry the four bits of the SRTS residue in CSI,
most significant bit in SC = 1. Odd cells of structured circuits carry CSI = 0.

Only user cells (PTI 0xx) belong to a circuit. A cell with PTI 1xx (OAM and resource management)
is discarded and counted in CNT_OAM. A user cell is mapped to circuit VCI[6:0]; it is accepted
only if that circuit's receive context has RX_ENABLE set and holds the cell's VPI and VCI. Any
other cell is discarded and counted in CNT_MISINSERTED. Software must therefore give its
circuits VCIs whose low seven bits are the circuit number, which constrains the network's VCI
plan.

Line ports
----------

Each line is DS1 (1.544 Mb/s, 24 slots and an F bit, 193 bits a frame) or E1 (2.048 Mb/s, 32
slots, 256 bits a frame), and is either unstructured (one circuit carries the whole bit stream)
or structured (up to 31 circuits of n x 64 kb/s, mapped slot by slot). Bits are sent and
received most significant bit first.

On receive, ``line_rx_data`` is sampled on the rising edge of ``line_rx_clk``. In structured mode
``line_rx_sync`` is high during the first bit of each frame, which is the F bit on DS1 (dropped)
and bit 7 of slot 0 on E1. In unstructured mode ``line_rx_sync`` is ignored and the bit stream
is packed into bytes in arrival order.

On transmit, ``line_tx_clk`` is the most significant bit of the line's 32-bit NCO, registered, and
``line_tx_data`` changes only in the core cycle after ``line_tx_clk`` falls. In structured mode
the chip writes its own framing: E1 slot 0 carries FAS 0x9B in even frames and NFAS 0xDF in odd
frames, and DS1 sends an F bit before slot 0 of each frame from the twelve-frame pattern
1, 0, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0. A slot that belongs to no enabled circuit, and every slot of
a circuit in underrun, sends 0xFF.

A line disabled and enabled again keeps its receive circuits. Playout holds its position while
ENABLE is 0, and goes on from the frame (byte) after the last one it asked for, so the rest of a
frame cut by the disable is not played. To restart a circuit, software writes its receive context
as when it enables it.

SPI
---

The SPI port is a mode 0 slave, most significant bit first. A frame starts when ``spi_cs_n``
falls. Its first byte is the command: bit 7 is 1 for a read and 0 for a write, and bits 6:0 are
the register address. A write then carries two data bytes (register bits 15:0). A read has one
turnaround byte, during which ``spi_miso`` is 0, and then two data bytes.

``spi_mosi`` is sampled on rising edges of ``spi_sclk``. ``spi_miso`` is launched just after a
rising edge and is sampled by the master on the next rising edge, so data bit 15 is driven after
the 16th rising edge of the frame (the last edge of the turnaround byte) and sampled at the 17th.
Outside read data ``spi_miso`` is 0. Bits after the last data bit of a frame are ignored. At least
200 ns must pass between ``spi_cs_n`` rising and the next falling edge.

A write takes effect in the core domain within 8 core cycles after the last rising edge of its
frame. A read returns the register's value as it was 4 to 8 core cycles after the 8th rising edge
of the frame.

Registers
---------

All registers are 16 bits. Unlisted addresses read 0 and ignore writes. Access types: RW read
and write, RO read only, W write only (reads 0), RW1C write 1 to clear, RC cleared by a read.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xCE51
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0003
     - [0] CORE_RESET, [1] UTOPIA_RESET
   * - 0x02
     - STATUS
     - RO
     - 
     - [0] CORE_IN_RESET: 1 while CTRL.CORE_RESET or ``rst_n`` holds the core side of the
       cell FIFOs; [1] UTOPIA_IN_RESET: 1 while CTRL.UTOPIA_RESET or ``rst_n`` holds the UTOPIA
       side, whose entry into reset under CTRL and release need ``utopia_clk`` edges (a
       ``utopia_clk`` that stops in operation does not set it); [2] IND_BUSY, [3] BIST_BUSY. Each reset bit
       follows its reset within one UTOPIA clock and three core clocks.
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] LOST, [1] MISINSERTED, [2] HDR_ERROR, [3] OAM, [4] POINTER, [5] UNDERRUN,
       [6] OVERFLOW, [7] TX_OVERRUN, [8] IN_DROP, [9] BIST_DONE
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - same bits as IRQ_STATUS
   * - 0x08
     - IND_ADDR
     - RW
     - 0x0000
     - [15:12] MEM, [8:0] WORD
   * - 0x09
     - IND_CMD
     - W
     - 
     - [0] READ, [1] WRITE
   * - 0x0A to 0x0D
     - IND_DATA0 to IND_DATA3
     - RW
     - 0x0000
     - word bits 15:0, 31:16, 47:32 and 63:48
   * - 0x10 + k
     - LINE_CFG[k]
     - RW
     - 0x0000
     - [0] ENABLE, [1] E1 (0 = DS1), [2] STRUCTURED, [3] LOOP_ENABLE, [14:8] REF_CIRCUIT
   * - 0x18 + k
     - LINE_DELAY[k]
     - RW
     - 0x0040
     - [11:0] playout delay: bytes (unstructured) or frames (structured, 1 to 120)
   * - 0x20 + k
     - LINE_FREQ_HI[k]
     - RW
     - 0x047E
     - nominal NCO word bits 31:16
   * - 0x28 + k
     - LINE_FREQ_LO[k]
     - RW
     - 0xB360
     - nominal NCO word bits 15:0
   * - 0x30 + k
     - LINE_FILL[k]
     - RO
     - 
     - [11:0] fill of the line's reference circuit: frames (structured) or bytes
       (unstructured)
   * - 0x38
     - CR_GAIN
     - RW
     - 0x001A
     - [3:0] KP_SHIFT, [7:4] KI_SHIFT
   * - 0x40
     - CNT_RX_CELLS
     - RC
     - 0x0000
     - user cells accepted by a circuit
   * - 0x41
     - CNT_TX_CELLS
     - RC
     - 0x0000
     - cells built into the cell-out FIFO
   * - 0x42
     - CNT_LOST
     - RC
     - 0x0000
     - lost cells, one count for each cell of a gap
   * - 0x43
     - CNT_MISINSERTED
     - RC
     - 0x0000
     - cells for no enabled circuit, or out of sequence and discarded
   * - 0x44
     - CNT_OAM
     - RC
     - 0x0000
     - PTI 1xx cells
   * - 0x45
     - CNT_HDR_ERROR
     - RC
     - 0x0000
     - cells with an uncorrectable SAR header
   * - 0x46
     - CNT_POINTER
     - RC
     - 0x0000
     - pointer errors
   * - 0x47
     - CNT_UNDERRUN
     - RC
     - 0x0000
     - jitter-buffer underruns, one for each event
   * - 0x48
     - CNT_OVERFLOW
     - RC
     - 0x0000
     - cells discarded because the jitter buffer was full
   * - 0x49
     - CNT_TX_OVERRUN
     - RC
     - 0x0000
     - completed cells overwritten before they left
   * - 0x4A
     - CNT_IN_DROP
     - RC
     - 0x0000
     - malformed cell-in cells, and cell-in cells cut by a domain reset (a cut made by
       CORE_RESET is counted when CORE_RESET is released)
   * - 0x50
     - STAT_RX_CELL_CYCLES_MAX
     - RO, write clears
     - 0x0000
     - [7:0] longest receive cell handling in core cycles, saturating at 255
   * - 0x51
     - STAT_TX_CELL_CYCLES_MAX
     - RO, write clears
     - 0x0000
     - [7:0] longest transmit cell build in core cycles, saturating at 255
   * - 0x60
     - BIST_CTRL
     - W, R
     - 0x0000
     - write: [0] START, [7:4] MEM; read: [0] BUSY, [1] DONE, [2] FAIL
   * - 0x61
     - BIST_RESULT
     - RO
     - 0x0000
     - [11:0] fail flag for each SRAM, numbered as MEM

The nominal NCO word is the line rate times 2^32 over 116.64 MHz: 0x047EB360 for E1 and
0x0363853B for DS1. The counters are 16 bits and saturate at 0xFFFF. irq_n is low while any bit
of IRQ_STATUS is set whose IRQ_ENABLE bit is set. An IRQ_STATUS bit is set by the first event of
its kind, whether or not it is enabled.

Indirect SRAM access
~~~~~~~~~~~~~~~~~~~~

Software reaches every SRAM word through IND_ADDR, IND_DATA0 to IND_DATA3 and IND_CMD. For a
write it sets IND_ADDR and the four data registers, then writes IND_CMD.WRITE. For a read it sets
IND_ADDR, writes IND_CMD.READ, waits until STATUS.IND_BUSY is 0, and reads the data registers. A
write to IND_CMD while IND_BUSY is set is ignored. An indirect write replaces the whole word.

.. list-table::
   :header-rows: 1

   * - MEM
     - SRAM
     - Words
     - Width
   * - 0 to 7
     - jitter buffer of line k+1 (u_jb[k])
     - 512
     - 64
   * - 8, 9
     - assembly buffers u_ab[0], u_ab[1]
     - 512
     - 64
   * - 10
     - receive contexts u_rxctx
     - 256
     - 64
   * - 11
     - timeslot map u_tsmap
     - 256
     - 16

While CORE_RESET is set, an indirect access is served within 8 core cycles. In operation it takes
the SRAM's idle cycles, and completes within 256 core cycles.

Memory layouts
--------------

Byte b of a 64-bit word is bits 8b+7 to 8b.

.. list-table:: Jitter buffer u_jb[k]
   :header-rows: 1

   * - Line mode
     - Layout
   * - structured
     - 128 frames of 32 slots; slot s of frame f is byte s mod 8 of word 4 (f mod 128) + s/8,
       where f counts the line's transmit frames from 1 for the first frame after
       CTRL.CORE_RESET and carries on over a line disable and enable
   * - unstructured
     - a 4,096-byte ring; byte i is byte i mod 8 of word i/8

Circuit c has eight words in assembly buffer u_ab[c mod 2], starting at word 8 x (c / 2). Words
0 to 6 are a 56-byte payload ring (byte i in word i/8, byte i mod 8). Word 7 is the transmit
context.

.. list-table:: Transmit context (assembly area word 7)
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - 63
     - TX_ENABLE
     - software
   * - 62:55
     - VPI
     - software
   * - 54:39
     - VCI
     - software
   * - 38:34
     - SLOTS_MINUS_1: slot count less one, 31 for an unstructured line
     - software
   * - 33
     - STRUCTURED
     - software
   * - 32
     - reserved, 0
     - software
   * - 31:0
     - running state (sequence count, ring indices, structure position, SRTS residue)
     - hardware; software writes 0 when it enables the circuit

.. list-table:: Receive context, word 2c (configuration)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - RX_ENABLE
   * - 62:60
     - LINE (0 to 7 for lines 1 to 8)
   * - 59
     - STRUCTURED
   * - 58:51
     - VPI
   * - 50:35
     - VCI
   * - 34:32
     - reserved, 0
   * - 31:0
     - SLOT_MASK: bit s set when slot s of the line belongs to the circuit; all ones on an
       unstructured line

Word 2c + 1 holds the circuit's receive running state (sequence state, write position, pointer
state). Hardware owns it, and software writes 0 when it enables the circuit. The layouts of both
running-state words are given in the specification (doc/plan.rst).

.. list-table:: Timeslot map u_tsmap, word 32 x line + slot
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - VALID
   * - 14:7
     - reserved, 0
   * - 6:0
     - CIRCUIT
   
The timeslot map serves both directions. On an unstructured line, the entry of slot 0 names the
line's circuit. A received line byte whose slot is not VALID, or whose circuit has TX_ENABLE at 0,
is dropped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SPI indirect access to u_rxctx while reassembly handles a cell
     - The access waits until reassembly has written the context back. An SPI write therefore
       lands after the pipeline's write-back, and takes effect from the circuit's next cell.
   * - SPI indirect access to u_ab[n] while segmentation holds a transmit context of that
       buffer (line-byte write or cell build)
     - The access waits until the context has been written back, and takes effect from the
       next read-modify-write.
   * - SPI indirect access to u_jb[k] against reassembly, filler and playout
     - The SPI access takes an idle cycle. Against a datapath write to the same word the order
       is free.
   * - SPI indirect write to u_tsmap against lookups
     - A lookup before the write sees the old entry, after it the new one; the order within the
       same cycles is free.
   * - SPI indirect access to an SRAM under BIST
     - The datapath port of that SRAM is disconnected during its test; a read returns
       undefined data and a write may be lost. Other SRAMs are served.
   * - Counter read while it counts
     - The read returns the count up to the read and clears it; an event in the same core cycle
       as the clear is kept, so the counter reads 1 afterwards.
   * - IRQ_STATUS bit set and cleared in the same cycle
     - The bit stays set.
   * - BIST_CTRL.START while CTRL.CORE_RESET is 0, or while BIST is busy
     - Ignored.
   * - CTRL.CORE_RESET set while BIST runs
     - BIST continues. Clearing CORE_RESET while BIST runs stops BIST and clears BUSY without
       DONE.
   * - STAT register written while a cell updates it
     - The write clears it; the cell's figure is compared after the clear.

Throughput
----------

The chip carries one cell each way per 53 UTOPIA clocks (about 247 core cycles) sustained. The
core handles each received cell within 64 core cycles, and builds each transmitted cell within 64
core cycles. STAT_RX_CELL_CYCLES_MAX and STAT_TX_CELL_CYCLES_MAX hold the longest times seen, in
eight bits that saturate at 255.

A restart transient is the one exception. Each HUNT cell queues a filler job for its range from
the read position to the start position, the queue holds four, and reassembly waits for a free
entry. With 31-slot circuits at LINE_DELAY 120 on all eight E1 lines, HUNT cells back to back
after CTRL.CORE_RESET take up to about 1,000 core cycles each (972 in the testbench's restart
burst), STAT_RX_CELL_CYCLES_MAX reads 255, and ``utp_in_clav`` stays low meanwhile, so the ATM
layer waits and no cell is lost.
