Brodnica-CES specification
==========================

Brodnica-CES carries eight DS1 or E1 lines over one ATM uplink as AAL1 circuit emulation. Bytes
from each line are packed into cells for the UTOPIA cell-out port, and cells from the UTOPIA
cell-in port are played back onto the lines with their clocks recovered. The chip is built flat
in IHP SG13G2 with 12 SRAMs and 88 pads, and runs its core at 116.64 MHz, which is six times the
19.44 MHz SDH reference.

What software and the ATM layer see is specified in the interface document (doc/interface.rst).
This document gives the inside: the units, how a cell moves through them, the clocks and resets,
the memories, the floorplan, and the budgets that set the main sizes.

Data flow
---------

On the transmit side, each line port deserializes its receive line, and every received byte is
looked up in the timeslot map and written into its circuit's assembly area. When a circuit has a
cell's worth of payload, segmentation builds the cell (header, SAR header, pointer or SRTS bits)
and writes it into the cell-out FIFO, from which utopia_out sends it.

On the receive side, utopia_in writes each cell into the cell-in FIFO. Reassembly takes the whole
cell, maps its VCI to a circuit, reads the circuit's receive context, runs sequence-number
processing and the pointer check, and writes the payload into the line's jitter buffer. Playout
reads each line's jitter buffer in step with the line's transmit clock, which comes from the
line's NCO. Clock recovery steers each NCO from the SRTS residues (unstructured lines) or the
buffer fill (structured lines).

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - utopia_in
     - UTOPIA
     - UTOPIA Level 1 cell-in port, PHY side
   * - cell_fifo (2)
     - UTOPIA, core
     - cell-granular asynchronous FIFO in flops, CELL_FIFO_DEPTH cells, Johnson-coded cell
       pointers
   * - utopia_out
     - UTOPIA
     - UTOPIA Level 1 cell-out port
   * - line_port (8)
     - core
     - line synchronizers, receive deserializer with frame sync, transmit serializer and framing
   * - nco (8)
     - core
     - 32-bit phase accumulator
   * - segmentation
     - core
     - line bytes into the assembly buffers, ready map, rate-order scan, cell build
   * - srts (8)
     - core
     - transmit residue, local residue, received residue queue
   * - reassembly
     - core
     - VCI lookup, sequence-number processing, pointer check, jitter-buffer writes
   * - filler
     - core
     - background filler for lost cells
   * - playout (8)
     - core
     - reads the jitter buffer, maps slots to circuits, conditions underruns
   * - clock_recovery
     - core
     - one time-shared PI engine for the eight lines
   * - mem_arbiter (12)
     - core
     - orders datapath and SPI indirect access to one SRAM
   * - spi_regs
     - SPI, core
     - SPI slave, register file, counters, interrupt, indirect access
   * - mbist
     - core
     - March C- on one SRAM at a time through the SRAMs' BIST ports

The units are grouped into three core subsystems, receive_path (reassembly, filler, playout, the
jitter buffers and the receive contexts), transmit_path (segmentation, the assembly buffers and
the timeslot map) and line_timing (line ports, NCOs, SRTS, clock recovery). The UTOPIA ports,
cell FIFOs, register file and BIST controller sit beside them in ces_core, and the pad ring in
the top module brodnica_ces.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Clocks
   * - core_clk
     - ``core_clk``
     - 8.5734 ns (116.64 MHz)
     - everything but the two below
   * - utopia_clk
     - ``utopia_clk``
     - 40 ns (25 MHz)
     - both UTOPIA ports and the UTOPIA side of both cell FIFOs
   * - spi_clk
     - ``spi_sclk``
     - 100 ns (10 MHz)
     - the SPI shift register and its frame counter
   * - scan_clk
     - ``core_clk``
     - 50 ns (20 MHz)
     - every flop, in scan shift only

The three functional clocks are asynchronous to each other. Line clocks are never clocks inside
the chip. Each line input passes a two-flop synchronizer and the core samples it, which works
because a line clock toggles at most every 28 core cycles (E1: 116.64 / 2.048 / 2 = 28.5). The
SRTS network clock is an enable that pulses once every 48 core cycles (2.43 MHz).

In test mode a clock mux at the root of the UTOPIA and SPI trees selects ``core_clk``, so that
shift has one clock, and every reset comes from ``rst_n`` alone through a bypass mux after each
reset synchronizer.

