Run 11: the release commit's flow from a clean checkout
=======================================================

Run 11 repeats the chip from a clean clone of the release commit 5abdd27 into an empty build
folder on a fresh machine, to show that the committed flow gives run 10's database again:

.. code-block:: text

   NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff

It started at 16:33. The flow takes longer on this machine than run 10 did (detailed routing 63
minutes with eight threads, against 33 minutes with twelve in run 10), so the three ECO rounds
and the whole sign-off (about 80 minutes at fourteen jobs) could not finish within the session
that started it. What is below is what it had done when this record was written; no figure of
its sign-off exists.

Stage by stage against run 10
-----------------------------

From the flow's logs in the run's build folder:

.. list-table::
   :header-rows: 1

   * - Stage (time)
     - Run 11
     - Run 10
   * - synthesis (16:33 to 16:35)
     - 55,096 logic cells, 12,350 flops, 12 SRAMs, 88 pads
     - the same
   * - placement (to 17:09)
     - func WNS -4.571 ns, TNS -2,376.966 ns at the placement estimate; utilization 47.87%
       (46.93% over the whole core); longest scan chain 1,623 flops
     - -4.571 ns, 47.87%, 1,623
   * - clock tree (to 17:28)
     - 3,839 hold buffers; setup -3.72 ns, hold -0.19 ns at the flow's estimate
     - the same
   * - global route (to 17:40)
     - no overflow on any layer (Metal2 26.21% used, 14.32% in all); antenna repair to 0
       violations, the last steps 32 and 11 diodes
     - no overflow (Metal2 26.2%, 14.3%); 32 and 11 diodes last, 0 left
   * - detailed route (17:40 to 18:43)
     - 30,477 violations after the first pass, 0 at the end; 5,973,007 um of wire and 593,463
       vias
     - 30,477, 0, 5,973,007 um and 593,463 vias

End of run 11
-------------

The machine that ran it was shut down while the first ECO round was running, and its build
folder went with it: run 11 has no figure after detailed routing and no sign-off verdict. Up to
detailed routing it gave run 10's netlist, placement, clock tree and routes again, figure for
figure, at eight threads where run 10 had routed with twelve. Run 12 (runs/run12.rst) starts the
same command again from a clean clone.
