Line timing
===========

The line timing subsystem (``line_timing``) holds everything that runs at the
pace of the eight DS1/E1 lines. Each line has a line port (``line_port``), an
NCO (``nco``) and an SRTS unit (``srts``) in ``g_line[k]``, and one clock
recovery engine (``clock_recovery``) serves all eight. Everything runs on the
core clock. The received line clocks are sampled through synchronizers and are
never used as clocks, and the transmit clocks are register outputs. The
subsystem has no SRAM, so it makes no memory accesses.

The line mode comes from LINE_CFG[k] (ENABLE, E1, STRUCTURED, LOOP_ENABLE).
Software changes E1 and STRUCTURED only while ENABLE is 0. ENABLE, E1 and
STRUCTURED are registered once more in ``g_line[k]`` beside the line's port,
NCO and SRTS unit, so a change reaches them one core cycle after it reaches
``line_timing``. The register file sits in the centre column and line ports
5 to 8 at the east edge, and the extra register keeps that wire out of the
port logic. Clock recovery reads LINE_CFG directly.

Line port
---------

Receive
~~~~~~~

``line_rx_clk``, ``line_rx_data`` and ``line_rx_sync`` each pass a two-flop
synchronizer. A rising edge of the synchronized clock is found by comparing it
with its value one cycle earlier, and in that cycle the synchronized data and
sync bits are taken. Data and sync change on the falling edge, at least 28
core cycles away, so the two synchronizers never disagree about which bit
belongs to an edge. The edge is seen two to three core cycles after the pin.

Bits are shifted in MSB first, and every eighth bit completes a byte.

.. list-table:: Receive byte assembly
   :header-rows: 1

   * - mode
     - framing
     - slot numbers
   * - E1 structured
     - a bit with sync high is bit 7 of slot 0
     - 0 to 31
   * - DS1 structured
     - a bit with sync high is the F bit and is dropped, the next bit is bit 7 of slot 0
     - 0 to 23
   * - unstructured
     - sync ignored, bytes in arrival order from the first edge after ENABLE (after a reset,
       a clock already high counts as an edge)
     - always 0

In structured mode no byte is delivered until the first sync. After that the
slot counter runs on by itself (on DS1 it skips one bit, the F bit, after slot
23), and every sync restarts the frame at slot 0 and discards a partly
assembled byte. A missing sync therefore changes nothing, and a sync in a new
position realigns at once. E1 slot 0 is delivered like any other slot, and the
timeslot map decides whether it belongs to a circuit.

A completed byte is placed in ``rx_byte`` with ``rx_slot`` and
``rx_byte_valid`` is set. It stays until ``rx_byte_ack``. Segmentation must
acknowledge within one byte time (456 core cycles on E1, 604 on DS1),
because the next byte replaces an unacknowledged one.

Transmit
~~~~~~~~

``line_tx_clk`` is the NCO's accumulator MSB, registered once more in the
line port. A second register gives its value one cycle earlier, so a fall of
``line_tx_clk`` is seen in the cycle after it happens, and in that cycle the
next bit is loaded into the ``line_tx_data`` register. Data therefore changes
one core cycle after the clock falls and half a line clock period (at least
28 cycles) before the far end samples it on the rising edge. This is what the
3-cycle multicycle on the line outputs relies on, and the assertion
``a_tx_data_after_fall`` in ``line_port`` checks it in every simulation. It
fails when ``line_tx_data`` changes in any cycle other than the one just
after a fall of ``line_tx_clk``, or when ``line_tx_clk`` rises within four
cycles before or after the change.

The serializer holds the byte in flight in a shift register and sends bit 7
first. When the last bit of a byte goes out, the next byte is loaded from one
of three sources:

* the framing byte, in E1 structured mode for slot 0: FAS (0x9B) in even
  frames and NFAS (0xDF) in odd frames,
* the byte that playout returned for that slot,
* 0xFF when playout has not returned it.

