Receive path
------------

The receive path turns cells from the cell-in FIFO into line bytes. It holds the eight jitter
buffers u_jb[0..7] (512 x 64) and the receive context u_rxctx (256 x 64), each behind its own
mem_arbiter, and five units of its own. Reassembly (reassembly) handles one cell at a time and
writes its payload into the line's jitter buffer. The filler (filler) writes 0xFF into the gaps
that lost cells and restarts leave, in idle cycles of the jitter buffer. Eight playout units
(playout), one beside each jitter buffer in generate block g_jb[k], answer the transmitters' byte
requests. The slot lookup (slot_lookup) is shared by the eight playout units and decides whether
a byte plays. Two write stages (jb_write_stack, g_stack[0] for lines 1 to 4 at the west stack and
g_stack[1] for lines 5 to 8 at the east stack) give the write bus its register at each stack.

The rules that decide what is written and played are those of the AAL1 section. This section
gives the pipelines, the memory traffic and what happens where requests meet.

.. list-table:: receive_path ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, datapath reset (chip reset or CTRL.CORE_RESET), scan shift enable
   * - ``chip_rst_n``
     - in
     - core chip reset alone, for the SRAM wrappers, arbiters and indirect access, so that SPI
       and BIST reach the SRAMs while CORE_RESET is set
   * - ``in_cell_valid``, ``in_word_sel``, ``in_word``, ``in_cell_pop``
     - in, out
     - head of the cell-in FIFO
   * - ``line_cfg``, ``line_delay``
     - in
     - LINE_CFG and LINE_DELAY of every line
   * - ``tx_byte_req``, ``tx_slot``, ``tx_frame_start``, ``tx_byte_valid``, ``tx_byte``
     - in, out
     - playout byte service for line_timing
   * - ``rx_rts_valid``, ``rx_rts``
     - out
     - received SRTS residue of each unstructured line
   * - ``line_fill``
     - out
     - LINE_FILL of each line, registered
   * - ``ts_req``, ``ts_addr``, ``ts_gnt``, ``ts_rvalid``, ``ts_rdata``
     - out, in
     - timeslot map lookups, served by transmit_path
   * - ``ev_*``, ``rx_cycles_valid``, ``rx_cycles``
     - out
     - event pulses for the counters, and the handling time of each cell
   * - ``ind_*``
     - in, out
     - SPI indirect access to MEM 0 to 7 and 10
   * - ``bist_*``
     - in, out
     - BIST bus and the fail flags of u_jb[0..7] and u_rxctx

Reassembly
~~~~~~~~~~

Reassembly is a sequencer that takes the next cell only after it has popped the last one. It
reads the cell from the FIFO a word at a time through ``in_word_sel``, so it keeps no copy of the
cell beyond the word it is working on. A cell starts in the first cycle in which
``in_cell_valid`` is high and reassembly is idle, except the cycle right after a pop, when the
FIFO head is still moving. Word 0 is taken in that cycle, and a cell with PTI 1xx is popped in
the next.

.. list-table:: Structured cell, accepted
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - header word taken, PTI checked, read of context word 2c requested, SPI held off u_rxctx
   * - 1, 2
     - reads of words 2c and 2c + 1 granted (reassembly has the first port)
   * - 4
     - word 2c: RX_ENABLE, VPI/VCI, line, slot mask and its slot count n
   * - 5
     - word 2c + 1 and the circuit's restart flag as it was in cycle 4: SAR header check, d,
       HUNT or SYNC, division tables for n
   * - 6
     - position after the gap of d lost cells (frame and slot index), population counts of
       the mask's halves and quarters
   * - 7
     - pointer check, realignment, or the bytes dropped by a HUNT cell
   * - 8
     - first half of the slot select, overflow test
   * - 9
     - slot of the start position, walker loaded, filler job range taken
   * - 10 to 56
     - one payload byte per cycle into the stack register (46 for a P-format cell); the
       filler job is queued in cycle 11
   * - 57
     - word 2c + 1 written back, cell popped, SPI released

