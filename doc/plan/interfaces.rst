Interfaces and control
----------------------

This part of the chip connects the core to the outside world and to software. Two UTOPIA ports
(utopia_in, utopia_out) sit at the west and north pads and run on the UTOPIA clock. Each talks to
the core through its own cell FIFO (cell_fifo, instances for cell-in with TO_CORE = 1 and
cell-out with TO_CORE = 0). The SPI slave (spi_slave) runs on ``spi_sclk`` and hands every
command to the register file (spi_regs) in the core domain. The BIST controller (mbist) tests one
SRAM at a time through the collars in the SRAM wrappers. None of these units uses an SRAM, so they
make no memory accesses of their own, apart from the indirect accesses and BIST accesses that
they issue for software.

spi_regs and mbist run on the chip reset. They keep running while CTRL.CORE_RESET holds the
datapath, which is what lets software configure the chip and run BIST in that state.

UTOPIA cell-in
~~~~~~~~~~~~~~

``utp_in_data``, ``utp_in_soc`` and ``utp_in_enb_n`` go straight from the pads into port flops
with no logic in between. One UTOPIA clock later the byte is written into the tail cell of the
cell-in FIFO at its byte index, so a byte costs one clock and a cell 53 clocks back to back. The
cell is published to the core in the same clock that writes its byte 52.

Every cell that starts at the pins gets one of three fates when its first byte is seen.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fate
     - Given when
     - Outcome
   * - kept
     - ``utp_in_soc`` is high on byte 0, the link is up, and a cell slot is free
     - written into the FIFO, published after byte 52
   * - bad
     - the link is up, but ``utp_in_soc`` is low on the first byte or no slot is free
     - not written, counted once in CNT_IN_DROP as its first byte is seen
   * - ignored
     - the link is down (a reset handshake is in progress)
     - not written and not counted

A kept cell cut short by a new ``utp_in_soc`` is counted when it is cut, and the new SOC starts
the next cell. A bad cell has been counted already, so its cut adds nothing. A kept cell whose link
goes down in mid-transfer becomes ignored, because the FIFO clears its pointer under it, and the
cell FIFO counts it as described under the reset handshake. A cell without SOC runs for 53 bytes,
so a stream that lost its SOC costs one count per 53 bytes until the next SOC.

``utp_in_clav`` is registered and is high when the free slots exceed the slots held by a kept
cell in transfer. At CELL_FIFO_DEPTH 1 it therefore drops as soon as a cell starts and rises when
the core has popped it. At depth 2 an idle core keeps it high, and the ATM layer can send back to
back. It falls within two clocks of the start of a cell that takes the last slot, so an ATM layer
must decide on the next cell at the end of the current one, as UTOPIA Level 1 asks.

At depth 1 one case cannot recover by itself. If the ATM layer abandons a cell in mid-transfer
without any reset on our side and then waits for ClAv, the open cell holds the only slot and ClAv
stays low. Pulsing CTRL.UTOPIA_RESET (or CTRL.CORE_RESET) releases it. At depth 2 and 3 ClAv stays
high and the next SOC cuts the abandoned cell.

UTOPIA cell-out
~~~~~~~~~~~~~~~

UTOPIA Level 1 has the PHY drive the next byte right after the edge at which it samples
``utp_out_enb_n`` low. So the enable pad cannot only feed a flop. We keep what it reaches to the
load enable of the three output registers (``utp_out_data``, ``utp_out_soc``,
``utp_out_clav``), one gate level, and register the enable as well. The byte counter and the FIFO
pointer advance one clock later from that registered copy. The byte to launch next is worked out
from registered state during the clock before, and is ready at the output registers' inputs
whatever the pad does. The pad has 22 ns for this gate and the register's setup.

For example, with a whole cell ready and the ATM layer pulling ``utp_out_enb_n`` low for edge k:
byte 0 with ``utp_out_soc`` is driven after edge k and sampled by the ATM layer at edge k + 1,
byte 1 follows at k + 2, and byte 52 is sampled at edge k + 53. An edge that finds the enable low
with no cell ready drives nothing and leaves ``utp_out_soc`` low, which is how the ATM layer sees
that no cell followed.

``utp_out_clav`` is high while a started cell still has bytes to send, or while a whole cell
beyond it is ready and the link is up. After the edge that launches byte 52 it shows only the
second condition. During a reset handshake only the first one holds. A started cell thus keeps
ClAv high until its last byte has left, even while the core side is in reset. An ATM layer that was
reset in mid-cell can therefore drain the rest (bytes without SOC, which it discards), after which
ClAv stays low until both sides are out of reset.

