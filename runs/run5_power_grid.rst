Run 5: power grid from the real pads
====================================

The first grid was the platform's own, widened a little: a 20 um ring, 4 um TopMetal1 and
TopMetal2 stripes every 75.6 um, and 2 um Metal5 stripes over the SRAMs. We measured it with
analyze_power_grid -enable_em on the placed database, fed at the bond pads of the eight core
supply pads as the sign-off feeds it, at a stand-in of 250 mW (190 mW of logic spread over the
standard-cell area by cell area, 5 mW in each SRAM).

Three faults showed. pdngen's -connect_to_pads strapped only the east and west pads, and none of
the four VDD pads, so ``scripts/power_sources.py`` failed on six of the eight::

    FAIL u_pad_vdd_east: no strap joins it to the VDD ring
    FAIL u_pad_vss_north: no strap joins it to the VSS ring

The rails ran on to the ring, so the ring's current also took the 0.44 um rails between the ring
and the first stripe::

    Metal1     VSS  followpin          0.442 mA    0.44 um    0.44 mA  100.3%  (382.96 1829.52)-(393.98 1829.52)

And the rail at y = 1757.70 um, 2.18 um above the receive-context SRAM, had no via stack across
the whole west stack, since its edge lay inside the SRAM grid's 2 um halo. The worst VDD drop was
on that rail.

The new grid (``flow/pdn.tcl``, ``flow/pad_straps.tcl``) joins each pair of facing supply pads by a
spine across the core, continues the spine's stripes past the ring to the pads' supply bars,
stops the rails at the core edge, narrows the rail via stacks to four cuts, and takes the SRAM
grid's halo to 1 um. The pad straps were held to the pads' obstructions by script and to the
kit's KLayout deck on clips of the four pad regions, with no marker beyond those of the bare pads.

.. list-table::
   :header-rows: 1

   * - At 250 mW
     - First grid
     - New grid
   * - VDD drop
     - 18.6 mV (1.55%)
     - 6.2 mV (0.52%)
   * - VSS drop
     - 14.5 mV (1.21%)
     - 6.4 mV (0.53%)
   * - worst use of the DC limit
     - 100.3% (Metal1 rail at the ring)
     - 20.6% (Metal1 rail in the centre logic)
   * - power at which both bars still pass
     - 140 mW
     - 680 mW
   * - Metal5 tracks free over an SRAM
     - 73%
     - 63%
   * - Metal2 width of a rail via stack
     - 3.89 um
     - 1.43 um

At 675 mW the new grid read 1.39% and 1.44% of drop and 55.6% of the DC limit, which confirms the
linear scaling. These are stand-in figures: the sign-off measures the drop at the final netlist's
own power, and the pad cells are taken as ideal between their bond pads and supply bars.
