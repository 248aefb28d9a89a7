AAL1 processing
---------------

The AAL1 datapath follows ITU-T Recommendation I.363.1 (B-ISDN ATM adaptation layer
specification: type 1 AAL) for structured and unstructured data transfer and SRTS. The reference
model in ``model/ces_model`` implements the rules of this section exactly, and the RTL must match
it cell for cell and byte for byte. The cell layout and the line framing are given in the
interface document. Where I.363.1 leaves a choice, the choice is stated here. The model's tests
run with ``python3 -m pytest tests/model`` in about 4 s, and ``tests/cases/gen_cases.py`` writes
the committed vectors in ``tests/cases`` from the model.

Sequence number protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The CRC-3 of the sequence number SN = {CSI, SC} is the remainder of SN x^3 divided by
x^3 + x + 1. For SN = 1 that is x + 1, so bits 7:1 of the header are 0001 011, and the parity bit
makes the byte 0x17. The sixteen headers are:

.. list-table:: SAR header byte for each SN
   :header-rows: 1

   * - SN
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - CSI = 0
     - 0x00
     - 0x17
     - 0x2D
     - 0x3A
     - 0x4E
     - 0x59
     - 0x63
     - 0x74
   * - CSI = 1
     - 0x8B
     - 0x9C
     - 0xA6
     - 0xB1
     - 0xC5
     - 0xD2
     - 0xE8
     - 0xFF

Each circuit keeps a correction mode or a detection mode. A restarted circuit checks every cell
in correction mode until a HUNT cell has been written. The receiver computes the CRC syndrome of
bits 7:1 and checks the parity of the whole byte:

.. list-table:: Header check
   :header-rows: 1

   * - Mode
     - Syndrome
     - Parity
     - Verdict
     - Next mode
   * - either
     - zero
     - good
     - valid
     - correction
   * - correction
     - non-zero
     - bad
     - single error, corrected from the syndrome
     - detection
   * - correction
     - zero
     - bad
     - parity bit in error, SN as received
     - detection
   * - correction
     - non-zero
     - good
     - invalid (two or more errors)
     - detection
   * - detection
     - any error
     -
     - invalid
     - detection

Over all 256 header bytes, correction mode finds 16 valid, 128 corrected and 112 invalid. This
covers every single-bit error of every SN, the parity bit included, and every double error is
invalid. ``tests/cases/sar_headers.hex`` lists the verdict for each byte. An invalid header
discards the cell, counts CNT_HDR_ERROR and leaves the sequence state as it was.

Transmit cells
~~~~~~~~~~~~~~

Segmentation numbers the cells of a circuit SC = 0, 1, ..., 7, 0, and so on. A structured circuit
of n slots carries one byte of each of its slots per frame, lowest slot first, so its structure is
n bytes and starts with the lowest slot. Because n is at most 31 and the SC = 0 cell holds 46
bytes after the pointer, the first structure start after the pointer is always in the same cell.
Every SC = 0 cell is therefore the P-format cell of its cycle, its offset is below n, and the
dummy pointer (127) is never sent.

.. list-table:: CSI and payload
   :header-rows: 1

   * - Circuit
     - SC = 0
     - SC = 1, 3, 5, 7
     - SC = 2, 4, 6
   * - structured
     - CSI 1, pointer and 46 bytes
     - CSI 0, 47 bytes
     - CSI 0, 47 bytes
   * - unstructured
     - CSI 0, 47 bytes
     - CSI = residue bit 3, 2, 1, 0, 47 bytes
     - CSI 0, 47 bytes

For example, a 7-slot circuit that starts on its lowest slot sends 46 + 7 x 47 = 375 bytes in each
cycle. Since 375 mod 7 = 4, the pointers of cycles 0 to 3 give offsets 0, 3, 6 and 2, and the
pointer bytes are 0x00, 0x03, 0x06 and 0x82 (bit 7 is the even parity).

SRTS residues
~~~~~~~~~~~~~

A free-running 4-bit counter advances on the network-clock enable, once in every 48 core cycles
(2.43 MHz). It is 0 when the core leaves reset. Each unstructured line samples the counter on
every 3,008th rising edge of ``line_rx_clk``. The sample is taken in the core cycle in which the
edge is seen, which the model puts three cycles after the edge (two synchronizer flops and the
edge detector). The RTL states its own latency, and ``srts.SYNC_LATENCY`` is set to match.

Since 3,008 bits are exactly eight 47-byte payloads, an unstructured circuit has one sample per
cell cycle. A cycle carries the last sample taken at or before the edge that completes its first
payload byte. When the circuit and the edge count start together, this is the sample that closed
the previous cycle's bits, and cycle 0 carries 0. Latching the residue at the line byte, not at
the cell build, means a late cell build cannot move a residue into the wrong cycle.