Cell FIFO
~~~~~~~~~

Each FIFO holds CELL_FIFO_DEPTH cells of 53 bytes in flops. A row has a clock gate for each byte
when the UTOPIA side writes bytes (cell-in), or for each of the seven words when the core writes
words (cell-out), so that a held byte needs no recirculating multiplexer. The core reads cell-in
words by ``in_word_sel`` through a combinational multiplexer (byte 8w + b in lane b, and lanes 5 to
7 of word 6 read 0), and utopia_out reads cell-out bytes the same way.

Each side owns a cell pointer that counts modulo 2 x CELL_FIFO_DEPTH in a Johnson code of
CELL_FIFO_DEPTH bits. One bit changes per step at every depth, so the pointer can cross through a
plain two-flop synchronizer, and the receiving side sees either the old or the new value (review
finding R5). The pointer code at position p + CELL_FIFO_DEPTH is the inverse of that at p, so full
and empty are told apart.

.. list-table:: Pointer codes at depth 3
   :header-rows: 1

   * - Position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Code
     - 000
     - 001
     - 011
     - 111
     - 110
     - 100
   * - Slot
     - 0
     - 1
     - 2
     - 0
     - 1
     - 2

The synchronized pointer passes one more register than the request of the reset handshake. A
reset of the other side sends its pointer to zero in several bits at once, and the extra stage
makes sure the request has closed this side before the jump can be seen. Publishing a cell and
moving the pointer happen at the same edge as the last write, since the synchronizer delays the
pointer by at least one clock of the other side.

On the core side of cell-in, ``in_cell_valid`` rises when the pointers differ and then holds until
``in_cell_pop``, even if a reset request arrives while reassembly is reading the cell. On the core
side of cell-out, ``out_cell_space`` is high while a slot is free and the link is up. A build is
the words written from its first ``out_word_we`` up to ``out_cell_push``. Words are accepted while
there is space, or while a build that started with space is still unspoiled. A build that loses a
word, because the link closed before it started, is spoiled and its push publishes nothing.
Without this rule a link that reopened during the build would send the cell with stale words from
an older cell in the same slot.

Reset handshake
^^^^^^^^^^^^^^^

Each side has a request flop that its own reset sets, and an acknowledge flop. Both cross through
two-flop synchronizers. A side is up when its request and acknowledge are low and it sees the other
side's request and acknowledge low. A side that sees the other side's request clears its own
pointer at its next cell boundary and raises its acknowledge. The other side drops its request
when it sees the acknowledge, and the acknowledge falls when the request has gone. After a reset
of either side both pointers are therefore zero before either side is up again, and every cell in
the FIFO at the time of the reset is lost.

.. list-table:: Cell boundaries
   :header-rows: 1
   :widths: 25 75

   * - Side
     - The pointer is cleared
   * - cell-in, UTOPIA
     - at once, and the cell in transfer becomes ignored
   * - cell-in, core
     - when no cell is presented, or with ``in_cell_pop`` of the presented cell
   * - cell-out, core
     - when no build is open, or with ``out_cell_push`` of the open build, whose cell is
       discarded
   * - cell-out, UTOPIA
     - when no cell is in transfer at the pins, or after the edge that launches its byte 52

The cell-in UTOPIA side does not wait for the end of its cell. The cell is discarded anyway, and
waiting would leave ClAv low for good when the ATM layer was itself reset in mid-cell.

STATUS.CORE_IN_RESET and STATUS.UTOPIA_IN_RESET show each side's own reset, not the state of the
handshake. ``core_in_reset`` is a flop that the core side's reset sets and that clears at the
first core clock after release. ``utopia_in_reset`` comes from a UTOPIA flop that the UTOPIA
side's reset sets and that clears at the first UTOPIA edge after release. Under CTRL the reset
itself needs ``utopia_clk`` edges to assert and to release, and a ``utopia_clk`` that stops in
operation does not set the bit. It reaches the core domain through a two-flop synchronizer with no reset, because the
core side's reset must not hide it. The synchronizer settles within two core clocks of ``rst_n``.
With CTRL at 0x0001, 0x0002 and 0x0003, STATUS therefore reads 0x0001, 0x0002 and 0x0003, and
each bit follows its reset within one UTOPIA clock and three core clocks. With ``utopia_clk``
stopped, UTOPIA_IN_RESET stays 1 after UTOPIA_RESET is cleared, because the UTOPIA reset
synchronizer needs two UTOPIA edges to release that side. Whether the link has come up again is
seen only at the pins, as ClAv.