In DS1 structured mode the F bit goes out between slot 23 and slot 0, from
the 12-frame pattern 1,0,0,0,1,1,0,1,1,1,0,0. Frames are numbered from 0 after
ENABLE, so the first frame carries FAS (E1) or F bit 1 (DS1). Unstructured
lines send the playout bytes back to back with no framing.

.. list-table:: Transmit frame
   :header-rows: 1

   * - mode
     - bits per frame
     - bytes requested from playout
   * - E1 structured
     - 256
     - slots 1 to 31
   * - DS1 structured
     - 193
     - slots 0 to 23
   * - unstructured
     - none
     - every byte

Playout requests
~~~~~~~~~~~~~~~~

The byte for a slot is requested one cycle after the previous slot's byte is
loaded, so the request leads its use by eight bit times (456 core cycles on
E1, 604 on DS1). Playout answers within 64 cycles. ``tx_byte_req`` is a
one-cycle pulse, and ``tx_slot`` and ``tx_frame_start`` are held from the
request until the next one. ``tx_frame_start`` is set with the first
requested slot of every frame, which is slot 1 on E1 and slot 0 on DS1. On
unstructured lines ``tx_slot`` and ``tx_frame_start`` are 0. A line port never
has more than one request open.

The first byte after ENABLE is a filler of 0xFF, during which the request for
the first slot is made. A far end that samples from the first rising edge of
``line_tx_clk`` sees one more bit before the filler, the level that
``line_tx_data`` held until then (0 after reset).

If the answer has not arrived when its byte is loaded, 0xFF is sent and the
answer is thrown away when it comes. The request for the following slot then
waits for that late answer, so a late answer costs exactly one byte as long as
it arrives more than 64 cycles before the following byte is loaded.

NCO
---

The NCO adds its 32-bit frequency word to a 32-bit phase accumulator every
core cycle, so its MSB, and with it ``line_tx_clk``, runs at

.. math::

   f_{tx} = \mathrm{word} \cdot \frac{116.64\ \mathrm{MHz}}{2^{32}}

One LSB is 0.0272 Hz, which is 0.0133 ppm of E1 and 0.0176 ppm of DS1.

.. list-table:: Nominal words
   :header-rows: 1

   * - line
     - LINE_FREQ
     - output
     - core cycles per bit
   * - E1
     - 0x047EB360
     - 2,047,999.996 Hz
     - 56.95
   * - DS1
     - 0x0363853B
     - 1,543,999.987 Hz
     - 75.54

The edges of ``line_tx_clk`` fall on core clock edges, so they carry up to one
core cycle (8.57 ns) of jitter, 1.8% of an E1 bit.

The accumulator is a closed one-cycle loop through a hand-written Brent-Kung
adder (eight levels of carry merge, fanout two). The prefix generate nets carry
a ``keep`` attribute, because an area-driven mapping otherwise folds the tree
into a carry chain of about 35 gates (6.2 ns at the slow corner before wiring).
With the nets kept, the loop maps to 14 to 21 gates and 2.5 to 4.4 ns before
wiring, depending on the mapping script, inside the 8.3 ns that the loop has. The
frequency word register sits beside the adder and is loaded through a clock
gate when clock recovery sends the line's word, once every 64 cycles. While
ENABLE is 0 the accumulator is held at 0 and ``line_tx_clk`` stays low.

SRTS
----

One counter in ``line_timing`` divides the core clock by 48 into the network
clock enable (2.43 MHz), and a free-running 4-bit counter counts those
enables. Every SRTS unit samples that counter. A unit is active while its line
is enabled and unstructured, and is cleared otherwise.

* The transmit residue is sampled every 3,008 rising edges of the received
  line clock and goes to segmentation on ``rts_tx`` with a one-cycle
  ``rts_tx_strobe``.
* The local residue is sampled every 3,008 rising edges of ``line_tx_clk``.
* Residues from the far end (``rx_rts_valid``, ``rx_rts``) enter a queue of
  four entries.

