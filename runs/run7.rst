Run 7: the 52% outline and wire estimates matched to the extraction
===================================================================

Run 6's sign-off missed setup by 4.6 ns where the flow had seen +0.01 ns, and its routed
utilization was 54.5%. Run 7 takes the chip from RTL again with three changes of substance:
the core grows to 2,469.60 um (die 3,255.84 um) for 52% at run 6's routed area, the flow's wire
estimates follow the sign-off's extraction, and antenna repair runs at global route. It also
splits clock buffers over a fanout of 8, repairs design rules and setup once more after the
tree, and routes on a fixed 12 threads. Synthesis and placement ran at commit 47ac95c, the clock
tree at ddaa7cc and global routing at f652974, into an empty folder on eight threads.

Wire estimates
--------------

scripts/wire_rc_correlation.py set each of run 6's extracted nets (the sign-off's SPEF at the
slow corner) against its routed length in the final DEF:

.. list-table::
   :header-rows: 1

   * - Nets
     - Capacitance
     - Resistance
   * - platform's estimate, signal
     - 0.173 fF/um
     - 2.07 ohm/um
   * - signal nets over 50 um (9,580)
     - 0.348 fF/um (0.337 under 200 um, 0.373 over 1 mm)
     - 2.93 ohm/um
   * - clock nets over 50 um (265)
     - 0.371 fF/um
     - 2.59 ohm/um

Coupling to neighbours on the thick Metal2 to Metal5 at minimum pitch is most of the
difference. One of run 6's worst slews was a NAND3 driving 1,022 um of wire to a jitter
buffer's address register: 0.44 pF routed, 6.66 ns of slew. flow/layer_rc.tcl now gives the
measured figures, and the per-layer capacitances, which global-route estimates use, twice the
platform's.

Placement and clock tree
------------------------

With the matched estimates, placement reads the truth that run 6 only found at sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 6
     - Run 7
   * - repair_design after global placement
     - 1.5 min, 9,121 buffers in 1,668 nets
     - 34.5 min, 11,102 buffers in 2,774 nets
   * - placed setup, func (flow/check_timing.tcl)
     - -0.012 ns
     - -5.326 ns, TNS -2,276 ns
   * - placed utilization (project)
     - 50.82%
     - 49.22%
   * - setup after the tree and repair (flow's estimate)
     - +0.01 ns
     - -0.48 ns, hold +0.04 ns
   * - SRAM clock lead, slow corner
     - 1.005 to 1.196 ns
     - 0.448 to 1.043 ns

The tree's repair started from -5.86 ns and 6,094 failing endpoints. One call of
repair_timing stopped at -0.44 ns, a second at -0.30 ns, and legalisation and the last hold
pass left -0.48 ns. The worst paths are the register block's read data (``answer_rdata_q``,
from the SPI request registers through chains of sg13g2_buf_1 fanout buffers) and recovery at
the far ends of the datapath reset's buffer tree, whose root flop is clocked 1 ns later than
some of its loads. Seven clock buffers with 16 loads were split (flow/clock_fanout.tcl).

The SRAM clock lead fell because the leaf taps that flow/sram_clock.tcl chooses lie up to
1,363 um from the SRAMs, and its allowance of 0.3 ns/mm for that wire was set with the old
estimates. The fast-corner lead of 0.05 ns at the jitter buffers costs hold buffers at the
SRAM inputs.

Global route
------------

Global routing did not converge. After 30 iterations 1,092 tracks were over (Metal2 310,
Metal3 383, Metal4 341, Metal5 58), against 1 in run 6. The overflow gathers at the east mouth
of the channel between the receive-context SRAM and the first assembly buffer (x 1,100 to
1,300 um, y 1,700 to 1,900 um), at the west end of the same channel and at the mouth between
jitter buffers 6 and 7. That channel's east end holds more logic than in run 6:

.. list-table::
   :header-rows: 1

   * - x 1,000 to 1,220 um, y 1,650 to 1,950 um
     - Run 6
     - Run 7
   * - cells
     - 391 (7,871 um2)
     - 601 (11,433 um2)
   * - buffers
     - 82
     - 180