Malformed cell-in cells cross to the core as a toggle with one extra register stage and count
only while the core side is up. A reset of either side may change the toggle, and that change
arrives after the request has already closed the core side. A bad cell whose toggle is still
crossing when the core side closes is not counted.

Where requests meet:

* A push or pop in the same clock as the clear: the clear wins, and the pushed cell is lost.
* A cell-in write and a core read on one slot cannot meet, because the core reads only published
  cells and the UTOPIA side writes only the slot after the last published one.
* A malformed cell whose first byte arrives while the link is down is not counted. The link
  being down means that a reset is in progress, and the cell is ignored.
* A cut count and a malformed-cell count never fall in the same clock. Toggle events count only
  while the core side is up, and both cut counts are made while it is closed.

Cells cut by a reset
^^^^^^^^^^^^^^^^^^^^

A kept cell-in cell that is still in transfer when either side is reset is discarded and counted
once in CNT_IN_DROP. A bad cell has been counted at its first byte, so a reset in its middle adds
nothing. The UTOPIA side of the FIFO keeps an open flag from the write of byte 0 to the
write of byte 52, and clears it when it clears its pointer.

* CTRL.CORE_RESET. The UTOPIA side sees the core side's request and clears at once. If its open
  flag was set, it raises a cut flag together with its acknowledge and holds it until the request
  has gone. The core side counts the cut in the clock after it first sees the acknowledge. That
  happens once per handshake and only after the core side has left reset, so the count appears
  when CORE_RESET is released, not when it is set.
* CTRL.UTOPIA_RESET. The reset clears the open flag and sets the UTOPIA side's request at the same
  moment. The core side passes the open flag through two registers more than the request, so the
  clock in which it first sees the request still sees the flag as it stood before the reset, and
  the cut is counted then. The two synchronizers can resolve a clock apart in either order, so one
  extra register is not enough.

The counts have these limits:

* A UTOPIA reset within four core clocks of the write of byte 0 or byte 52 may or may not count
  that cell.
* A cut goes uncounted when both sides lose their state before the count is made. That is the
  case when one CTRL write sets both bits, and when UTOPIA_RESET is set while CORE_RESET still
  holds a cut that has not been counted. ``rst_n`` clears the counter in any case.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame logic (edge counter, input shift register, command byte, MISO shift register) is held
in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and in test mode by ``rst_n`` alone,
through a kit mux. No synchronizer is involved, because ``spi_sclk`` does not run between frames
(review finding R4). The counter counts rising edges. After the 8th edge a read command, and after
the 24th edge a write frame, is copied into hold registers (address, data, read or write) that
only the chip reset clears, so they survive ``spi_cs_n`` rising. A request toggle flips with the
copy.

In the core, the toggle passes a two-flop synchronizer, an edge detector and two more registers,
and the command runs in the next clock. The register file is read, or written, 4.0 to 6.0 core
cycles after the SPI edge (2.0 to 3.0 cycles to leave the synchronizer, then three stages). At
116.64 MHz that is at most 52 ns, well inside the 4 to 8 cycles of the interface document. The
answer (read data and an answer toggle) is loaded together. The SPI side synchronizes the answer
toggle on ``spi_sclk`` and loads the data into the MISO shift register at the 16th edge, once the
toggle has come back, so the crossing is qualified by a synchronizer on each side. At 10 MHz the
answer is ready about 90 core cycles before it is needed. An answer that has not come back by the
16th edge reads as zero, which cannot happen while ``spi_sclk`` is slower than the core clock.

The interface document gives the register map. These choices are made here:

* Reserved bits read 0, and only the defined fields are stored.
* IND_ADDR and IND_DATA0 to IND_DATA3 ignore writes while IND_BUSY is set, so that the word and
  address seen by the SRAM owner stay still for the whole access.
* IND_CMD with both READ and WRITE set, or neither, is ignored, and so is any command for MEM 12
  to 15.
* BIST_CTRL.START for MEM 12 to 15 is ignored.
* Indirect commands are served while BIST runs. On the SRAM under test the result is undefined,
  as the interface document says.