We have four resets. ``rst_n`` resets everything and is released through reset synchronizers in
the core and UTOPIA domains. The SPI domain has no free-running clock, so its shift logic is held
in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and is released by ``spi_cs_n`` falling
(review finding R4). The register bits CTRL.CORE_RESET and CTRL.UTOPIA_RESET are combined with
``rst_n`` ahead of the datapath and UTOPIA reset synchronizers, so each domain reset releases on
its own clock. CORE_RESET asserts at once. UTOPIA_RESET first passes a two-flop synchronizer on
``utopia_clk``, so the UTOPIA side enters reset just after a ``utopia_clk`` edge. An assertion at
any other phase could pulse the enable of a cell-in byte's clock gate while ``utopia_clk`` is low
and clock a byte of the cell that reassembly is reading. ``rst_n`` asserts at once. The register file, counters and BIST controller are on the
chip reset alone. BIST runs while CORE_RESET holds the datapath, and is stopped when CORE_RESET is
cleared.

Each cell FIFO spans two domains. A reset of either side reaches the other side through a request
and acknowledge pair of synchronized levels and takes effect there at the next cell boundary, so
that no port ever passes part of a cell (review finding R6). The details are in the cell FIFO
section below.

Per-cell budgets
----------------

One cell arrives each way every 53 UTOPIA clocks, which is 2.12 us or about 247 core cycles. The
core must finish each cell within 64 core cycles, so that a back-to-back burst never backs up into
the cell-in FIFO.

.. list-table::
   :header-rows: 1

   * - Work
     - Core cycles
   * - receive, structured cell (one payload byte a cycle)
     - about 56
   * - receive, unstructured cell (one word a cycle with byte masks)
     - about 20
   * - receive, cell with lost cells before it
     - as above; the gap is queued for the filler
   * - transmit, cell build
     - about 20
   * - filler, per lost cell
     - 46 or 47 byte writes in the jitter buffer's idle cycles

A structured cell after one lost cell would take 56 + 47 = 103 cycles if the filler ran inline,
and five lost cells 291 cycles, longer than the cell period (review finding R2). The payload
therefore goes straight to its place beyond the gap, and the filler writes the gap in the idle
cycles of the jitter buffer, of which there are about 190 in every 247 even during a burst.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - u_jb[0..7]
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - jitter buffer of each line: 4,096 bytes, 16 ms of E1 or 21 ms of DS1
   * - u_ab[0..1]
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - assembly buffers, 8 words for each circuit; even circuits in u_ab[0]
   * - u_rxctx
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - receive contexts, 2 words for each circuit
   * - u_tsmap
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - timeslot map, 8 lines x 32 slots

The word layouts are in the interface document. A circuit's assembly area is a 56-byte payload
ring and a context word, so a completed cell survives the next 9 bytes of its circuit. If it has
not left by then it is dropped, counted as a transmit overrun, and its sequence count is spent,
so that the far end sees a lost cell.

Each SRAM sits behind the wrapper sram_wrap, which registers requests at the macro and captures
A_DOUT in flops placed at its pins. Read data is therefore valid three cycles after the arbiter's
grant. The arbiter gives fixed priority to the datapath ports and serves SPI indirect access in
idle cycles, except while a pipeline holds a context in a read-modify-write (the outcome is given
in the interface document and checked by the Murphi model below). A_DLY is tied high, as the
macro's data sheet asks.

The BIST collar is part of the wrapper. It drives the macro's BIST port with one March data bit
widened to the word and a tied mask, and compares the read word locally, so only address,
control and a fail flag travel to the BIST controller (review finding R11). BIST tests one SRAM at
a time, because an access costs 69 to 91 pJ and twelve SRAMs at once would draw about 105 mW, far
above the functional peak that sizes the grid (review finding R12).

Floorplan
---------

Over an SRAM, Metal1 to Metal4 are blocked, Metal5 runs east-west and TopMetal1 belongs to the
grid. No signal can cross an SRAM north to south, so the SRAMs go in two stacks at the west and
east core edges, with the logic in a centre column between them. North and south pads reach the
centre column directly, and west and east pads cross their stack on Metal5.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - west stack, bottom up
     - u_jb[0], u_jb[1], u_jb[2], u_jb[3], u_rxctx, u_ab[0], u_ab[1]
   * - east stack, bottom up
     - u_jb[4], u_jb[5], u_jb[6], u_jb[7], below the keep-out
   * - centre, west side
     - cell-in FIFO, reassembly, SPI and registers
   * - centre, north
     - segmentation, cell-out FIFO
   * - centre, south
     - line ports 1 to 4, u_tsmap, clock recovery
   * - east, above u_jb[7]
     - line ports 5 to 8 and NCOs 5 to 8
   * - northeast corner
     - 350 x 350 um keep-out for the process monitor, blocked for placement and routing on
       every layer