Each local residue takes the oldest queued received residue and gives the
error (received minus local) modulo 16, read as a signed value from -8 to 7.
The error waits for clock recovery's next turn of that line, at most 64
cycles. On E1, 3,008 bits are 1.469 ms and 3,569.06 network clocks, so one
error is produced about every 171,000 core cycles.

A received residue that finds the queue full is dropped, and a local residue
that finds it empty gives no error. Both sequences come at the same mean rate,
so the queue only takes up their offset at start-up and the wander from cell
delay variation, up to three periods. A fixed pairing offset adds a constant
to the phase, which the loop removes. A change of the pairing by one period
steps the error by the residue increment per period (3,569 mod 16, one unit on
E1), which the loop removes like any phase step.

Clock recovery
--------------

The engine gives each line a turn of eight cycles in the order 0 to 7, so
every line is served once every 64 cycles. A turn does no work on the loop
unless the line has a new error, but its NCO word is rewritten every turn, so
a change of LINE_FREQ or CR_GAIN reaches the NCO within 68 cycles plus the
register write time.

The engine has one 16-bit adder with a registered carry. Each 32-bit sum of
a turn takes two cycles: the low half and its carry are registered in the
first, and the high half, the saturation and the result follow in the
second. A full 33-bit add with saturation and the fanout to the eight lines'
state took about 6 ns at the slow corner before wiring, too much for a unit
placed in the south of the centre column with its inputs from all over the
core. Split, the longest path is about 4.1 ns.

.. list-table:: Turn of line k
   :header-rows: 1

   * - phase
     - work
   * - 0
     - take the SRTS error or the fill flag, load fill and LINE_DELAY (structured) or the negated SRTS error into the adder registers
   * - 1
     - error = fill - LINE_DELAY, signed 13 bits, shifted by KI_SHIFT; read the integral
   * - 2
     - integral + (error << KI_SHIFT), low half
   * - 3
     - high half and saturation give the new integral; shift the error by KP_SHIFT
   * - 4
     - write the integral and the error back; correction = integral + (error << KP_SHIFT), low half
   * - 5
     - high half and saturation give the correction; read LINE_FREQ
   * - 6
     - word = LINE_FREQ + correction (modulo 2^32), low half
   * - 7
     - high half; the word goes to the NCO, which loads it at the start of the next turn

The error comes from the SRTS unit on an unstructured line and from the fill
of the line's reference circuit on a structured line. The fill error is
taken once every 128 transmit frames of the line (16 ms), counted from the
moment the loop is enabled. A positive SRTS error means the local clock is
fast and a positive fill error means it is slow, so the SRTS error is negated
and both then raise the word when positive.

Between updates the proportional term keeps the last error, so the word
stays at LINE_FREQ + integral + (last error << KP_SHIFT). The integral and
the correction saturate at the signed 32-bit limits. While LOOP_ENABLE or
ENABLE is 0 the integral and the last error are cleared, so the word is
exactly LINE_FREQ.

For example, with CR_GAIN = 0x6B (KP_SHIFT 11, KI_SHIFT 6) and a reference
circuit 3 frames above LINE_DELAY, the first update sets the integral to 192
and the word to LINE_FREQ + 192 + 6,144, and the second to LINE_FREQ + 384 +
6,144.

The integral and last error of each line (45 bits) are written only at an
update, or once when the loop is switched off, through a clock gate per line.
They are written in phase 4 from the accumulator register, so the wide state
write hangs off a flop and not off the adder. The line select drives 8-to-1
multiplexers over about 150 bits of inputs and state, so its fanout needs a
buffer tree. That is why the selected fill and delay are registered in phase 0
and subtracted only in phase 1.

Gains
~~~~~

Per update, the proportional and integral gains of the loop are
Kp = 2^KP_SHIFT · g and Ki = 2^KI_SHIFT · g, where g is the phase that one
LSB of the word moves in one update period, in units of the error. The damping
is Kp / (2 · sqrt(Ki)).