The line's LINE_CFG.STRUCTURED decides how a cell is handled and how the buffer is laid out, and
the STRUCTURED bit of context word 2c is not used. A circuit on a structured line whose slot mask
has no bit or all 32 bits set cannot be laid out, and its cells are counted as misinserted.

The gap advance needs 47d mod n and 47d / n. We keep them as a constant table over d and n. A cell
that follows lost cells spends two cycles on the gap, the first to look the table up and form the
frame sums, the second to add the slot index and wrap it at most twice, so every later cycle of such
a cell comes one cycle later than in the table above (58 cycles to the pop). The slot that holds
slot index i of a circuit is found by a binary search over the population counts of the mask halves,
quarters and so on, split over cycles 8 and 9. During the payload, the walker steps to the next set
bit of the mask for each byte and to the lowest set bit, with the frame advanced, after the
circuit's highest slot.

A pointer of n or more (up to 93) is reduced modulo n by four extra cycles of restoring division
before cycle 7. Segmentation never sends one, because the first structure start is always within
the first n bytes. A HUNT cell that drops bytes loads its first payload word in one extra cycle.
The longest structured cell therefore takes 61 cycles from its first cycle to the pop (a P-format
cell after lost cells with a pointer to reduce), an ordinary P-format cell 56 and any other 57.

On an unstructured line the payload goes as masked words. The start byte's offset o within its
word sets a byte rotation of the cell words. The walker keeps the previous and the current cell
word and writes ceil((o + 47) / 8) words, the first masked from lane o and the last up to lane
(o + 46) mod 8. An unstructured cell is popped at cycle 15 or 16. A cell that is discarded
(misinserted, header error, sequence count 5 to 7 ahead) is popped at cycle 7, an overflowing
cell at cycle 8 (unstructured) or 10 to 14 (structured), and an OAM cell at cycle 2.

``rx_cycles`` is the number of cycles from the cell's first cycle to the cycle of
``in_cell_pop`` (57 for the cell above), and ``rx_cycles_valid`` pulses with the pop. A cell of
the FIFO is therefore handled within 64 cycles in every case except the filler queue stall
described below.

.. list-table:: Receive running state (context word 2c + 1)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - WRITE
     - next position to write: frame (11:5) and slot (4:0) on a structured line, byte on an
       unstructured line
   * - 16:12
     - INDEX
     - slot index of WRITE among the circuit's slots (structured)
   * - 19:17
     - EXPECTED
     - expected SC
   * - 20
     - SYNC
     - 1 in SYNC, 0 in HUNT
   * - 21
     - DETECT
     - 1 in detection mode
   * - 22
     - MISINSERTED
     - the last cell was discarded as misinserted
   * - 23
     - PHASE_VALID
     - a pointer mismatch is remembered
   * - 28:24
     - PHASE
     - the remembered pointer phase r
   * - 29
     - RTS_INTACT
     - every cell of the current SRTS cycle from SC = 1 has arrived in order
   * - 33:30
     - RTS
     - received residue bits so far, bit 3 from SC = 1
   * - 34
     - LAP
     - bit 12 of WRITE's position (bit 7 of its frame count on a structured line)
   * - 63:35
     - reserved
     - written 0

Software writes the whole word 0 when it enables a circuit, which reads as HUNT. The restart
flags are 128 flops, one for each circuit. A flag is set by CTRL.CORE_RESET (all of them), by the
circuit's underrun, by an overflow and by a second misinserted cell in a row, and it is cleared
when a HUNT cell has been written. While it is set, reassembly takes word 2c + 1 as if it were
0, and the slot lookup plays the circuit's slots as 0xFF. That is why the running state in the
SRAM needs no clearing after a datapath reset.

A received SRTS residue is put together from the CSI bits of SC = 1, 3, 5 and 7 and goes out on
``rx_rts_valid[line]`` with the SC = 7 cell, if every cell from SC = 1 on was written with no gap
and no restart between. Otherwise the cycle's residue is not sent.

Filler
~~~~~~

