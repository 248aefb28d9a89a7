Run 19: placement repair on the matched wire estimates
=====================================================

The placement checks of run 18 read -4.482 ns (func, slow corner) on the placed database, while
the flow's own setup repair in the same stage had ended at +0.018 ns and seen only 58 violating
endpoints. Both read the same database and SDC and source flow/layer_rc.tcl. The cause is in the
installed flow's detailed-placement step: its script loads the design (which sources
LAYER_PARASITICS_FILE) and then sources the platform's setRC.tcl unconditionally, so that every
estimate in that stage, the POST_DETAIL_PLACE_TCL hook included, uses the platform's wire
capacitance of 0.173 fF/um instead of the 0.348 fF/um that matches the sign-off's extraction. An
OpenSTA session that loads the database as the flow does, with layer_rc.tcl alone, finds 6,667
violating endpoints and -5.59 ns on 3_4_place_resized.odb. The other stages load the design in
the same way without the second file, so only placement was affected.

flow/place.tcl now sources LAYER_PARASITICS_FILE and estimates again before the repair. Run 19
is run 18's synthesis, floorplan and global placement (the same files, bit for bit) with that
hook, from 3_5_place_dp on, at six threads beside run 18.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 18 (= run 17)
   * - placement repair (flow's view)
     - 6,428 endpoints from -5.545 ns to -0.677 ns; 399 resized, 122 buffers, 36 removed; 198 s
     - 58 endpoints from -1.159 ns to +0.018 ns; 14 s
   * - placement checks (``flow/check_timing.tcl``, func, slow corner)
     - WNS -0.714 ns, TNS -3.751 ns; shift -0.179 ns
     - WNS -4.482 ns, TNS -2,277.817 ns; shift -4.466 ns
   * - utilization at placement (``scripts/check_floorplan.py``)
     - 47.99%
     - 47.94%
   * - clock-tree step (flow's estimate)
     - setup -0.22 ns, hold +0.05 ns; 395 + 187 + 14 hold buffers
     - setup -0.02 ns, hold +0.05 ns; 1,807 + 20 + 12 hold buffers
   * - global route (OpenSTA on 5_1_grt.odb with its guides, matched estimates, slow corner)
     - setup -1.669 ns, TNS -91.7 ns; 0 overflow, 0 antenna violations
     - setup -1.849 ns, TNS -127.0 ns; 0 overflow, 0 antenna violations
   * - detailed route
     - 32,000 violations after the first pass, 0 at the end; 6,073,980 um, 599,477 vias (48 min)
     - 31,443 to 0; 6,073,966 um, 599,982 vias
   * - first ECO round, at the sign-off's parasitics
     - setup -2.922 ns (TNS -15.941 ns), hold -0.408 ns; 71 antenna nets
     - setup -2.244 ns (TNS -16.358 ns), hold -0.332 ns; 53 antenna nets
   * - first ECO round's repair, and its estimate after it
     - 71 antenna nets (144 diodes), 87 resized, 306 buffers, 39 upsized, 420 hold buffers;
       setup -0.062 ns, hold +0.100 ns
     - 53 antenna nets (97 diodes), 93 resized, 294 buffers, 432 hold buffers; setup -0.134 ns,
       hold +0.100 ns
   * - second ECO round, at the sign-off's parasitics of the first
     - setup +0.104 ns, hold -0.082 ns
     - setup -2.820 ns, hold -0.075 ns
   * - second ECO round's repair
     - 25 antenna nets (66 diodes), 32 resized, 65 buffers, 15 hold buffers; detailed route to 0
       violations, 6,103,196 um, no antenna violation
     - 25 antenna nets (65 diodes), 23 resized, 47 buffers, 26 upsized, 22 hold buffers
   * - third ECO round, at the sign-off's parasitics of the second
     - setup +0.153 ns (no negative slack), hold +0.028 ns
     - setup +0.032 ns, hold +0.069 ns
   * - third ECO round's repair, and its own extraction (capacitance times 1.2) after routing
     - 5 buffers in one rebuffer chain stripped; 5 resized, 14 buffers, 7 hold buffers; 2
       antenna nets (3 diodes), then none; setup -0.079 ns, hold +0.080 ns, one buffer upsized;
       6,103,514 um
     - 174 buffers in seven chains stripped; 2 resized, 10 buffers, 2 hold buffers; setup
       -0.210 ns, hold +0.061 ns, one buffer upsized; 6,097,345 um

At the sign-off's parasitics run 19 has +0.104 ns of setup slack after one round and +0.153 ns
after two, where run 18 (and run 17) had -2.820 ns and +0.032 ns, run 17's sign-off +0.032 ns
after three and release 1.2's +0.023 ns after four. Run 17's
second round started at -2.820 ns on the assembly buffer's write data, which its repair buffered
only then (runs/run17.rst). In run 19 no such miss was left after the first round. Why the first
round reached it here and not there was not traced.

The tree step now starts from a design whose long wires are already buffered, and needs less
than a third of the hold buffers. Global route gains 0.18 ns of worst slack and a quarter of
the negative slack. After detailed routing the two runs are close again, and their worst
routed paths (OpenSTA with the sign-off's slow SPEF, ideal clocks) have the same cause:
segmentation's request registers (``req_kind_q[0]`` in run 18, ``req_both_q`` in run 19) reach
the write-data registers of assembly buffer 1 through one gate that drives about 0.5 pF of wire
to the SRAM stack (run 18: an ``o21ai_1`` at 0.48 pF, 7.13 ns of slew, -2.22 ns). On run 18's
placed and globally routed databases the placement estimate gives that net 0.09 pF (1.83 ns of
slack), so the route to the stack is about five times longer than its estimate and no repair
before routing sees it. The fix lies in the RTL or the placement (a copy of the select near the
stack), not in the repair.

The fourth round (port register clocks) started from +0.153 ns and +0.102 ns at the sign-off's
parasitics of base_eco3. Line 3's and 4's line_tx_clk registers hung on the same late leaf as in
run 17 (4.04 ns against a mean of 3.495 ns) and moved, with those of lines 1, 2 and 5 and
reassembly's ``dist_base_q[0]``, to leaves near the mean, as in run 17. Detailed routing went from 1,039 violations to 0, and its own extraction read
-0.079 ns and +0.079 ns. Its finished GDS and a sign-off of base_eco4 had not run when this record
was written. Run 19 ran from placement on at six threads, where ``make signoff`` uses eight, so
a whole run from b82db0c gives the same flow but not the same database bit for bit.
