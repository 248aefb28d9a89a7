Run 6: first routed chip
========================

RTL to a detailed route and the flow's GDS, with the reworked power grid of run 5 and decap in
the free sites before detailed routing. Synthesis to the clock tree and global route ran at
commit 1d0f8f7 on eight threads, into an empty folder. The detailed route and the final steps
ran again on twelve threads at the settings of commit a4eb549 (antenna repair left out), after
the first detailed route had been stopped in its antenna pass (below). The timing ECO stage
(flow/eco.tcl) was not run on this database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - synthesis
     - 4 min
     - 55,074 logic cells (12,350 flops), 12 SRAMs, 88 pads, as in run 4
   * - placement
     - 13 min
     - func and bist WNS -0.012 ns, TNS -0.019 ns; shift +0.352 ns; utilization 50.82%
       (project), 49.75% (whole core)
   * - clock tree and repair
     - 6 min
     - setup WNS +0.01 ns, hold WNS +0.05 ns (flow's estimate); registers' mean 3.584 ns slow,
       1.906 ns fast; SRAM clock lead 1.005 to 1.196 ns slow, 0.379 to 0.594 ns fast
   * - global route
     - 18 min, 7 of them pin access
     - 1 track of overflow (Metal3, at the east stack's edge), 7,667,344 um, 633,278 vias
   * - decap fill
     - 9 s
     - 183,865 decap cells, 2.27 mm2
   * - detailed route
     - 101 min on 8 threads, 69 min on 12
     - 26,611 violations after the first pass, then 6,102, 5,387, 85, 10 and 0;
       6,103,462 um, 564,990 vias
   * - final report and GDS
     - 14 min
     - 299,545 instances with decap and fill; 391 nets over the antenna ratio
   * - seal ring and density fill
     - 2.6 min
     - Activ 43.5%, GatPoly 22.8%, Metal1 to Metal5 42.4, 32.6, 47.1, 51.0, 48.6%,
       TopMetal1 51.6%, TopMetal2 46.5%

Global routing converged this time. With the new grid and the same settings as run 4 it ended
with one track of overflow, and the detailed router cleared it. The detailed route's slow part is
Metal2 around the densest logic in the centre column, where spacing and short violations stayed
above 5,000 for two passes before falling to 85::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing     2872     65     41      4
    Short             2033    202     86     76

Antenna repair after the detailed route
---------------------------------------

The first detailed route ran antenna repair after its last pass, as the committed settings then
asked::

    [INFO GRT-0012] Found 391 antenna violations.
    [INFO GRT-0015] Inserted 1,044 diodes.

The rows were full of decap, so the diodes went into the small gaps left between decap cells,
some way from their pins, and the detailed route that followed started again from 22,769
violations, a route as long as the first. With up to three such rounds the run could not finish
in the time left, so it was stopped and the detailed route was run again with antenna repair off
(commit a4eb549). The 391 nets over the antenna ratio stay in this database. Diodes belong at
global route, before the decap fill, where they get room next to their pins; that is the next
change to the flow.

Routed utilization and outline
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, routed
   * - core and die
     - 2,412.48 um square core in a 3,198.72 um die
   * - standard cells (no fill or decap), SRAMs
     - 1,482,673 um2, 1,622,332 um2
   * - utilization, project's definition (core less keep-out)
     - 54.52%
   * - utilization over the whole core
     - 53.37%
   * - core for 52% at this area
     - 2,468.5 um (die 3,254.8 um with the same pad ring)

The clock tree, hold buffers and timing repair added 16.5% to the placed cell area (1,273,168 um2), so the routed
design misses the 52% target by 2.5 points on the current core (scripts/check_floorplan.py
--stage routed fails). The outline that 52% gives, a 2,468.5 um core, is the one to fix at
the targets.

Pictures
--------

``runs/routed_layout.png`` (the final database), ``runs/run6_congestion.png`` (global-route
congestion) and ``runs/run6_ir_vss_flow.png`` (the flow's own VSS drop map at its default settings
and activity, not the sign-off's figure).

Sign-off
--------

``signoff run`` on the routed database and the finished GDS, from a copy of
signoff/brodnica_ces.toml with this run's paths, at commit 6328997 with twelve jobs. Routing,
DRC and LVS had not finished when this record was written. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings, placement, macros, grid, constrained,
       exceptions, corners, parasitics, bench, coverage, mutants, gatesim
     - pass (gatesim on the synthesized and the final netlist, 8 of 8)
   * - power
     - pass: 108.2 mW in the workload's peak window at the typical corner, 80.2 mW internal,
       27.9 mW switching, 0.17 mW leakage (the sum of power/instances.tsv)
   * - ir
     - pass: VDD 7.02 mV (0.58%), VSS 7.19 mV (0.60%) at the workload's power, fed at the core
       supply pads, against 1.6%
   * - antenna
     - fail: 391 nets
   * - slack
     - fail: setup -4.594 ns in func and bist at the slow corner (875 endpoints, 735.5 ns in
       all); hold -0.189 ns slow, -0.178 ns fast (func), -0.229 ns (shift, fast)
   * - electrical
     - fail: slew over on 1,343 pins at the slow corner (worst 6.66 ns at
       ``g_jb[7].u_jb/mem_addr_q[4]``), capacitance on 408 pins (the output pads into 10 pF
       among them), fanout 16 on 8 clock root buffers
   * - clocks
     - fail: clock-pin slew 313 ps at the typical corner on 389 pins, against 150 ps
   * - sdc
     - fail: every port budget shifted by the registers' mean clock arrival

The worst setup path runs from the stack write request to ``g_jb[7]``'s address register through a
net whose slew reached 6.7 ns: long routed nets that the placement-based repair had judged short
enough. That is the ECO's work. The sdc miss is a fault of the constraints: with pads, budgets count
from the pin edge, and the SDC took ``at_mean_arrival``, which is meant for a block without pads.
Commit 03e4f5f counts them from the pins and lists the output pads' pins under
``[[timing.macro_pin]]``, whose Liberty limit of about 2 pF lies below the 10 pF board load. Input
hold at the port flops then needs the clock tree's insertion delay in delay cells, which the
repair after the tree adds; this needs the flow run again from the clock tree.

The project's own checks on the routed netlist and database: scan shift through all eight
chains (1,751 shift clocks) and the four-state reset check pass; the floorplan check fails on
utilization alone (54.52%). The current-density check read the sign-off's VDD file (1,408,542
segments; the four VDD feed points carry 87.9 mA, 19.1 to 25.3 mA each) but was still in the
VSS file when it was stopped after 13 minutes, so it gave no verdict; it needs to be made faster
for files of this size. The sign-off run was stopped at the same time, in its routing, DRC and
LVS checks, so it printed no verdict line.

ECO trial
---------

flow/eco.tcl ran on this database on four threads. At its own extraction it read setup
-3.512 ns and hold -0.217 ns. repair_design inserted 106 buffers and resized 108 cells for 219
slew and capacitance misses, repair_timing resized 107 cells for setup (-0.584 ns with the changed
nets not extracted) and added 394 hold buffers (+0.030 ns). 5,091 nets were touched. Its detailed
route then ran track assignment on every net of the design (574,703 wires), as the antenna pass
had, and had not finished when this record was written; why the router takes the whole design again is
the first thing to find before the next ECO.

Sign-off under the present constraints
--------------------------------------

The next day the sign-off ran whole on this database again, with the port budgets counted from
the pins, the GDS refilled by the fill of commit 125c9e0 and the kit's extra DRC rules left out
(seven jobs). The current-density check, made faster, gave its verdict on the same currents.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -4.594 ns (func and bist, slow corner, 875 endpoints); hold -3.121 ns (shift,
       slow corner) at port inputs, which the flow had repaired against the older budgets
   * - electrical
     - slew on 1,314 pins, capacitance on 379 (slow corner), fanout 16 on 8 clock root buffers
   * - drc (main deck)
     - M2Fil.a2 2,356 and M3Fil.a2 3,895 (fill strips merged wider than 5 um), TV1.a 68 and
       TV1.b 190 (TopVia1 at the east stack's west edge), M5.b 4, NW.b1 2 (a row meeting the
       receive-context SRAM and the timeslot map)
   * - routing
     - top_layer fails: the 72 signal ports are the bond pads' pins on TopMetal2
   * - ir, power, gatesim, mutants, rtl, sdc (31 of 31) and the rest
     - pass
   * - current density (own check)
     - 74.8% of the LEF limit on a VSS Metal1 followpin beside its via stack, 15 items over
       the 56% bar; 2 min 16 s for both nets

The ECO's full reroute turned out to be expected: every incremental detailed route starts
with the router's first passes over the whole design.