.. list-table::
   :header-rows: 1

   * - loop
     - error unit
     - update period
     - g
   * - SRTS, E1
     - one network clock (411.5 ns)
     - 1.469 ms
     - 4.73e-5
   * - SRTS, DS1
     - one network clock
     - 1.948 ms
     - 8.33e-5
   * - adaptive, E1
     - one frame (125 us)
     - 16 ms
     - 1.70e-6
   * - adaptive, DS1
     - one frame
     - 16 ms
     - 2.25e-6

For example, KP_SHIFT 11 and KI_SHIFT 6 give an SRTS loop on E1 a damping of
0.88. The residue resolves one network clock, so a locked SRTS loop can still
drift by up to one unit of phase unseen. Over N updates that is a frequency
error of up to 411.5 ns / (N · 1.469 ms), 2.8 ppm over 100 updates on E1,
which averages out over longer times.

The error is quantized to one unit, and a one-unit change of the error moves
the phase by Kp units at the next update. A locked loop therefore lets the
phase of ``line_tx_clk`` against the service clock wander by one to two units
between updates, and by more once Kp exceeds 1, where each step overshoots.
KP_SHIFT 14 gives Kp = 0.78 on E1 but 1.36 on DS1, where two units are 1.3
bits. Which way a residue rounds depends on where the sampling edges fall
against the 48-cycle network clock enable, so a shift of a single core cycle
in a line's start can change the error sequence of a run from some update on.

The reset value of CR_GAIN (0x001A: KP_SHIFT 10, KI_SHIFT 1) locks every loop
type on both line rates in the model (the lock table in the AAL1 chapter). The
earlier reset value (KP_SHIFT 4, KI_SHIFT 8) gave a damping below 0.01.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - event
     - budget
     - needed
   * - line bit
     - at least 56 core cycles (28 per half period)
     - 1 cycle for the transmit bit, 1 for the receive bit
   * - received byte to acknowledge
     - one byte time (456 cycles on E1)
     - set by segmentation
   * - playout request to use of the byte
     - 8 bit times (456 cycles on E1)
     - 64 cycles
   * - SRTS error to clock recovery
     - 3,008 bit times
     - 64 cycles
   * - clock recovery turn
     - 8 cycles per line, 64 per round
     - 8 cycles of work

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a byte completes while the previous one is not acknowledged
     - the new byte replaces it, and ``rx_byte_valid`` stays set
   * - acknowledge in the cycle a new byte completes
     - the acknowledge applies to the old byte, and the new one is valid
   * - playout answers in the cycle its byte is loaded
     - the answer is used
   * - playout answers after its byte is loaded
     - 0xFF was sent, and the answer is dropped
   * - received residue with the queue full
     - dropped, even when a local residue takes an entry in the same cycle
   * - local residue with the queue empty
     - no error is produced
   * - received and local residue in the same cycle with the queue empty
     - the received one is stored, and the local one gives no error
   * - a new SRTS error before the previous one is taken
     - the new one replaces it (cannot happen, because a turn comes every 64 cycles)
   * - the 128th frame ends in the cycle the line's turn takes its flag
     - the new flag is kept for the next turn

Enable and reset
----------------

While LINE_CFG[k].ENABLE is 0 the line port delivers no bytes, makes no
requests and forgets its frame alignment, the NCO stops with
``line_tx_clk`` low, and ``line_tx_data`` keeps its last value. The SRTS unit
and the loop state of the line are cleared. When ENABLE rises the line starts
as after reset: the receive side waits for a sync (structured) or packs from
the next edge (unstructured), and the transmit side starts with the filler
byte and frame 0.

CTRL.CORE_RESET resets the whole subsystem through ``rst_n``. Both line
outputs are low while the reset is held. All NCO words and accumulators return
to 0, so ``line_tx_clk`` stays low after the reset until clock recovery writes
the words again, within 68 cycles. Every received partial byte, frame
alignment, open request, SRTS queue and loop integral is lost, and the network
clock counter restarts at 0. The lines then start again as above.
