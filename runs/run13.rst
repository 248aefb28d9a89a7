Run 13: the tree-step fixes in a whole run from a clean checkout
================================================================

Runs 10 and 12 left the tree step at setup -3.72 ns and hold -0.19 ns at the flow's estimate,
and only the ECO rounds closed them. Run 10's trials on its own placement found the three
causes and their fixes (runs/run10.rst, Clock tree): one clock target for every line
synchronizer, and a last setup repair without buffering plus a hold repair on the legal
placement. Run 13 puts both through a whole run. It is a clean clone of commit 17151ae into an
empty build folder on a new machine, with

.. code-block:: text

   TREE_STEP_FIXES=1 NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

started at 00:47 on an idle machine of 15 cores. Beside it ran CI (``.ci/run``, 01:04 to 01:14,
605 s, and again from 06:23 during the own checks) and short OpenROAD sessions that read its
databases. ``make signoff`` ended at 06:31, 5 h 44 min after the start.

Flow
----

From the flow's logs in the run's build folder, against run 12 (runs/run12.rst). Synthesis to
detailed placement is the same code in both runs, since the fixes act in the tree step.

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 13
     - Run 12
   * - clock tree (01:06 to 01:16)
     - one target for the 24 line synchronizers, 2.914 ns (slow); hold buffers 696, 51 and 95
       in three repairs, no delay cell left for the mend; setup -0.58 ns, hold +0.05 ns at
       the flow's estimate (the trial on run 10's placement gave the same two figures)
     - setup -3.72 ns, hold -0.19 ns
   * - global route (to 01:24)
     - 3,908 SRAM diodes first; no overflow on any layer (Metal2 26.47%, 14.65% in all);
       antenna repair from 292 violations, 222 jumpers and 315 diodes in turns; 0 left
     - no overflow (14.32% in all)
   * - detailed route (to 01:59, 34.9 minutes)
     - 31,545 violations after the first pass, 0 at the end; 6,113,455 um of wire and 608,961
       vias
     - 30,477 to 0; 5,973,007 um (28.6 minutes)
   * - first ECO round (to 02:35)
     - sign-off parasitics: setup -1.080 ns, hold -0.170 ns; 69 antenna nets from the route,
       136 diodes; 87 resized, 289 buffers, 564 hold buffers; +0.162 and +0.100 ns estimated;
       reroute to 0 violations, 6,163,275 um
     - setup -2.026 ns, hold -0.597 ns; 580 hold buffers
   * - second ECO round (to 03:57)
     - setup -0.338 ns, hold -0.038 ns; 42 hold buffers; +0.212 and +0.100 ns estimated; after
       the reroute 7 antenna nets (19 diodes), then 1 (3 diodes), then none; 6,152,808 um
     - setup -1.249 ns, hold -0.082 ns; 21 hold buffers
   * - third ECO round (from 03:57)
     - setup +0.211 ns, hold -0.059 ns; no rebuffer chain to strip; 7 hold buffers; +0.211 and
       +0.100 ns estimated
     - input setup -0.148 ns, hold +0.065 ns; the chain of 50 buffers stripped

The finished GDS (seal ring and fill) followed the third round at 05:03, 4 h 16 min after the
start, 51 minutes later than run 12, most of it in the ECO rounds' reroutes after antenna
repair (the second round routed three times, the third twice).

The tree step now meets hold before routing, +0.05 ns at the flow's estimate against run 12's
-0.19 ns, and its setup miss is down from -3.72 ns to -0.58 ns. The routed database starts the
ECO with about half of run 12's setup and hold misses at the sign-off's parasitics, and the
third round had no chain to strip.

Sign-off
--------

``signoff run signoff/brodnica_ces.toml --record -j 14`` on base_eco3 and its finished GDS (out
build/signoff, 05:04 to 06:18, 75 minutes). Verdict:

.. code-block:: text

   SIGNOFF FAIL brodnica_ces (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, drc (main and density decks) and lvs (26 of 26) among them. ``signoff
run --only lock`` in the working checkout passed (2 of 2). The figures that ``--record`` wrote
differ from run 12's (below), and since the committed flow is still run 12's, the clone's
runs/signoff.csv was not copied back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 12
   * - setup, slow corner (worst of func, shift and bist)
     - +0.211 ns
     - +0.404 ns
   * - hold (every mode and corner)
     - +0.094 ns
     - +0.093 ns
   * - power, typical corner, workload's peak window
     - 109.22 mW
     - 108.31 mW
   * - static drop at the core supply pads
     - VSS 0.293% (3.51 mV), VDD 0.325% (3.90 mV), against 1.6%
     - VSS 0.289% (3.47 mV), VDD 0.284% (3.41 mV)
   * - cell area (sign-off's figure)
     - 1,658,900 um2
     - 1,615,210 um2
   * - wire
     - 6,154,230 um
     - 6,001,073 um

The cells take 43,690 um2 more than run 12's, and the setup margin is about half. Where the
area went was not broken down; the ECO rounds' hold buffers are nearly the same in number (564,
42 and 7 against 580, 21 and 6).

Electrical miss
---------------

The sign-off's electrical check fails on one pin, in all three modes at the slow corner:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 246 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout25095/X 308.9 fF (at most 300)

``fanout25095`` is an sg13g2_buf_1 that the third ECO round's ``repair_design`` put in (19
buffers in 25 nets, for 14 slew, 1 fanout and 17 capacitance violations that it found with its
margins). It is in none of the earlier databases. It sits beside its driver, ``load_slew24337``,
at (840.96, 1398.60) um and drives ``wire14567`` (an sg13g2_buf_8) 480 um further south, a
second buffer beside it and two antenna diodes. The ECO times the routed nets from the
sign-off's SPEF, and a net that the repair creates has no parasitics there (EST-0027), so the
repair saw only the pins' load on the new net and chose the smallest buffer. Once routed the net
carries 308.9 fF. Run 12's third round inserted buffers in the same way and its new nets
happened to stay within their limits, so this weakness is in the committed flow too and not
only in the tree-step fixes.

The fix has to act after legalisation in the last round, where the new nets' length is known:
estimate each new net's wire load from its pins' span and size its driver for it before the
reroute, or check the rerouted database with the flow's own extraction and resize there. Neither
was written or tried in this session.

Own checks
----------

scripts/own_checks.sh on base_eco3 (06:18 to 06:31): the routed floorplan check fails, the rest
pass.

.. code-block:: text

   PASS scan_shift
   PASS reset_xcheck
   PASS current_density
   FIGURE current_density_pct 27.5
   FAIL floorplan (see build/own_checks/floorplan.log)
   FAIL utilization: 53.4% (1658902 um2 cells, 1622332 um2 SRAM), target 52.0% from -1.0 to +1.0 points at stage routed
   FIGURE utilization_pct 53.43
   FIGURE utilization_whole_core_pct 52.38

The 43,690 um2 of cells over run 12 take the routed utilization from 52.72% to 53.43%, over the
specification's 52% by more than the check's one point. Run 13 therefore misses two checks, the
sign-off's electrical and the own floorplan check, and the tree-step fixes cost area that has to
be found before they can be the default.

Not done on this database: ``make handoff``, the layout picture, the BIST window's power and the
stricter antenna deck, since the run did not sign off and the flow that it tried is not the
default.