The extra buffers come from the repair of the channel's long nets under the new estimates.
A first attempt also placed 3,908 antenna diodes at the SRAM pins before global routing
(stopped at 326 tracks after 20 iterations); without them the count was 305 at the same
iteration, so they were not the cause, and the run went on without them.

Antenna repair after global routing found 250 violations, put jumpers on 135 nets and 264
diodes, and the incremental global route that followed its first round ran on one thread for
an hour without an end in the congested channels. The run was stopped there, so it has no
5_1_grt.odb.

Global route again from the same tree
-------------------------------------

The overflow sits where Metal3 to Metal5 run out of the channels, and the floorplan's layer
adjustments (0.55, 0.35, 0.15, 0.15 on Metal2 to Metal5) held back a third of Metal3 there.
The global route was run again from run 7's tree database with 0.55, 0.2, 0.1 and 0.1, set
just before the route (variant grtexp, with the values that commit 81fbbbf puts in the flow;
antenna repair left out). It converged in 27.7 minutes on four threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Floorplan's adjustments
     - Route's own adjustments
   * - 5
     - 2,630
     - 1,057
   * - 10
     - 434
     - 84
   * - 15
     - 294
     - 10
   * - final (route's summary)
     - 1,092
     - 2 (Metal3 1, Metal5 1)

The rows by iteration sum the congestion reports' overflow; the final row is the route's own
total over all layers, which counts differently.

The flow now sets these adjustments in flow/global_route_pre.tcl.

Detailed route
--------------

The detailed route of this variant ran with decap in the free sites (199,441 cells,
2.47 mm2) and 12 threads, as in the flow, while the sign-off of run 6 shared the machine. It
took 83.5 minutes and ended clean: 27,965 violations after the first pass, then 7,453, 6,536,
119, 5, 5 and 0. The route holds 6,118,783 um of wire (Metal2 1,416,299, Metal3 2,500,372,
Metal4 1,412,272, Metal5 789,839 um) and 585,054 vias. With no antenna repair in this variant,
the flow's check finds 310 nets over the ratio (381 pins). The flow's IR report at its own
feed points shows a worst drop of 2.28%; the sign-off's figure, fed at the pads, is the one
held to 1.6%.

Timing of the routed database, from the flow's own extraction (the kit's OpenRCX rules, as the
sign-off uses) at the slow corner under the flow's SDC: setup WNS -0.14 ns on one endpoint
(``u_rxctx/mem_wdata_q[23]``), hold -0.27 ns worst; 55 pins over the slew limit (worst
2.52 ns against 2.51) and 71 over capacitance, most of the latter the output pads' 10 pF board
load, which the sign-off holds to the pads' tables instead. Run 6 read -4.59 ns at the
sign-off. The fast corner and the sign-off's own timing were not run on it.

runs/run7_routed.png is the flow's routing view of this database.

Sign-off of the routed variant
------------------------------

``signoff run`` on variant grtexp's routed database and its GDS (``scripts/finish_gds.py`` at
commit 137ba4c), seven jobs, out build/signoff-r7-whole, from a copy of
signoff/brodnica_ces.toml with this run's paths, started at 09:50 and done in about two hours.
The verdict was SIGNOFF FAIL on the record check alone (the figures differ from run 6's in
runs/signoff.csv, since the run was not recorded); every other miss was on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lvs, grid, ir (VDD 0.65%, 7.83 mV), power (110.2 mW), placement (52.21% over the whole
       core), sdc, constrained, exceptions, corners, parasitics, macros, gatesim, mutants, rtl
       and the rest
     - pass
   * - slack
     - setup -0.940 ns on ``u_rxctx/mem_wdata_q[23]`` (an o21ai_1 driving 493 fF, 7.29 ns of
       slew) and -0.109 ns on one more, func and bist at the slow corner; hold -0.279 ns
       (func, slow, at SRAM mask inputs), -3.027 ns in shift (slow, from ``line_rx_data[0]``
       and the other line inputs; 50 endpoints slow, 130 fast)
   * - electrical
     - slew over on 40 pins and capacitance on 58 at the slow corner
   * - clocks
     - register clock-pin slew 438 ps at the typical corner on 358 pins, against 150 ps
   * - antenna
     - 310 nets
   * - routing
     - top_layer: the 72 signal ports on TopMetal2
   * - drc
     - 3,024 markers: M3Fil.a2 2,830 and M2Fil.a2 70 (fill strips longer than 5 um), TV1.a 36
       and TV1.b 86 at the timeslot map's west edge, NW.b1 2

