Protocol models
---------------

Two Murphi models check the parts of the design whose correctness depends on ordering: the
I.363.1 sequence count between a far-end sender and one circuit of reassembly, and the context
read-modify-writes of reassembly and segmentation against SPI indirect access. ``make model``
(model/murphi/Makefile) generates each verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, runs it on four threads and prints the number of states and the
verdict. A run that takes longer than five minutes fails. The figures in the table are the ones
that ``make model`` printed.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - sequence.m
     - one circuit, two cells in flight, up to 8 lost cells and one foreign cell in flight
     - 4,279,311
     - about 30 s
   * - context_pipeline.m
     - u_rxctx with two circuits, u_ab[0] with circuits 0 and 2, one SPI engine
     - 206,510
     - about 30 s

Both models pass. Each check in them has also been seen to fail, on copies of the models with
one rule changed, and the traces of those runs are summarized below. Cover lines confirm that
the models reach the cases that matter (a loss of 7 or 8, a foreign cell taken as a loss, an SPI
write landing right behind a write-back, the longest SPI wait, a completed cell cleared by the
sweep after CORE_RESET, an SPI write of word 7 landing just before the sweep). Note that rumur
checks liveness only when every cover line has been hit, so a cover that is never hit also hides
the liveness result.

Sequence count
~~~~~~~~~~~~~~

The sender numbers its cells with SC = n mod 8. The channel keeps cell order, loses cells and
inserts foreign cells with any SC. The receiver is reassembly's HUNT and SYNC rule from the AAL1
section, with d = (SC - expected) mod 8: d = 0 is accepted, d = 1 to 4 is taken as d lost cells
and filled, d = 5 to 7 is discarded as misinserted, and a second discard in a row returns the
circuit to HUNT. A HUNT cell is written at the read position plus LINE_DELAY, so its position is
arbitrary, and the model measures every later position from it.

Each genuine cell carries its true position (modulo 32), and the model checks:

* An accepted genuine cell is written at its own position, and the filler in front of it stands
  for exactly the cells that were lost.
* The circuit goes to HUNT only after two discards in a row.
* From every state the receiver can get back to SYNC on the sender's cells (liveness).
* No state is without a next step.

The channel may hold two cells and up to 8 lost cells at once, so that every value of d and the
wrap at 8 occur, and one foreign cell. The model leaves out the SN protection (a cell with an
invalid SN is discarded, which looks like a lost cell here), the pointer, and the timing and
clipping of the filler.

The 3-bit count cannot show every loss. The table gives what the decided rule does after each
event, starting from a circuit in SYNC.

.. list-table:: Receiver outcome by event
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Outcome
   * - 1 to 4 cells lost
     - Filled, next cell at its own position, LOST counts them.
   * - 5 or 6 cells lost
     - The next two cells are discarded as misinserted and the circuit restarts. LOST stays 0
       and MISINSERTED counts 2.
   * - 7 cells lost
     - The next cell is discarded, the one after it has d = 0 and is written 8 cells early.
   * - 8 cells lost
     - The next cell has d = 0 and is written 8 cells early, and nothing is counted.
   * - foreign cell, d = 0
     - It takes the place of the expected cell, which then arrives with d = 7 and is discarded.
       Later cells are in place.
   * - foreign cell, d = 1 or 2
     - Filler and the foreign cell are written, the next two cells are discarded, and the
       circuit restarts.
   * - foreign cell, d = 3 or 4
     - Filler and the foreign cell are written, and the next genuine cell is taken as 4 or 3
       more lost cells, so the stream continues 8 cells late.
   * - foreign cell, d = 5 to 7
     - Discarded, stream intact.

We decided not to flag a loss of 5 to 7 cells as an error. After 7 lost cells the receiver sees
the same counts as after a single misinserted cell (d = 7, then d = 0), so no receiver that
decides on the count alone can do better. The model therefore allows, after five or more lost
cells or an accepted foreign cell, a slip of a whole count cycle (8 cells) and nothing else, then
measures again from the next genuine cell. The slip after a foreign cell with d = 3 or 4 is a
different matter. It comes from deciding on each cell as it arrives, and a receiver that judges a
cell only when the next one has arrived would discard the foreign cell instead. That costs one
cell of delay and a held cell per circuit, and the rule stays as decided. An 8-cell slip is 376
bytes. On a one-slot structured circuit that is 376 frames, beyond the 128-frame buffer, so the
cell overflows and the circuit restarts. On a 31-slot circuit it is about 12 frames (1.5 ms) of
extra delay, which stays until the circuit restarts and shows as a step in LINE_FILL.

Context pipeline
~~~~~~~~~~~~~~~~