A written cell queues a filler job when it followed lost cells (the gap between the old write
position and the payload) or was a HUNT cell (the range from the read position to the start
position). A job holds the circuit, line, start position and length, and the queue holds four. The
filler takes the oldest job, reads word 2c of the circuit for its slot mask (structured lines), and
moves the start up to the line's read position if playout has already passed it, or drops the
job if playout has passed all of its range. That takes three
cycles: one to sample the read position, one for its distance from the start and one to choose the
start and count the frames or words. It then writes 0xFF with byte masks: on a structured line one
write per word that holds a slot of the circuit in each frame of the range, with the first and last
frames masked to the range, and on an unstructured line one write per word.

Filler writes go through a two-entry buffer at the stack and take the jitter buffer's last port,
so they only use cycles that reassembly and playout leave. The filler holds two credits for each
stack buffer and can issue a write every cycle. A 47-frame gap on a one-slot circuit takes 47
writes, and a HUNT job on a 31-slot circuit with LINE_DELAY = 120 takes 480.

A job stays in the queue until its last write has been granted. While it is there, the slot
lookup plays every position of its range as 0xFF, whether or not the filler has reached it, so
the moment at which the filler runs is never seen at the line. A restart of the circuit (underrun,
overflow, second misinserted cell) and a new HUNT job of the circuit drop its older jobs. A job
that is dropped while it runs stops issuing writes and leaves the queue when its last write has
been granted.

Take a one-slot circuit with its next write position at frame 0 that loses one 47-byte cell. The
gap is frames 0 to 46 and the payload goes to frames 47 to 93 at once. The filler later writes
only the frames of the gap from the read position on. If playout has reached frame 20 by then,
it writes frames 20 to 46, and the frames before 20, whose buffer words already belong to frames
128 to 147, are left alone. With two or three cells lost the next cell either finds the circuit
in underrun and restarts it, or (in a burst) overflows, as the AAL1 section works out. So the
payload never wraps into its own gap.