At a nominal 2.048 MHz, 3,008 bits are 171,315 core cycles, or 3,569.06 counter ticks. Since
3,569 mod 16 = 1, successive residues step by 1, and by 2 about once in 16 samples. At +50 ppm a
period is 8.6 cycles shorter, and the steps are 1 and, about once in eight samples, 0. On DS1 a
period is 4,734.1 ticks, so the residue steps by 14 or 15.

Receive acceptance
~~~~~~~~~~~~~~~~~~

Reassembly checks each cell in this order:

1. PTI 1xx: discarded and counted in CNT_OAM, before any lookup.
2. VCI lookup: circuit VCI[6:0] must have RX_ENABLE and the cell's VPI and VCI, else the cell is
   discarded and counted in CNT_MISINSERTED.
3. SAR header check in the circuit's mode, as above.
4. Sequence-number processing, then the pointer check on a structured SC = 0 cell.

CNT_RX_CELLS counts the cells whose payload is written (accepted in HUNT, or in SYNC with
d = 0 to 4).

Jitter buffer positions
~~~~~~~~~~~~~~~~~~~~~~~

We track each circuit by position, which counts its bytes from the start of the line's playout.
On a structured line, position p of an n-slot circuit is frame p / n, in the circuit's
(p mod n)-th lowest slot. Slot s of frame f is at byte 32 (f mod 128) + s of the buffer, which is
lane s mod 8 of word 4 (f mod 128) + s / 8. The frame count f is playout's count of the line's
transmit frames. The first frame that the line sends after CTRL.CORE_RESET is frame 1, and the
count carries on when the line is disabled and enabled again, so the first frame after the enable
takes the next number. On an unstructured line, position p is byte
p mod 4,096. The window of a circuit is what the buffer can hold, 128 n positions (structured) or
4,096 (unstructured).

