Run 8: the committed flow with the new grid, row cuts and clock leaves
======================================================================

Run 8 goes from RTL to the finished GDS with the committed flow, from a clean checkout into an
empty build folder (``NUM_CORES=8 flow/run_full.sh`` in a worktree, started 14:16 at commit
6cd2006; the ECO stage read flow/eco.tcl of commit 705ba34, whose only change is the ECO's
margins below). What differs from run 7:

* TopMetal1 mesh of 5 um stripes at 37.8 um, for the rails' current into their stacks;
* SRAM grid TopVia1 arrays removed where they meet a rail's row at an SRAM edge (22);
* rows cut where their NWell half faces an SRAM edge (10 rows);
* the SRAM clock taps' wire allowance of 0.6 ns/mm;
* clock leaf buffers moved beside their registers after the tree (350 leaves);
* the tester's shift input budgets in the flow's SDC, so hold is repaired from the chain inputs;
* the global route's own layer adjustments and antenna repair at global route;
* the ECO on the sign-off's parasitics, with antenna repair on the detailed wires at a 30% ratio
  margin and design-rule repair at 40% slew and 30% capacitance margins.

Earlier starts
--------------

A first start at commit 6fdc4ee was stopped at the clock tree: its floorplan had taken the rail's
TopVia1 row out where it only touched the SRAM grid's array, and the placement checks found two
VSS rail pieces east of the east stack cut off the grid (PSM-0069). Commit 3248cb8 takes the SRAM
grid's array out instead, and the restarted run's checks pass.