Reassembly stalls in cycle 9, with the context held, when a cell needs a job and the queue is full.
The gap of up to four lost cells needs at most 188 filler writes, which finish within about one cell
time at the full UTOPIA rate. So the queue fills only after several HUNT cells of large circuits
with a long LINE_DELAY in a few cell times, for instance after CTRL.CORE_RESET with 31-slot circuits
at LINE_DELAY = 120 on several lines. That restart transient is the one case in which a cell can
take longer than 64 cycles. With such circuits on all eight lines and their HUNT cells back to
back, the fifth to eighth cells took 76, 800, 972 and 969 cycles (tests/rx_cell_time on the
testbench's repairs run). With 2-slot circuits at LINE_DELAY = 64, as in the peak workload, a HUNT
job takes at most 128 writes and the queue does not fill.

Playout and slot lookup
~~~~~~~~~~~~~~~~~~~~~~~

Each playout unit keeps its line's read position. On a structured line the frame counter
advances on a request with ``tx_frame_start``, and the requested byte is slot ``tx_slot`` of that
frame. On an unstructured line each request takes the next byte. The read position given to
reassembly and the filler is the next slot or byte to play: after slot s of frame f it is slot
s + 1 of frame f, or slot 0 of frame f + 1 after the frame's last slot (31 on E1, 23 on DS1).
Each playout unit keeps its own copy of the line's STRUCTURED and E1 bits, one cycle behind
LINE_CFG.

A request starts two things at once. The playout unit looks for the byte's word in its one-word
cache and reads it from the jitter buffer if it is not there, and it asks the slot lookup about
the slot. After it has sent the last byte of a word, it reads the next word ahead (the first word
of the next frame after a frame's last word), so a read is rarely waited for.

The cache is kept up to date from registered copies of the writes to its jitter buffer, never
from the arbiter's outputs, which would put the whole grant decision in front of the cache.

.. list-table:: Writes seen by a playout cache
   :header-rows: 1
   :widths: 18 47 35

   * - Write
     - Seen
     - Effect on the cached word
   * - reassembly
     - in its grant cycle, from the stack register, which the arbiter never refuses
     - bytes merged
   * - filler
     - one cycle after its grant, from the stack buffer entry that was granted, which the
       filler cannot refill before the third cycle after the grant
     - word dropped and read again when it is wanted
   * - SPI
     - one cycle after its grant, from the grant registered beside the arbiter and IND_ADDR,
       which stays put until the access is done
     - word dropped and read again when it is wanted

A reassembly write granted while the cache's own read is on its way (in the three cycles after
the read's grant) is noted per byte and laid over the read data when that arrives, and a filler
or SPI write in that time makes the returning word invalid. Because filler and SPI writes are
seen one cycle late, no byte is answered from the cache in a cycle in which one of them hits the
cached word, so an answer always holds every write granted before its own cycle. A filler job
hits the cached word at most once, so the extra reads are few. Dropping the word instead of
merging 0xFF keeps the filler's data out of the eight caches.

The slot lookup takes one request per grant of the timeslot map in round robin, reads the map
entry (``32 x line + slot``, slot 0 on an unstructured line), then reads words 2c and 2c + 1 of
the circuit from u_rxctx on its second port, again in round robin. A byte plays from the buffer
when the slot is VALID, the circuit has RX_ENABLE, its restart flag is clear, no queued filler
job covers the position, and the position is before WRITE. A position at or beyond WRITE is the
underrun: ``ev_underrun`` pulses, the restart flag is set and the byte and all after it send
0xFF. The lookup also needs SYNC set in word 2c + 1, so that a circuit whose running state
software has zeroed sends 0xFF and counts no underrun until its first cell. Otherwise the byte
is 0xFF.

Positions in the read position, WRITE and the filler jobs carry one bit more than the buffer
address, the lap: bit 7 of the frame count on a structured line, bit 12 of the byte count on an
unstructured one. A structured position is then the 13-bit number 32 f + s, for slot s of frame
f mod 256. A position is before WRITE when WRITE less the position, modulo 8,192, is 1 to 4,096,
and at or beyond it otherwise. That tells a full buffer (WRITE exactly one window ahead) from an
empty one, and it still finds the underrun when playout has skipped past WRITE, as after a line
is disabled in WRITE's frame and enabled again. For example, a one-slot circuit on slot 31 whose
WRITE is slot 31 of frame 152 plays slot 31 of frame 24 (4,096 positions ahead) and underruns at
slot 31 of frame 152.

The restart flag counts as set when it is set in the cycle the word 2c + 1 read is granted or
in the cycle the word returns. A HUNT cell's flag reads clear from the cycle in which its
write-back is granted, a cycle that reassembly's first port keeps for itself. A lookup that read
the old word 2c + 1 was therefore granted while the flag was still set, and never plays or
underruns on a stale WRITE.

With the map port granted at once, a request is answered 17 to 20 cycles after it arrives. With all
eight lines asking in the same cycle, the last waits for 16 context reads, about 36 cycles in all. A
miss that waits for a 47-cycle reassembly burst is answered in about 55 cycles. Both are inside the
64 cycles that line_timing allows, provided transmit_path grants the map port within a few cycles. A
line must not ask again before its previous byte has been answered, which holds because bytes are at
least 448 cycles apart.

LINE_FILL is updated whenever the line's reference circuit (structured) or its circuit
(unstructured) has a byte looked up. It is WRITE's frame less the frame being played, or WRITE
less the next byte to play, and 0 while the circuit hunts, is in restart or disabled, or has
reached WRITE. A full structured buffer reads 128.

Memory traffic
~~~~~~~~~~~~~~

.. list-table:: Arbiter ports, first port first
   :header-rows: 1
   :widths: 18 82

   * - SRAM
     - Ports
   * - u_jb[k]
     - reassembly writes from the stack register (never refused), playout reads, filler writes
       from the stack buffer, then SPI indirect access
   * - u_rxctx
     - reassembly (reads of words 2c and 2c + 1, one write-back, with hold_spi from the first
       read to the write-back), slot lookup reads, filler mask reads, then SPI indirect access

Every arbiter's requests come from flops beside it. The stack register keeps one valid flop for
each jitter buffer, and the SPI indirect request is copied into a pending flop for each memory
(u_jb[0..7] and u_rxctx) that its grant clears. A new indirect access opens only while
``ind_req`` is high and no access is in progress, and the logic stays closed until the cycle
after ``ind_done``, by which time the master has dropped ``ind_req``, so the one-cycle-late copy
never starts a second access. The grant is registered beside the arbiter before it completes a
write. An indirect write is therefore done two cycles after its grant, and a read four cycles
after it, with the word taken from the memory that returns it.

Per cell, reassembly makes two context reads and one context write, and up to 47 jitter buffer
writes (structured) or 7 (unstructured). Each played byte costs one map read and two context
reads, and every eighth byte of a line one jitter buffer read. For eight E1 lines and cells at the
full UTOPIA rate that is about 700 context accesses per 125 us frame (14,580 cycles), 5% of
u_rxctx.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SPI indirect access to u_rxctx while reassembly handles a cell
     - The access waits until the write-back of word 2c + 1 has been granted, so an SPI write
       lands after it and takes effect from the circuit's next cell.
   * - SPI indirect access to u_rxctx against a slot lookup or filler read
     - The lookup and the filler go first, and the SPI access takes the next free cycle. A read
       before an SPI write sees the old word.
   * - SPI indirect access to u_jb[k] against reassembly, filler and playout
     - The SPI access takes an idle cycle. Against a datapath write to the same word the order
       is free. A playout cache holding that word drops it and reads it again.
   * - Reassembly and filler writing the same jitter buffer word
     - The byte masks are disjoint (payload and gap never share a position), and both writes
       land.
   * - Playout read and a write to the same word in the same cycle
     - Only one is granted. A reassembly write granted after the read is merged into the
       returned word, and a filler or SPI write makes the word be read again.
   * - Underrun found by the lookup while reassembly handles a cell of the same circuit
     - The restart flag is taken as it was in cycle 4. If the underrun comes later, the cell is
       still written as a SYNC cell and the circuit restarts from its next cell. The overflow
       test takes a WRITE that the read position has passed as an empty buffer, so such a cell
       is never counted as an overflow. A circuit in
       HUNT has its flag set already, so no underrun is found for it.
   * - Filler job dropped while its writes are in the stack buffer
     - The writes in the buffer still land, and the job leaves the queue when they have.

CTRL.CORE_RESET
~~~~~~~~~~~~~~~

CTRL.CORE_RESET resets every flop of reassembly, the filler queue, the slot lookup, the playout
units and the stack registers, and sets all 128 restart flags. The SRAMs, their wrappers and
arbiters, and the indirect access logic run on ``chip_rst_n`` and stay up, so software and BIST
can reach u_jb and u_rxctx while CORE_RESET is set, with no wait. Word 2c + 1 keeps what it held,
and the restart flags make reassembly ignore it. The first valid cell of every circuit after the
reset is therefore a HUNT cell, written at the read position plus LINE_DELAY, and the filler job
it queues covers the stale bytes before it. A cell that reassembly was handling when the reset
came is not written back. What becomes of it in the cell-in FIFO is set by the FIFO's reset
rules in the interface document.

Size
~~~~

Synthesized alone with yosys (read_slang, ``synth -flatten``, then mapped to the SG13G2 cells at
the slow corner), receive_path has about 22,000 cells, 4,300 of them flops, before scan
insertion. About 8,000 of those cells are the nine SRAM wrappers and arbiters. The largest own
parts are reassembly (about 6,000 cells), the eight playout units (about 720 each), the filler
(1,800) and the slot lookup (1,350). These are estimates from synthesis alone, not placed
figures.

Every register-to-register path of the unit stays within 5.5 ns of logic in a static timing
analysis of that netlist at the slow corner without wires, after buffering for fanout. That
leaves about 2.8 ns of the 8.57 ns period for the wire from the centre column to a jitter
buffer's channel and for clock skew.