The model runs cycle by cycle. A grant loads the stack request register, the macro access
happens in the next cycle, and read data is in the capture flops one cycle later, so it is used
three cycles after the grant, as in the memories section. Each SRAM has one port.

.. list-table:: Jobs in the model
   :header-rows: 1
   :widths: 22 52 26

   * - Job
     - Accesses
     - Length
   * - reassembly cell
     - read word 2c, read word 2c + 1, write back word 2c + 1 (none when RX_ENABLE is 0)
     - 6 or 7 cycles
   * - line byte
     - read word 7, payload write, write back word 7 (none when TX_ENABLE is 0)
     - 5 cycles
   * - cell build
     - read word 7, one or two payload reads, write back word 7 (none when word 7 holds no
       complete cell)
     - 5 or 6 cycles
   * - running-state sweep
     - a write of word 7 of each circuit, one a cycle, with the mask that keeps SC, POINTER and
       the software fields, after every release of CORE_RESET
     - 2 cycles
   * - SPI indirect access
     - read of word 2c + 1 or word 7, write of word 2c, of word 2c + 1 (0) or of word 7 (TX_ENABLE
       0 or 1, running state 0), one at a time
     - 1 cycle

The words hold only what the checks need: RX_ENABLE, HUNT or SYNC, TX_ENABLE and whether word 7
holds a completed cell that has not been sent. Each write of word 7 carries its mask (the whole
word for SPI, bits 31:0 for a line byte, READY alone for a cell build, the cell fields for the
sweep). Word 7 also carries a model-only bit that marks cell fields which may hold line bytes
received before the last CORE_RESET. The reset sets it in every word 7 and in a line byte's
write-back that is still in the pipeline, a line byte's write-back copies it from the word it
read, and an SPI write or the sweep clears it. The tables are in the model too: the restart
flags (set by a playout restart at any cycle, by a second misinserted cell and by CORE_RESET)
and the ready map.

CORE_RESET can be set in any cycle and held for any number of cycles. It stops every job
without its write-back, and SPI is served while it is held. From the cycle of the release,
segmentation writes word 7 of circuit 0 and then of circuit 1, and starts no job until the
second write has been granted. A reset during the sweep starts it again at the next release.
The arbiter is the stated rule and nothing more: the datapath, the sweep included, always gets
the port, and SPI gets it only in a cycle in which the engine holds no context of that SRAM and
starts no job. Segmentation runs one job at a time, as the transmit path section decides. The two
SRAMs share only the SPI engine, which serves one access at a time, so each is explored from its
own start state. The checks are:

* Ownership. Two read-modify-writes of one word never overlap.
* Order. SPI never reads a word between a job's read and its write-back, nor writes word 2c
  while reassembly handles a cell of circuit c.
* Data. No write-back overwrites a write that landed after its read, which covers a lost SPI
  write.
* After a restart, the circuit's next cell is handled in HUNT, unless a HUNT cell has been
  written since.
* A cell is sent only when word 7 holds a completed cell of an enabled circuit.
* No cell that was waiting or part-built at CORE_RESET is sent, and none is counted as
  TX_OVERRUN. A cell build that sends a cell, and a line byte that overruns one, must find the
  model-only bit clear.
* TX_ENABLE of every circuit always holds the value of the last SPI write of its word 7, also
  when that write lands just before the sweep or is made during it.
* An SPI access that arrives while the sweep writes is served after the sweep's last write.
* An SPI access waits at most 14 model cycles.
* Every circuit can always send and receive again (liveness).

Cells and segmentation jobs come at most two without an idle cycle between them. For cells this
follows from the rates, since a cell arrives at most every 247 cycles and is handled in at most
64. For segmentation it is an assumption, which the load estimate in the transmit path section
supports. With that, the longest SPI wait is two model cells (14 cycles, and the cover line
reaches it). In the RTL that is two cells of at most 60 cycles each plus the three pipeline cycles.

The sweep lengthens the longest wait on u_ab[0] from 12 to 13 model cycles. That stays within
the bound set by reassembly, so the bound is unchanged. An SPI access that arrives in the first
sweep cycle waits for the second, and then for a line byte (5 cycles) and a cell build (6
cycles), because the ready map is empty after the reset and only a byte that completes a cell can
start a build. Without the sweep the worst case on u_ab[0] is two cell builds (12 cycles). Both
figures come from copies of the model with a lower bound for u_ab[0] alone. With the sweep, 12
fails with the trace in the findings below and 13 passes. Without it, 11 fails and 12 passes.