The flow's extraction had read the worst setup path at -0.14 ns, 0.8 ns better than the
sign-off's own parasitics, and the flow never timed hold from the chain inputs in shift:
constraints/lines.sdc cut hold from the line inputs on every clock, and the flow's SDC had no
shift input budgets. The kit's MFil.a2 holds a fill shape's bounding box to 5 um in both
directions, so the fill's strips, cut only into 4.5 um bands, broke it along their length.

Diagnosis of the clock slew: the tree builder left 344 leaf buffers more than 60 um from the
centre of their registers. The pin at 438 ps hangs on a leaf at the east end of the
receive-context SRAM's channel that drives four request registers 370 um to the west, over
0.38 pF of wire. The channel was 60% full, so legalisation did not push the buffer there.

ECO of the routed variant
-------------------------

``flow/eco.tcl`` at commit 213f120 with the sign-off's per-corner SPEFs of the routed database
(ECO_PARASITICS) and the committed SDC with the shift input budgets, variant grtexp_eco, eight
threads for the detailed route, from 10:22 to 11:50 while the sign-off above and run 8 shared the
machine:

* antennas on the detailed wires: 310 nets, 818 diodes;
* repair_design: 26 cells resized, 87 buffers in 99 nets;
* setup from -0.940 ns to +0.055 ns and hold from -3.027 ns to +0.030 ns (376 hold buffers for
  333 endpoints), both with the changed nets estimated;
* 80,157 cells locked in legalisation, 2,834 nets touched, 2,061 wires removed; decap back in
  the free sites (198,500 cells);
* detailed route 82.4 minutes: 12,460 violations after the first pass, then 2,106, 1,832, 5
  and 0; 6,105,204 um of wire and 591,261 vias;
* the 72 signal port pins moved to Metal5 and 25 SRAM grid TopVia1 arrays removed where they
  met a rail's row.

The GDS was finished with the fill that cuts strips both ways (commit 13a98a1): Metal2 40.7%,
Metal3 48.6%. On the ECO's database the project's own checks gave: scan shift PASS through all
eight chains (1,751 shift clocks), the four-state reset check PASS, and the floorplan check PASS
with 53.47% utilization by the project's definition (52.39% over the whole core).

A first sign-off pass on it (``--only slack,electrical,clocks,antenna,routing,grid``, out
build/so-r7e-quick) found no negative slack in any mode at any corner: setup +0.628 ns (func,
slow), hold +0.026 ns (func, slow) and +0.005 ns (shift, fast). Open there: 39 antenna nets (nets
that the ECO routed again), slew on 29 pins and capacitance on 31 at the slow corner (most at
the new diodes' nets), and the clock slew above; the grid passed.


A whole sign-off of the ECO's database (``signoff run --record``, seven jobs, out
build/signoff-r7e-whole) was started and the machine was shut down before it ended, about 70
minutes in. By then it had printed lock, design, size, structure, placement, crossings, equiv,
bench, coverage, grid, parasitics, slack (60 of 60), corners, power, exceptions, constrained and
sdc as passed, and antenna, electrical and clocks (433.5 ps on 349 pins) as open; routing, lvs,
drc, ir, macros, gatesim, mutants, rtl and the record had not run. Its report and the databases
were lost with the machine, and the current-density check was not run on the ECO's database.
Run 8 carries the next attempt.