The read position of a line is the next slot or byte that playout will send. For a circuit, the
first unplayed position follows from it (on a structured line, the frame times n plus the number
of the circuit's slots already sent in the current frame). A circuit starts at the start
position, (F + LINE_DELAY) n on a structured line, where F is the frame being sent (or the next
one between frames, and before the line's first request after a reset or an enable), and read
position + LINE_DELAY on an unstructured line. For example, a HUNT cell handled after
CORE_RESET but before the line has asked for its first byte, with LINE_DELAY 8, starts at
frame 9, eight frames after the first frame sent. LINE_FILL is the
frame of the next position to write less F (structured), or the next position to write less the
read position (unstructured). It reads 0 while the circuit hunts.

Sequence-number processing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The circuit is in HUNT after a restart (CTRL.CORE_RESET, underrun, overflow, two misinserted cells
in a row) and otherwise in SYNC. In SYNC, d = (SC - expected) mod 8.

.. list-table:: Sequence-number state table
   :header-rows: 1
   :widths: 10 26 48 16

   * - State
     - Cell
     - Action
     - Next
   * - HUNT
     - valid SN, payload fits
     - write at the start position, expected = SC + 1
     - SYNC
   * - HUNT
     - valid SN, payload does not fit
     - discard, CNT_OVERFLOW
     - HUNT
   * - SYNC
     - d = 0
     - write at the write position
     - SYNC
   * - SYNC
     - d = 1 to 4
     - CNT_LOST += d, write the payload after the gap, queue filler for the gap
     - SYNC
   * - SYNC
     - d = 5 to 7, first in a row
     - discard, CNT_MISINSERTED
     - SYNC
   * - SYNC
     - d = 5 to 7, second in a row
     - discard, CNT_MISINSERTED
     - HUNT
   * - SYNC
     - payload would overtake unplayed bytes
     - discard, CNT_OVERFLOW (lost cells stay counted)
     - HUNT
   * - either
     - invalid SN
     - discard, CNT_HDR_ERROR
     - unchanged

Any written cell ends a run of misinserted cells. An invalid header neither ends nor extends it.

On a structured circuit, a HUNT cell with SC = 0 and a good pointer of offset o other than 127
drops its first o mod n data bytes, which belong to a structure whose start was lost, so that the
structure start is written at the lowest slot of frame F + LINE_DELAY. Any other HUNT cell has its first byte
written at that lowest slot. If that byte is not really a structure start, the circuit stays out
of line until the pointer check realigns it, which takes two P-format cells (16 cells).

While a circuit hunts, its slots send 0xFF, and any bytes it had not yet played are dropped.
After a HUNT cell is written, the circuit's slots send 0xFF until playout reaches the start
position.

Lost cells and filler
~~~~~~~~~~~~~~~~~~~~~

Each lost cell is replaced by as many 0xFF bytes as it carried. That is 46 for an SC = 0 cell of a
structured circuit and 47 otherwise, so every later byte keeps its slot. For example, a 2-slot
circuit that loses its SC = 0 cell gets a 46-byte gap. A 47-byte gap would move every later byte
into the other slot, and the pointers would only realign it 16 cells later
(test_lost_pointer_cell_filler_is_46).

The payload after a gap is written at once and the filler is a queued job, which the RTL runs in
idle cycles of the jitter buffer. Every receive write, filler included, skips positions that
playout has already passed. The buffer addresses of those positions already hold positions one
window later (newer payload), which a late filler would otherwise overwrite
(test_late_filler_clipped_to_unplayed_frames). A restart drops the circuit's queued filler.

A one-slot circuit shows the limits. Each cell carries 47 frames and the buffer holds 128. A
47-byte HUNT cell fits only if LINE_DELAY <= 128 - 47 / n, which is 81 frames for n = 1. With
LINE_DELAY = 60 a cell normally arrives with 59 frames still to play. The circuit rides through one
lost cell: the next cell arrives 94 frames after the last, with 12 frames still to play, and the
47 filler frames and the payload fit. After two or three lost cells
the next cell arrives 141 or 188 frames later. Playout reaches the write position first, the
circuit underruns and sends 0xFF, and the next cell restarts it at the read position plus
LINE_DELAY. No filler is written, and every byte after the gap is sent whole and in order
(test_one_slot_losing_two_and_three_cells). If the cells come in a burst instead, the gap and
payload after two lost cells take 141 frames beyond the write position, more than the buffer
holds. The cell is discarded as an overflow, and the bytes already written stay as they are.

Pointer check
~~~~~~~~~~~~~

On a structured circuit in SYNC, the pointer of each SC = 0 cell is checked against the write
position b of the cell's first data byte. A pointer is good if its parity is even and its offset
o is 0 to 93 or 127. A HUNT cell's bad pointer also counts in CNT_POINTER.

.. list-table:: Pointer check
   :header-rows: 1
   :widths: 38 62

   * - Pointer
     - Action
   * - bad parity or offset 94 to 126
     - CNT_POINTER, forget any earlier mismatch
   * - 127 (dummy)
     - nothing (it is never sent here, and it carries no structure start)
   * - (b + o) mod n = 0
     - agrees, forget any earlier mismatch
   * - phase r = (b + o) mod n, not 0, first
     - CNT_POINTER, remember r, write as before
   * - phase r equal to the one remembered
     - CNT_POINTER, move b back by r bytes, so the structure start lands on the lowest slot

The two mismatches that realign must come from consecutive received P-format cells. A lost SC = 0
cell does not break the pair. Moving back by r bytes means the last r bytes written before this
cell are overwritten. A move behind the read position is clipped like any other write.

Overflow and underrun
~~~~~~~~~~~~~~~~~~~~~

A cell overflows if the last position of its payload (after any gap) is at or beyond the first
unplayed position plus the window. It is discarded, counted in CNT_OVERFLOW, and the circuit
restarts. A cell that ends exactly one position short of that fits, and the buffer is then full.
A write position that playout has already passed (an underrun not yet found) counts as an empty
buffer. For example, an unstructured circuit with LINE_DELAY = 4,049 takes its first cell
(bytes 4,049 to 4,095), and with LINE_DELAY = 4,050 the first cell overflows.

A circuit underruns when playout comes to a position at or beyond its write position. That slot
or byte and all after it send 0xFF, CNT_UNDERRUN counts once, and the circuit restarts. Filler
counts as written, so a gap that has been filled does not underrun.

Playout
~~~~~~~

Playout sends, for each slot of a structured line in turn, the E1 FAS or NFAS in slot 0, or 0xFF
for a slot that is not mapped, or for a circuit that is disabled, hunting, before its start
position or in underrun. Otherwise it sends the circuit's byte from the jitter buffer. A DS1 frame
starts with its F bit. An unstructured line sends its circuit's bytes in order under the same
rules. Software must not give E1 slot 0 to a circuit, because that slot is never played.

Clock recovery
~~~~~~~~~~~~~~

The NCO of line k adds FREQ = LINE_FREQ + correction to a 32-bit accumulator in every core cycle,
and ``line_tx_clk`` is the accumulator MSB through one register. One unit of FREQ is
116.64 MHz / 2^32 = 0.02716 Hz, which is 0.0133 ppm of E1 and 0.0176 ppm of DS1. The nominal words
0x047EB360 and 0x0363853B are 0.002 ppm and 0.009 ppm below 2.048 and 1.544 MHz.

The PI engine updates one line at a time with

    e = -err (SRTS) or +err (adaptive)

    integral = integral + e x 2^KI_SHIFT

    correction = integral + e x 2^KP_SHIFT

Both sums saturate at signed 32 bits. With LOOP_ENABLE = 0 no update runs, and the correction is
0. A positive e raises FREQ.

SRTS (unstructured line). The line's local residue samples the same counter on every 3,008th rise
of ``line_tx_clk``, and err = (received - local) mod 16 as a signed 4-bit value, positive when
the local clock is fast. Received residues are queued, four deep, and a residue that finds the
queue full is dropped. Each local sample takes the oldest queued residue and makes one update, and with
none queued there is no update. The loop therefore locks the phase of the local samples to the
far end's, modulo the 16 ticks (6.6 us) of the counter.

Adaptive (structured line). Every 128 played frames (16 ms) err = LINE_FILL of REF_CIRCUIT less
LINE_DELAY, positive when the local clock is slow.

The model's lock test (``tests/model/test_clock_recovery.py``) runs these loops from nominal FREQ
against a far end 50 ppm off, with the real integer arithmetic of the NCO and counter. The SRTS
case sends the residues 2 ms after their cycle ends. The adaptive case uses a 31-slot (E1) or
24-slot (DS1) reference circuit and LINE_DELAY = 32, and each cell arrives 1 ms after its last
frame plus a uniform delay variation of up to 0.5 ms (order kept). We call the loop locked from
the time after which the integral alone stays within 1 ppm (SRTS) or 2 ppm (adaptive) of the far
end.

.. list-table:: Lock with CR_GAIN = 0x001A (KP_SHIFT 10, KI_SHIFT 1)
   :header-rows: 1

   * - Test
     - Far end
     - Locked after
     - Mean error once settled
     - Peak error after lock
     - err after lock
   * - test_srts_locks_e1
     - E1 +50 ppm
     - 2.9 s
     - -0.004 ppm (5 to 10 s)
     - 13.9 ppm
     - within 1 tick
   * - test_srts_locks_ds1
     - DS1 -50 ppm
     - 3.9 s
     - -0.008 ppm (5 to 10 s)
     - 18.5 ppm
     - within 1 tick
   * - test_adaptive_locks_e1
     - E1 +50 ppm
     - 62 s
     - -0.18 ppm (100 to 150 s)
     - 41.4 ppm
     - within 3 frames, fill 29 to 36
   * - test_adaptive_locks_ds1
     - DS1 -50 ppm
     - 82 s
     - +0.08 ppm (100 to 150 s)
     - 55.2 ppm
     - within 3 frames, fill 28 to 35

The tests require lock within 4 s and 5 s (SRTS) and 80 s and 100 s (adaptive), and a mean error
below 0.05 ppm (SRTS) and 0.5 ppm (adaptive). The peak error is the proportional step. Each unit
of err moves FREQ by 2^KP_SHIFT, which is 13.6 ppm (E1) or 18.0 ppm (DS1) at KP_SHIFT 10. In
lock, err moves between neighbouring values, so the transmit clock carries that step as wander.
The adaptive err is in whole frames and also sees the cell delay variation, so it swings by up to
three frames and its wander is three times larger.

CR_GAIN is one register for all lines, and 0x001A serves both loop types on both line rates, so
it is the reset value. The earlier reset value 0x0084 (KP_SHIFT 4, KI_SHIFT 8) does not lock in
these runs. SRTS on E1 rings, with peaks of 60 ppm after 5 s, and never settles within 1 ppm in
10 s. SRTS on DS1 slips (err reaches -8) and runs away by thousands of ppm, and the adaptive loops
swing by about 430 ppm (E1) and 780 ppm (DS1). We changed the reset value after RTL freeze for
that reason. Software may still write CR_GAIN before it sets LOOP_ENABLE, for instance to trade
lock time against wander.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model works cell by cell and byte by byte with no core-cycle timing. In particular:

* Filler runs straight after the cell that queued it. The RTL runs it later, in idle cycles, and
  the clip rule covers the difference.
* The context words, their running-state layout and the SPI and BIST access to the SRAMs are not
  modelled. Nor are counter saturation at 16 bits, interrupts, or the 16-bit register view.
* Segmentation starts from a circuit's byte stream. The timeslot map, the 56-byte assembly ring,
  the ready map and its rate order, and CNT_TX_OVERRUN are not modelled. ``deframe`` only cuts
  frames at the first ``line_rx_sync``.
* SRTS sample times depend on the assumed three-cycle edge latency. The clock-recovery engine's
  turn-taking delay is taken as zero.
* The adaptive lock simulation counts bytes per cell and frames per update. It does not use the
  jitter buffer model, and a cell is complete when the frame of its last byte ends.
* Signalling (CAS) and partially filled cells are outside the design.