The model lets a line byte take the port in the cycle it starts, which is pessimistic. In the RTL
a byte job first uses the assembly buffer five cycles after it starts, so an access that arrives
during the 64-cycle sweep is granted in the first cycle after it. A read whose ``ind_req`` rises
in the first sweep cycle is granted 64 cycles later and brings ``ind_done`` 4 cycles after that,
68 cycles in all.

The model leaves out u_ab[1] (the same as u_ab[0]), the jitter buffers, u_tsmap, BIST, the
payload contents, the filler queue, the slot-lookup and filler reads of u_rxctx (read only, ahead
of SPI, so they can only lengthen the wait), and the SPI clock-domain crossing. Its sweep covers
the two modelled circuits in 2 cycles instead of 64 words in 64 cycles, and SC, POINTER and the
fill of a cell are not modelled, so a line byte may complete a cell at any time. A cell build is
assumed to test the cell-out FIFO for space before it reads word 7, so it holds no context while
it waits.

Findings
~~~~~~~~

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 24 50 26

   * - Change to the model
     - Trace
     - Outcome in the specification
   * - SPI served while a context is held (deliberate fault)
     - A cell of circuit 0 starts in cycle 1. In cycle 3 the port is free while reassembly waits
       for its data, SPI reads word 1, and the read reaches the macro in cycle 5, after both
       context reads (cycles 3 and 4) and before the write-back. Allowing only SPI writes gives
       the lost update instead: the SPI write of word 1 lands in cycle 7 and the write-back
       overwrites it in cycle 8. On u_ab[0] the same fault gives both results for a line byte
       and a cell build.
     - None, the fault shows the checks work.
   * - line byte and cell build as two engines
     - Circuit 0 completes a cell. The build's read of word 7 reaches the macro in cycle 9 and a
       line byte of the same circuit reads it in cycle 10, so one write-back will lose the
       other's write index or sequence count.
     - Segmentation is one sequencer, one job at a time.
   * - build trusts the ready map alone
     - A line byte completes a cell of circuit 0. Software writes word 7 with TX_ENABLE 0 and
       running state 0 in the next free cycle, and the build taken from the ready map then sends
       the cell anyway.
     - The cell job checks READY and TX_ENABLE in word 7 and ends without a cell.
   * - every write-back clears the restart flag
     - A HUNT cell and then a SYNC cell of circuit 0. A restart arrives in the cycle after the
       SYNC cell read its flag, the write-back clears it, and the third cell is handled in SYNC.
     - Only a written HUNT cell clears the flag, and a set in the same cycle wins.
   * - write-back posted behind the next cell's reads
     - Two cells of circuit 0 back to back: the second cell's read of word 2c + 1 reaches the
       macro before the first cell's write-back.
     - The write-back is made before the next cell starts, as in the receive path pipeline.
   * - no overrun path after a reset, and no software rewrite of word 7
     - Circuit 1 completes a cell and CORE_RESET clears its ready bit before the build. Word 7
       still holds the completed cell, no byte can complete another, and the circuit never sends
       again (liveness).
     - After a datapath reset, segmentation clears the cell fields of every circuit's word 7
       before its first job, so the circuit starts its next cell afresh. The model includes the
       sweep, and the case passes.
   * - no sweep after the release (deliberate fault)
     - CORE_RESET is set in cycle 1. In cycle 2 a line byte of circuit 0 reads word 7, whose cell
       fields predate the reset, and its write-back in cycle 6 completes the cell and marks it
       ready. The build reads word 7 in cycle 7 and decides in cycle 10 to send the cell.
     - None, the fault shows the check works. With the send check taken out, the same fault
       fails the overrun check when a second byte overwrites that cell in cycle 11.
   * - sweep written without its mask (deliberate fault)
     - CORE_RESET is set in cycle 1. The sweep's write of circuit 0 is granted in cycle 2 and
       clears TX_ENABLE, which software had set to 1.
     - None.
   * - sweep gives a cycle to a waiting SPI access (deliberate fault)
     - CORE_RESET is set in cycle 1. An SPI read of word 7 arrives in cycle 2 while the sweep
       writes circuit 0, is granted in cycle 3, and reaches the macro one cycle before the sweep's
       write of circuit 1.
     - None.
   * - SPI wait on u_ab[0] bounded at 12
     - CORE_RESET is set in cycle 1. An SPI read of word 7 arrives in cycle 2 with the sweep's
       first write. A line byte starts in cycle 4 and completes a cell in cycle 8, and the cell
       build of cycles 9 to 14 reads two payload words. SPI is granted in cycle 15, after 13
       cycles.
     - The bound of 14 stands.
   * - three cells back to back
     - SPI asks in cycle 1 and waits 15 cycles.
     - The SPI wait is bounded by the traffic, not by the arbiter.
   * - sequence count, pointer not moved past the written cell (deliberate fault)
     - Cell 0, cell 1 lost, cell 2 written at 2 with filler at 1, and cell 3 then written at 2.
     - None.
   * - sequence count, no slip allowed after five lost cells or a foreign cell
     - A foreign cell with SC 4 follows cell 0 and is taken as 3 lost cells, then cell 1 has
       d = 4 and is written at 9. Cells 1 to 5 lost, cell 6 discarded, cells 7 and 8 lost, and
       cell 9 is written at 1. Cells 1 to 8 lost, and cell 9 is written at 1.
     - The outcome table above.