A second start at commit 3248cb8 (``NUM_CORES=4``, while run 7's ECO and sign-off shared the
machine) reached detailed routing, and the machine was shut down during it; its databases were
lost. Its figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed placement (11:18 to 12:02)
     - placement checks all pass (cells, layout and supply connectivity, timing in every mode,
       floorplan at 49.21%, scan chains of 1,622 to 1,623 flops); func WNS -4.688 ns, TNS
       -2,692 ns, hold -0.709 ns at the placement estimate; repair after global placement 26 min
   * - ``signoff run --early`` on the placed database (build/signoff-early8)
     - SIGNOFF PARTIAL with sdc, constrained and the rest of the early checks passed
   * - clock tree (to 12:19)
     - 350 leaves moved beside their registers, 5 buffers over a fanout of 8 split; after the
       repair setup -0.17 ns, hold -0.05 ns (flow's estimate)
   * - global route (to 12:43)
     - no overflow on any layer; antenna repair 22 violations, then 12 jumpers on 10 nets and 35
       diodes in three rounds, 0 left (the restart's log below counts 307 in the first round
       and 22 in the second)
   * - detailed route
     - started 12:52 with decap in the free sites and 12 threads

The restart
-----------


From 14:16 to 16:48, all stages on the same machine, eight threads for the flow and twelve for
detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to detailed placement (to 14:50)
     - the same figures as the earlier start: placement checks all pass, func WNS -4.688 ns,
       TNS -2,692 ns, hold -0.709 ns, floorplan 49.21% (48.22% over the whole core), longest
       scan chain 1,623 flops; repair after global placement 15.7 min
   * - ``signoff run --early`` on the placed database (build/signoff-early)
     - SIGNOFF PARTIAL: lock, exceptions, sdc (31 of 31) and constrained (26 of 26) passed,
       as CI's early run reads them
   * - clock tree (7.5 min)
     - 350 leaves moved beside their registers, 5 buffers over a fanout of 8 split; SRAM
       clock lead 0.938 to 1.252 ns slow, 0.352 to 0.571 ns fast; the repair after the tree
       put in 110 buffers and 1,270 hold buffers; setup -0.17 ns, hold -0.05 ns (flow's
       estimate)
   * - global route (8.5 min)
     - no overflow on any layer (14.59% of the resources used); antenna repair 307
       violations, then 238 jumpers on 202 nets and 248 diodes, 12 jumpers on 10 nets and
       31 diodes, 4 diodes; 0 left
   * - detailed route (43.6 min, 12 threads, decap in the free sites)
     - 0 violations: 31,297 after the first pass, then 8,269, 7,139, 206, 19, 9, 9 and 0;
       5,909,011 um of wire and 578,451 vias; 64 nets over the antenna ratio (72 pins) by
       the flow's check
   * - the sign-off's parasitics of the routed database, then the ECO (15:58 to 16:30)
     - routed: setup -0.763 ns, hold -0.305 ns (TNS -4.248 ns) under the flow's SDC;
       116 diodes for 64 antenna nets at the 30% margin; repair_design 72 cells resized and
       99 buffers in 96 nets (117 slew, 20 fanout and 31 capacitance misses at its margins);
       99 hold buffers for 111 endpoints; +0.119 ns setup and +0.030 ns hold with the
       changed nets estimated; 80,271 cells locked, 4,227 nets touched, 3,965 wires removed;
       decap back in (199,002 cells); detailed route 21.3 min: 9,792, 1,971, 1,873, 10 and 0
       violations; 5,906,174 um of wire and 581,336 vias
   * - GDS (to 16:48)
     - seal ring and fill; densities after fill: Activ 43.6%, GatPoly 23.1%, Metal1 42.5%,
       Metal2 40.3%, Metal3 48.5%, Metal4 50.8%, Metal5 49.0%, TopMetal1 49.1%, TopMetal2
       46.7%

The flow took 94 minutes to the routed database. runs/run8_routed.png is the flow's routing
view of the ECO's database, runs/run8_congestion.png its congestion view and
runs/run8_ir_vdd_flow.png the flow's own VDD drop view (fed at the flow's points; the
sign-off's figure below is fed at the pads).

Checks on the routed database before the ECO
--------------------------------------------

``signoff run -D stage=base --only clocks,ir,antenna`` (two jobs, out build/so-r8-base):

* ir: pass, 0.335% (4.02 mV) worst, fed at the pads (run 7: 0.65%);
* clocks: open, register clock-pin slew 217.7 ps at the typical corner on 6 of 12,351 pins
  against 150 ps (run 7: 438 ps on 358 pins); clock skew 1.806 ns, port skew 0.584 ns;
* antenna: open, 64 nets.

``scripts/check_current_density.py`` on those IR results: pass, 29.0% of the LEF DC limit at
the workload's power on a VSS Metal1 rail at (2590.39, 1625.40), 36.3% at 1.25 times the power,
against the 56% bar (run 7: 73.0%). The ECO changes no part of the grid.

The six clock pins: the worst two are jitter-buffer read-data registers hung with two leaf
buffers on one branch, driven by a wire buffer that the repair after the tree had put into the
branch, 490 um away over 1,215 um of wire. The others hang 700 to 800 um from their branch
buffers. Commit af37e9c gives every register clock pin more than 200 um from its net's driver,
on a net that also drives other cells, a buffer of its own, after the repair that follows the
tree and in the ECO (flow/clock_leaves.tcl); on this database it would add 49 buffers at a
100 um limit.

Timing by the flow's extraction of the ECO's database under constraints/func.sdc at the slow
corner (an openroad session with the slow Liberty views) finds 11 endpoints over the line
inputs' functional bound, up to -1.56 ns, at the first stages of the line synchronizers and at
two chains' first flops: the path from ``line_rx_clk[5]`` passes 13 delay cells. The routed
database before the ECO has the same 11 (-1.58 ns), so the repair after the tree padded them
for hold. The flow's SDC gives the line inputs the scan clock's budgets, and since the scan
clock is exclusive of the core clock the bound, written for unclocked inputs, timed nothing in
the flow. Commit d134fdf launches the line inputs by the core clock as well, which the flow's
timing then reads as the functional mode does (the same -1.56 ns on the same database).

Whole sign-off of the first ECO round
-------------------------------------

``signoff run --record`` on variant base_eco and build/final/brodnica_ces.gds (six jobs, out
build/signoff, 16:48 to 18:13 with the pending rows of commit eb95139), while the second round
below shared the machine. The verdict was SIGNOFF FAIL: 24 checks passed, among them lock,
design, size, structure, placement, bench, equiv, crossings, parasitics, corners, exceptions,
constrained, sdc (31 of 31), coverage, grid, lvs (26 of 26), gatesim, routing (6 of 6: the port
pins on Metal5), macros, power (105.5 mW), mutants, rtl, ir (0.335%, 4.02 mV) and goals; slack (setup -1.635 ns on the line
inputs' bound, func and bist at the slow corner, 13 endpoints), electrical (slew on 10 pins,
the worst a jitter-buffer SRAM's A_ADDR[4] at 1.792 ns against 0.595, and capacitance on 3)
and antenna (21 nets) were open under their rows; drc failed on an item with no row: the main
deck was clean (no NW.b1, TopVia1 or fill-strip markers), and the density deck found Metal2
under 25% in two 800 um windows (M2Fil.h at (1600, 1200) and (1600, 1600)). Measured with
KLayout over the deck's windows centred there (800 um, stepped by 400 um), Metal2 covers 24.0%
and 24.2% (13.3% and 13.2% drawn, 10.7% and 11.0% fill) in the crowded centre column. Run 7's
GDS, whose fill laid uncut Metal2 strips, passed this rule. The record check wrote the run's
figures to runs/signoff.csv (the second round's whole run below overwrites them).

``scripts/check_current_density.py`` on this run's IR results and database: pass, 28.8% of the
limit on the VSS Metal1 rail at (2590.39, 1625.40), 36.0% at 1.25 times the power. The other
own checks on base_eco (``scripts/own_checks.sh``, 16:48): scan shift through all eight chains
and the four-state reset check pass, the floorplan check passes at 53.31% (52.24% over the
whole core); its current-density step, given the IR results of the database before the ECO,
failed on unmatched segments, as it should.

The SRAM address pin hangs on a sg13g2_buf_1 that the first round's repair_design put in as a
wire buffer, 1,254 um from the pin: the round had no parasitics for the nets that it made.

Second ECO round
----------------

``flow/run_eco.sh base_eco base_eco2`` at commit 9bf1f40's flow (flow/eco.tcl with the buffers
for far clock registers, constraints/flow.sdc with the line inputs launched by the core clock),
eight threads for its detailed route, 16:48 to 17:46:

* the sign-off's parasitics of base_eco: setup -1.635 ns (TNS -10.33 ns) on the line inputs'
  bound, now timed by the flow's SDC; hold +0.008 ns;
* 26 register clock pins more than 200 um from their drivers, 19 buffers added;
* 21 antenna nets, 46 diodes;
* repair_design: 15 cells resized and 22 buffers in 25 nets (28 slew, 4 fanout and 8
  capacitance misses at its margins);
* setup repaired to +0.001 ns by 25 cells sized up on the padded paths; 8 hold buffers for 9
  endpoints (+0.032 ns);
* 80,627 cells locked, 1,592 nets touched, 1,504 wires removed; detailed route 30.6 minutes:
  4,167, 994, 934, 11, 2, 2 and 0 violations; 5,906,957 um of wire and 581,917 vias.

``signoff run -D stage=base_eco2 --only slack,electrical,clocks,antenna,routing`` (five jobs,
out build/so-eco2-quick): slack passed in every mode and corner, worst setup +0.021 ns (func and
bist, slow), worst hold +0.028 ns (fast); electrical and clocks passed every item (their
pending rows of the first round were then stale); antenna 4 nets, up to a ratio of 242.7.

The project's own checks on base_eco2 (``scripts/own_checks.sh``): scan shift and the
four-state reset check pass, the floorplan check passes at 53.33% (52.26% over the whole
core), longest chain 1,623 flops. The current-density check, given the IR results of the
routed database before the ECO, failed as it should: 4,882 VDD and 6,010 VSS segments did not
match the second round's grid of cells; it is run again on the whole sign-off's IR results.

Antennas at the SRAMs
---------------------

The sign-off's antenna check does not see a gate whose driver only a higher metal joins, as at
an SRAM output. A copy of the kit's antenna deck without that allowance (made with ``sed`` from
the kit's antenna.drc, as 'signoff help closing' gives it; not part of the project) was run with
KLayout on two GDS files of this run:

* the flow's GDS of the routed database before the ECO: 152 gate markers on Metal2 to
  TopMetal2, ratios 201 to 715, 114 over 220;
* the second round's finished GDS: 12 gate markers, 8 over 220 (the most 455.5), 6 of them
  within 60 um of an SRAM.

The clock tree at commit 5c5efb9
--------------------------------

The tree step of the committed flow (flow/cts_post.tcl with the buffers for far clock registers
and the flow's SDC with the line inputs launched by the core clock) was run on a placement of
the same netlist (CI's placement at commit d134fdf, four threads, 18:47 to 18:56): 350 leaves
moved, 19 buffers added for far clock registers (the same 19 places as in the second ECO
round), setup -0.17 ns as before, but hold -0.82 ns, where run 8's tree reached -0.05 ns. The
hold repair stopped with RSZ-0064 at -0.768 ns on ``line_rx_clk[5]``'s synchronizer (43
endpoints, TNS -8.38 ns): with the line inputs' bound now timed, it no longer pads those paths
without limit, and it did not find the delay that both windows allow at the placement's
estimate. On the routed database the second ECO round found it (+0.032 ns hold and +0.001 ns
setup estimated; +0.028 ns and +0.021 ns at the sign-off). Whether the first ECO round of a
fresh run closes it is not yet known.

Whole sign-off of the second round
----------------------------------

``signoff run --record`` on variant base_eco2 and build/final_base_eco2/brodnica_ces.gds, six
jobs, out build/signoff-eco2, 18:02 to 19:22 with the pending rows of commit b75200f (the
antenna and Metal2 density rows). Verdict SIGNOFF OPEN, nothing unlisted: 27 checks passed;
open antenna and drc.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, equiv, bench, grid, parasitics,
       coverage, corners, exceptions, constrained, sdc (31 of 31), gatesim (8 of 8), lvs (26
       of 26), routing (6 of 6), macros, mutants, rtl, goals
     - pass
   * - slack
     - pass, 60 of 60: setup +0.021 ns (func and bist, slow), hold +0.028 ns (fast)
   * - electrical
     - pass, 28 of 28
   * - clocks
     - pass, 27 of 27: register clock-pin slew 76.1 ps at the typical corner, clock skew
       1.799 ns, port skew 0.595 ns
   * - power
     - pass: 105.7 mW
   * - ir
     - pass: 0.335% (4.02 mV), fed at the pads
   * - antenna
     - open: 4 nets (net13362, net20427, net20423 and one more; ratios up to 242.7)
   * - drc
     - open: M2Fil.h at (1600, 1200) and (1600, 1600); the main deck is clean

Figures of the run (runs/signoff.csv): die 10.600 mm2, core 6.096 mm2, cell area 1.563 mm2,
wire 5,906,957 um, 103,790 timed endpoints.

``scripts/check_current_density.py`` on this run's IR results and base_eco2: pass, 28.7% of the
limit on the VSS Metal1 rail at (2590.39, 1625.40), 35.9% at 1.25 times the power.

Pending list by class after this run: antenna 1 row (4 nets), drc 1 row (M2Fil.h, 2 windows);
no slack, electrical, clocks, routing or own-check rows.