SRAMs are placed in R0 or MX only, in pairs whose pin edges face a shared channel about 90 um
high, and their backs abut with a 20 um halo. The capture flops and the playout unit of each
jitter buffer sit in its channel. Each stack keeps a band of about 250 um clear at the south and
north core edges, where pad signals run east-west to the centre column.

An SRAM's NWell reaches its edge. A row whose NWell half faces that edge within 2.5 um would
leave less than the 1.8 um of PWell that rule NW.b1 asks between the two (run 6: the rows above
the receive-context SRAM and the timeslot map), so such a row is cut along the SRAM and its halo
and takes no cells there (flow/macros.tcl; ten rows in run 8's floorplan).

The signal ports' pins lie on Metal5 over their bond pads, which are one piece of metal from
Metal2 to TopMetal2; the pad flow draws them on TopMetal2, and the ECO stage moves them down
(flow/port_pins.tcl), so that no signal shape stands above the signal layers.

Core size
~~~~~~~~~

The SRAMs take 1.622 mm2: ten 512 x 64 macros of 784.48 x 191.34 um (150,102 um2 each), one
256 x 64 of 784.48 x 118.78 um (93,181 um2) and one 256 x 16 of 236.8 x 118.78 um
(28,127 um2). We plan about 0.98 mm2 of standard cells after scan, clock tree and repair. The
project's utilization is standard cells (no fill or decap) plus SRAMs over the core area less the
keep-out, on the routed database, and is held to 52%. So the core less the keep-out is
(1.622 + 0.98) / 0.52 = 5.004 mm2, the core is 5.004 + 0.1225 = 5.126 mm2, and its side is
2,265 um. The sign-off report's own utilization divides by the whole core and reads about 1.3
points lower. The outline is fixed at RTL freeze from the measured area (review finding R9).

The first routed chip (run 6) held 1.483 mm2 of standard cells, 1.5 times the plan, so the core
less the keep-out must be (1.622 + 1.483) / 0.52 = 5.971 mm2 and the core's side 2,468.5 um.
We rounded it up to 2,469.60 um, a multiple of the 0.48 um and 0.42 um track pitches, which gave
51.95% at run 6's area and a 3,255.84 um die.

Run 8 routed 1.565 mm2 of standard cells at that outline, 3.187 mm2 with the SRAMs, which is
53.33% of the core less the keep-out. So the core less the keep-out must be 3.187 / 0.52 =
6.129 mm2, the core is 6.129 + 0.1225 = 6.251 mm2, and its side is 2,500.4 um. The next multiple
of 3.36 um is 2,503.20 um (745 times 3.36), which gives 51.88% at run 8's area. The pads stay
73 um outside the core, so the die is 3,289.44 um square (10.82 mm2). The routed floorplan check
allows one point either side of 52%, since the outline now comes from a routed area.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Path
     - Budget at the slow corner
     - Plan
   * - SRAM A_DOUT to capture flop
     - about 1.1 ns of wire; 2.1 ns with the early SRAM clock
     - capture flops in the channel at the pins
   * - SRAM input hold
     - 1.06 ns slow, 0.41 ns fast
     - SRAM clock pins about 1 ns early
   * - write bus to eight jitter buffers
     - one cycle to the register at the macro
     - request registers in each wrapper
   * - NCO accumulator, one-cycle loop
     - 8.3 ns
     - hand-written parallel-prefix adder
   * - line outputs
     - 3 cycles less 4.0 ns
     - multicycle 3 (hold 2), with a bench assertion
   * - UTOPIA
     - 22 ns in, 24 ns out, from the pin
     - port flops near the pads, no logic between pad and flop
   * - SPI
     - 55 ns in, 60 ns out
     - rising-edge launch of MISO
   * - scan shift
     - 50 ns; the tester's inputs change at the scan clock's edge at the pin
     - hold repair on every chain and from every chain input

The SRAM read budget is the 8.573 ns period less 0.25 ns of uncertainty, 6.4 to 6.7 ns of access
at the slow corner and about 0.3 ns for the capture flop's setup and the 5% derate, which leaves
about 1.1 ns for wire. The macro's data, mask and address pins need up to 1.06 ns of hold at the
slow corner and 0.41 ns at the fast one. With a balanced tree about 1,700 pins would miss hold by
some 0.6 ns and take thousands of delay cells in the channels, so the SRAM clock pins are fed
about 1 ns ahead of the register tree (review finding R10). That also adds 1 ns to the read
capture.

The port budgets count from the pin. UTOPIA inputs arrive 18 ns after the clock edge, which
leaves 22 ns for the input pad, the wire and the port flop's setup. UTOPIA outputs must be valid
16 ns before the next edge, which leaves 24 ns for the clock tree, the flop and the output pad
into 10 pF. The SPI output leaves a whole 100 ns period less its 40 ns budget because ``spi_miso``
is launched on the rising edge, where a falling-edge launch would leave 10 ns.

In scan shift the tester's inputs may change at the scan clock's edge at the pin, while the
registers' clock arrives some 3.6 ns later at the slow corner, through the pad and the tree.
Every path from a chain input, or from another input that shift mode times, therefore needs
about that much delay. The flow's merged SDC carries the shift input budgets on scan_clk, beside
the functional ones, so that the flow's hold repair adds it; run 7, built without them, missed
hold in shift by up to 3.03 ns at the slow corner from ``line_rx_data[0]``. With only the scan
clock's budgets, though, the line inputs are launched by scan_clk, which is exclusive of the
core clock, and their functional bound of 8.5734 ns (written for unclocked inputs) times
nothing in the flow: run 8's hold repair padded 11 line-input paths past it, up to -1.64 ns at
the sign-off. The flow's SDC therefore also launches the line inputs by the core clock at no
delay, so that the bound holds the hold repair back, and hold on the core clock stays false.

That leaves a narrow window. At the end of the register tree the line synchronizers were clocked
5.9 ns (slow) and 3.4 ns (fast) after the pad, and a delay cell is about 2.4 times slower at the
slow corner than at the fast one. Hold in capture at the fast corner then needs about 3.4 ns of
delay from the pad, which comes to about 8 ns at the slow corner and breaks the 8.21 ns that the
bound leaves after setup. The tree step of the committed flow stopped at -0.77 ns of hold on 43
such endpoints (RSZ-0064) for that reason. Both stages of every line synchronizer are therefore
fed from a tap of the free-running tree, one leaf buffer for each synchronizer
(flow/line_sync_clock.tcl), all aimed at one clock arrival, 2 ns (slow) ahead of the earliest
synchronizer's own, and the paths out of the second stage take the hold delay instead, where
nothing bounds them. The taps that meet such an early target lie near the root, up to 1.7 mm from
the synchronizers, so each branch starts at a buffer beside its tap's driver. Hung on the tap net
directly, the branches slowed the registers below those nets by 0.33 ns on average and unevenly,
and the hold repair that followed took 40,000 um2 more delay cells (runs/run14.rst). The
sign-off's port-register skew check lists those first stages as registers clocked apart for pin
timing. A line input that is also a chain's scan input reaches that chain's first scan data pin,
which passes nothing in functional mode, so the core clock's launch is cut from those pins in the
flow's SDC; timed at the core period it had stopped hold repair there at -0.62 ns. Endpoints that
repair_timing still leaves under the hold margin get a delay cell at the pin, pass after pass,
where their setup slack allows it (flow/hold_mend.tcl).

The line outputs are timed as a three-cycle multicycle with a 4.0 ns output delay. A line clock
toggles at most every 28 core cycles, and ``line_tx_data`` changes only in the cycle after
``line_tx_clk`` falls, never within three cycles of its rise. An assertion in line_port and a
monitor in the testbench check exactly that.

Power grid
----------

Metal1 rails run under every row and reach the mesh through via stacks four cuts wide, which
keeps the grid's share of Metal2 to Metal4 over the logic to the stacks themselves. A
TopMetal1/TopMetal2 mesh covers the core: TopMetal2 in 10 um stripes at a 75.6 um pitch, and
TopMetal1, where the rails meet the mesh, in 5 um stripes at 37.8 um. A rail carries into its
stack the current of the cells within half a pitch on each side, and at 75.6 um run 6's worst
rail reached 74.8% of the Metal1 limit at the workload's power, against the 56% bar; half the
pitch halves that current, and the stripes of half the width keep the same share of TopMetal1.
A 30 um ring of
each net fills the room between the pad row and the core. Each side's core supply pads sit at
mid-edge, facing the pads on the opposite side, so a spine of each net runs straight across the
core between them, TopMetal1 from south to north and TopMetal2 from west to east. A spine is two
stripes of about 25 um, and each of them is continued past the ring to the supply bar of its pad.
No supply wire is wider than 30 um, the widest metal that the kit allows without slits. Along the
keep-out's west and south edges a 20 um pair joins the stripes that end at the keep-out to the
ring, since that quadrant is fed from the north and east pads alone. Metal5 stripes of 3 um every
20 um cross each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins, which leaves 63% of the Metal5
tracks over an SRAM to signals. Where a TopMetal1 stripe straddles an SRAM's edge, a rail of the
same net that ends at the halo can lie across the SRAM grid's TopVia1 array with a TopVia1 row on
another cut grid; the two overlap and break the TopVia1 width and space rules (run 6: TV1.a 68,
TV1.b 190). Of two TopVia1 arrays of one net whose outlines touch, the SRAM grid's (the larger)
is removed (flow/pdn_topvia1.tcl): its Metal5 stripe keeps its arrays under every other
TopMetal1 stripe across the macro, and the rail keeps its stack. Removing the rail's row instead
cut two VSS rails east of the east stack off the grid in run 8's floorplan, where the rail's
Metal5 landing did not reach the SRAM stripe; the flow's supply check found them.

The grid is sized for 1.25 times the peak workload's power. Static drop is linear in current, so
the 2% per rail at that power is 1.6% at the workload's own power, which is where the sign-off
measures it. The current-density bar works the same way: 70% of the LEF DC limit at 1.25 times
the peak is 56% of the limit at the workload's power, where the current files are written (review
finding R8). The DC limits in the technology LEF are 1 mA/um on Metal1, 2 mA/um on Metal2 to
Metal5, 15 mA/um on TopMetal1, 16 mA/um on TopMetal2, and 0.4 mA a cut on Via1 to Via4, 1.4 mA on
TopVia1 and 10 mA on TopVia2. The sign-off feeds each net at the bond pads of its four core supply
pads.