Writing the model also fixed a few rules that the earlier text left open. A context is held
from the grant of its first read to the grant of its write-back, or to the cycle in which a job
ends without one. SPI may be granted in the very next cycle, because its access then reaches the
macro one cycle after the write-back. A job that starts takes the port from a waiting SPI access.
A cell that reassembly was handling when CORE_RESET came is not written back, and an access
already in the request register still completes. A line byte's write-back of word 7 can be such
an access, so it lands after the reset with running state from before it, and the sweep then
clears its cell fields. A cell that was part-built or waiting at CORE_RESET is therefore never
sent and never counted. The sweep is a masked write, not a read-modify-write, so it opens no
window that an SPI write could fall into. An SPI write of word 7 that lands just before the sweep
keeps its software fields, and one made during the sweep waits for its end. Software that reads
word 7 of an enabled circuit and writes it back loses whatever the line bytes changed in between,
so the running state is written only as 0, when a circuit is enabled.

Bench tests
~~~~~~~~~~~

Each counterexample and each row of the outcome table is a test of the top-level testbench.

* ``seq_loss_1_to_4``: drop 1, 2, 3 and 4 cells of a circuit and check the filler and the slot of
  every later byte.
* ``seq_loss_5_and_6``: drop 5 and then 6 cells and check two MISINSERTED, no LOST and a restart.
* ``seq_loss_7``: drop 7 cells and check one MISINSERTED and the 8-cell early write.
* ``seq_loss_5_gap_2``: drop 5 cells, pass one, drop 2, and check the 8-cell early write.
* ``seq_loss_8``: drop 8 cells and check the 8-cell early write with no count.
* ``seq_misinserted_in_place``: insert a cell with the expected SC and check that later cells are
  in place.
* ``seq_misinserted_ahead``: insert cells with d = 1 to 4 and check the restart (1, 2) or the
  8-cell late stream (3, 4).
* ``seq_misinserted_behind``: insert cells with d = 5 to 7 and check one MISINSERTED each and an
  intact stream.
* ``seq_misinserted_apart``: misinserted, good, misinserted, and check that the circuit stays in
  SYNC.
* ``ctx_spi_during_cell``: SPI read and write of words 2c and 2c + 1 while reassembly handles a
  cell of circuit c, including a write that lands in the cycle after the write-back.
* ``ctx_cells_back_to_back``: two cells of one circuit and of two circuits back to back, each with
  SPI waiting.
* ``ctx_restart_during_cell``: an underrun of a circuit while its SYNC cell is handled, and the
  next cell starts afresh.
* ``ctx_tx_disable_ready_cell``: software rewrites word 7 after a cell completes and before it is
  built, and no cell leaves.
* ``ctx_spi_during_byte_and_build``: SPI read and write of word 7 during a byte job and a cell
  job of the same circuit.
* ``ctx_spi_after_dropped_byte``: a circuit whose slot is mapped on a running line while its
  TX_ENABLE is 0, so that its byte jobs read word 7 and drop every byte, is enabled by an SPI
  write of word 7 while segmentation has no other work. The write must complete, and the
  circuit then takes the line's bytes from a zero running state.
* ``ctx_core_reset_waiting_cell``: CORE_RESET with a completed cell waiting, the cell dropped
  without a count, the circuit sending again from a fresh cell, and SPI served during the reset.
* ``ctx_core_reset_part_built_cell``: CORE_RESET in the cycle after a byte job's write-back is
  granted, with a cell part-built, and the circuit's first cell after the release holding only
  bytes received after it.
* ``ctx_spi_around_sweep``: SPI writes of word 7 in the last cycle of CORE_RESET and in the first
  cycle after the release, each keeping its software fields through the sweep, and a read made
  in the first cycle after the release, served in the first cycle after the sweep. An SPI frame
  takes about 300 core cycles against the sweep's 64, so from the pins the bench can only write
  in the last frame before the release and read in the first frame after it. The order of an
  access against the sweep itself rests on the model.