* The two halves of LINE_FREQ[k] take effect as each is written. Software changes them while the
  line is disabled or CORE_RESET is set.
* A read of a counter clears it when the command byte arrives, even if the master then ends the
  frame early.
* CNT_LOST adds the number of cells of the gap (ev_lost, 1 to 4) in one clock, with saturation.

The line configuration and IND_DATA registers are clock-gated, since they stand still once
written. The counters, IRQ_STATUS and the STAT registers see events every clock and are not.
``irq_n`` is registered and follows IRQ_STATUS one clock later.

Memory BIST
~~~~~~~~~~~

mbist runs March C- on the SRAM named by BIST_CTRL.MEM:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Each clock issues one access on the BIST bus (``bist_req``, ``bist_we``, ``bist_addr``,
``bist_data``, ``bist_check``). The bus signals leave mbist from registers, and ``bist_en`` stays
high for the whole test. The collar compares every read on its own three-clock pipeline, so reads
go out back to back and the controller never waits for data. A test of N words is 10 N accesses and
about 10 clocks more: 5,130 clocks (44 us) for the 512-word SRAMs and 2,570 for u_rxctx and
u_tsmap. The fail
flag of the selected SRAM is sampled 8 clocks after the last access, which leaves room for up to
four register stages that the bus may gain on its way to the wrappers. The flag then sets
BIST_CTRL.FAIL and the SRAM's bit in BIST_RESULT, and DONE rises, which sets IRQ_STATUS.BIST_DONE.
START clears DONE, FAIL and that SRAM's result bit.

START is taken only while CTRL.CORE_RESET is set and no test runs. Clearing CORE_RESET stops a
test in the next clock: ``bist_en`` falls, BUSY clears and DONE stays low. The datapath reset is
released two clocks after that through its reset synchronizer, so ``A_BIST_EN`` is low before
any functional access (review finding R12). The collars and the mem_arbiter instances must not be
held by the datapath reset, or neither BIST nor indirect access could run while CORE_RESET is set.

Verification
~~~~~~~~~~~~

The unit bench in ``tests/cell_fifo`` (``make -C tests/cell_fifo``, about 40 s with the build)
puts both FIFO directions at depths 1, 2 and 3 beside their UTOPIA ports, at eight ratios of the
UTOPIA clock to the core clock (25 MHz against 116.64 MHz, then 1:5 to 3:1). An ATM model and a
core model on either side apply random backpressure, and the bench checks every byte of every
cell in order. It also checks malformed cells and their count, the full rate of 53 clocks a cell,
and each reset case above: a reset in mid-cell on each side, the restarted ATM layer on both
ports, a build spoiled by a UTOPIA reset, and random resets in traffic followed by a burst that
must arrive exactly. A cell-in cell cut by either reset, or abandoned by the ATM layer before a
core reset, must count exactly once, and a whole cell held by the core across a UTOPIA reset must
not count. A monitor on each FIFO checks both STATUS outputs against the two resets. The bench replaces sync_2ff with a model in which a bit that changed in
the last cycle settles to the old or new value at random, so the bits of a pointer arrive up to
a cycle apart. A monitor checks that each synchronized pointer only ever shows its old value or
the next one.

A second bench of the whole chip (``tb/brodnica_ces_bist_tb.sv``) checks that BIST finds a
defective SRAM. We bind a small fault model into the kit's SRAM model and hold one read-data bit
of the SRAM under test at 0 or 1. The test with the fault must end with DONE and FAIL set and
that SRAM's bit alone in BIST_RESULT, and a clean test of the same SRAM must then read FAIL 0
and BIST_RESULT 0. The four cases are chosen so that a compare over part of the word, a fail flag
that is not sticky, or a flag sampled before the last read has drained would each fail the
bench.

.. list-table::
   :header-rows: 1

   * - MEM
     - SRAM
     - Bit
     - Stuck at
     - Reads taken by the fault
   * - 5
     - u_jb[5]
     - 0
     - 1
     - every read of the test (2,560)
   * - 10
     - u_rxctx
     - 37
     - 0
     - the five reads of word 165
   * - 11
     - u_tsmap
     - 15
     - 1
     - the last read of the March (word 255 in element 5)
   * - 9
     - u_ab[1]
     - 63
     - 1
     - the first read of the March (word 0 in element 1)

The bench runs 398 us of simulated time in about a second. The design's own bench may not reach
inside the chip, so this one is an extra bench of the sign-off: it counts for coverage and
mutants, but not at a release.