Routing, fill and closure
-------------------------

Signals route on Metal2 to Metal5. Global routing keeps 45% of Metal2 and 65% of Metal3 for the
detailed router, since Metal2 is where the cells' pins are reached and Metal3 carries the
traffic out of the SRAM channels. Timing is repaired after the clock tree with the SDC read
again.

The flow's wire estimates must match the sign-off's extraction, or repair at placement leaves
long nets unbuffered. The platform estimates signal wire at 0.173 fF/um. Run 6's extracted nets
over 50 um came to 0.348 fF/um and 2.93 ohm/um against their routed length, because the thick
Metal2 to Metal5 couple strongly to their neighbours at minimum pitch. With the platform's figure
a NAND3 drove 1 mm of wire (0.44 pF, 6.7 ns slew) and fanout buffers drove 1.4 pF against a
0.6 pF limit. From run 7 the flow uses the measured figures (flow/layer_rc.tcl, from
scripts/wire_rc_correlation.py), and placement repair keeps 10% inside the slew and
capacitance limits.

The tree builder can leave the root buffer of a small gated tree with 16 loads, twice the kit's
fanout limit. After the tree, each such buffer is cloned on the same input net and the loads are
shared between the two by position (flow/clock_fanout.tcl). It also leaves leaf buffers far
from their registers: in run 7, 344 leaves lay more than 60 um from the centre of their
registers, one 370 um, and 358 register clock pins had slews up to 438 ps at the typical corner
against 150 ps. Each such leaf, with the tree builder's dummy load, is moved to the centre of
its registers before legalisation (flow/clock_leaves.tcl); the longer wire is then on the
buffer's input, which no register sees. Some registers also hang on a branch beside the next
level's buffers, far from its driver; in run 8 six such clock pins, 490 to 800 um from their
drivers, had up to 218 ps. After the repair that follows the tree, and again in the ECO, every
register clock pin more than 200 um from its driver, on a net that also drives other cells,
gets a buffer of its own at its place (flow/clock_leaves.tcl).

