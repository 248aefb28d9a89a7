Run 22: Metal5 notches beside the SRAM grid
==========================================

The layout built from commit 361d837 has two Metal5 gaps of 0.23 um where M5.e asks for 0.24 um,
at (2859.21, 1051.27) and (2859.21, 1262.94), just east of jb[5] and jb[6]. Each lies between the
3 um VSS stripe that the power grid lays over the SRAM (y 1051.38 to 1054.38, to x 2860.02) and
the VSS landing of a rail's via stack below it (x 2858.45 to 2859.97, 0.62 um tall), over a run of
1.52 um. Both shapes are supply wiring, so the router never compares them, and the kit's deck
measures a line's space only against the wide parts of the layer, never one wide line against
another, so the sign-off's drc passed them. Release 1.2 has the same netlist, floorplan and
power-grid scripts and so the same two gaps.

The power-grid step now fills every gap between two Metal5 shapes of one supply net that is
narrower than the technology's spacing table asks for the wider shape and their common run
(``flow/pdn_notch.tcl``). The sign-off's drc also runs ``signoff/rules/wide_space.drc``, which
measures every gap of our own wiring beside a wide line on Metal1 to Metal5 with the kit's rule
values. Run 22 is ``NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff`` from a clean
clone of 094419f. Its floorplan log reads::

    [INFO FLW-0095] VSS: Metal5 notch filled at (2858.45, 1051.15) over 1.52 um
    [INFO FLW-0095] VSS: Metal5 notch filled at (2858.45, 1262.83) over 1.52 um
    [INFO FLW-0095] VDD: Metal5 notch filled at (429.82, 1084.38) over 1.11 um
    [INFO FLW-0095] VDD: Metal5 notch filled at (429.82, 1296.06) over 1.11 um
    [INFO FLW-0096] 4 Metal5 notches filled

The two VDD notches west of the SRAMs were filled by the older minimum-space version of the step
as well. Detailed routing came out as run 19's (6,073,980 um of wire, 599,477 vias), so the fill
changed no signal route. The routed database before the ECO rounds (base) was finished with
``scripts/finish_gds.py`` (seal ring and density fill, 115 s) and judged by
``signoff run signoff/brodnica_ces.toml --only drc -D stage=base`` at six jobs beside the ECO
rounds::

    PASS  drc          4 of 4 items passed, 3527 s
    own/wide_space: 10 rules ran
    deck: ran 591 KLayout rules, density

As a bad input, the same finished GDS with the two VSS fills erased was given to the own deck
alone (7 min 54 s, 2.4 GB). It marked exactly the two gaps that were reported, and nothing on any
other rule::

    M5.e polygon: (2858.45,1262.83;2858.45,1263.06;2859.97,1263.06;2859.97,1262.83)
    M5.e polygon: (2858.45,1051.15;2858.45,1051.38;2859.97,1051.38;2859.97,1051.15)

.. list-table::
   :header-rows: 1

   * - Layout
     - M5.e (own deck)
     - Kit's main and density decks
   * - 361d837, finished
     - 2 reported, at (2859.21, 1051.27) and (2859.21, 1262.94); the own deck was run only on the
       supply Metal5 of such a floorplan, where it marks the same two
     - pass (sign-off of release 1.2, run 17)
   * - run 22 base, finished, both VSS fills erased
     - 2, at the same places
     - not run
   * - run 22 base, finished
     - 0 (and 0 on the other nine rules)
     - 0 markers
   * - run 22 base_eco2, finished
     - 0 on all ten rules
     - not run

The ECO rounds move and resize cells and reroute signal nets, and leave the power grid as it is.
Each of them also runs the notch step for databases floorplanned without it, and at 094419f that
step added the four fills again in every round (base_eco2's database holds three copies of each,
on top of one another). Overlapping boxes of one net merge, so the layout is the same, but the
step now leaves a notch alone when a box of its net already covers it. On run 22's base database
it then fills nothing, and with its four fills removed it fills the same four again.

The database after the second round (base_eco2) was streamed with the flow's GDS step and
``scripts/finish_gds.py`` into a folder of its own and given to the own deck alone (5 min 13 s),
which marked nothing on any rule. Run 22 did not reach its finished layout (base_eco4) or its
sign-off in the time available, so neither that layout's DRC nor any other sign-off item of run
22 was checked. The kit's extra rules were not run, as in every run. Release 1.2's layout was
not rebuilt and keeps both gaps.