Antenna diodes need room in the rows, so they are placed at global route, before the decap
fill described below, and again by the ECO stage on the detailed wires, with the decap taken
out (818 diodes on run 7's route). The SRAMs' LEF gives their pins no antenna figures, so neither
the flow's repair nor the sign-off's check can see a long wire into an SRAM input, or a gate
behind an SRAM output that only a higher metal joins to its driver. A stricter copy of the kit's
antenna deck marked 12 such gates on run 8's GDS, 6 of them near an SRAM. So before global
routing a diode goes beside every SRAM input and every gate that an SRAM output drives (3,908
diodes, flow/sram_antenna.tcl). Run 7 tried that on a floorplan whose global route stalled at
the channel mouths with or without the diodes; run 9 routed globally with them and no overflow.

At 52% utilization about half of every row is free. Plain filler cells carry little Activ,
GatPoly or Metal1, and the fill that the GDS adds stays outside the rows, so the kit's density
rules (35% of Activ over the die, 25% in every 800 um window) would not be met near the empty
keep-out. Before detailed routing every free span of the rows is therefore filled with decap
cells (sg13g2_decap_8 and sg13g2_decap_4), which hold about 37% Activ and 40% Metal1, and the
router routes around their Metal1. What is left after routing takes sg13g2_fill_1 and
sg13g2_fill_2. The decap also adds some 2 mm2 of local decoupling.

The last timing misses are closed by an ECO on the routed database (flow/eco.tcl). It reads the
sign-off's own parasitics of the routed database at each corner (``signoff run --only parasitics``
on the flow's variant), since the flow's extraction read run 7's worst setup path 0.8 ns better
than the sign-off did, and the committed SDC afresh. It repairs antennas on the detailed wires (a
diode for every net within 30% of the ratio, since run 7's ECO left 39 of its rerouted nets over
it), then design rules (at 40% slew and 30% capacitance margins, since the rerouted and
diode-loaded nets come out longer than the repair saw), setup and hold, reroutes only the nets
whose pins changed, puts decap back into the free sites before the incremental detailed route, and
writes a flow variant of its own. It runs four times (flow/run_eco.sh, flow/run_full.sh). The
nets that a round changes have no wire parasitics in that round (a wire buffer of the first round
in run 8, a sg13g2_buf_1, drove 1,254 um into an SRAM address pin at 1.79 ns of slew), and
rerouted nets can break the antenna rule again, so each round repairs from the sign-off's
parasitics of the one before. After their reroute the second and third rounds check the antenna
rule once more and, for each net that breaks it, add a diode and route again, up to three times
(run 8's second round had left 4 such nets). The third round first strips the chains of single
buffers that setup repair can string on a side path (flow/rebuffer_chains.tcl) and repairs setup
without buffering. After its reroute it extracts its own wires with the kit's rules, scales the
capacitances by 1.2 (the extraction read run 13's worst net 10% below the sign-off) and upsizes
the driver of every net over a slew or capacitance limit, then routes those nets again. The fourth
round moves each output port register that is clocked more than 0.25 ns after its clock's mean
arrival onto a leaf near that arrival (flow/port_clock.tcl), because the tree step can hang such a
register behind one of its repair buffers, and then repairs as the third does. The fourth round's
database is the final one, from which the final report, the GDS and the hand-off views are
made. The seal ring and the density fill are added to that GDS by scripts/finish_gds.py.

Test
----

The modes are ``func``, ``shift`` and ``bist``. In ``shift`` test_mode is 1, scan_clk runs at
50 ns and scan_en is left free, so that the mode times both the shift and the capture cycle,
including the capture paths between the core, UTOPIA and SPI trees. In ``bist`` the SRAMs' A_BIST_EN is 1 for the SRAM under test and the
three functional clocks run. Every flop is a scan flop. Clock gates are sg13g2_slgcp_1 behind the
clock_gate wrapper, with the test enable on scan_en. There are eight chains: chain k enters on
``line_rx_data[k]`` and leaves on ``line_tx_data[k]`` through a test_mode mux in the RTL. Chains 0
to 6 hold core-clock flops only. Chain 7 holds the UTOPIA flops, then a lockup latch, then the SPI
flops. A chain never ends on a synchronizer's first stage.

Verification
------------

A Python reference model (model/ces_model) gives the expected data of the AAL1 datapath. Two
Murphi models check the sequence-number protocol and the context read-modify-write against SPI
writes. The self-checking top-level testbench (tb/) is written from this specification and the
interface document by an author other than the RTL's, and its workload run measures the
throughput figures and gives the activity for power. The cell FIFO has its own unit testbench at
depths 1, 2 and 3 (review finding R5).

.. include:: plan/aal1.rst

.. include:: plan/receive_path.rst

.. include:: plan/transmit_path.rst

.. include:: plan/line_timing.rst

.. include:: plan/interfaces.rst

.. include:: plan/models.rst
