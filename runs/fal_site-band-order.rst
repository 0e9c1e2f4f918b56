fal_site: global routing through the channels beside bank 1
===========================================================

The first routes of the partition followed the plan's band order, with the
input stage, chain map and attribution south of bank 1 and the bank band
between the banks. Global routing overflowed at the two channels beside bank
1. The SRAMs block Metal1 to Metal4 and Metal5 runs across them, so every
wire between the south band and the rest of the partition climbs through those
channels, about 75 um on each side. The router counted the cut at the top edge
of bank 1. It found 635 nets that had to cross the edge of the area from
(0.0, 0.0) to (943.7, 568.8) um, against 334 tracks across it at those
settings, so the route could not finish. Its tightest area, (57.6, 532.8) to
(86.4, 561.6) um, stood at 151% of what detailed routing can fill.

Most of the crossing nets lead to the dirty flags and the drain. The placer
spread the dirty flags over the south band and the bank band (99 of 512 flags
south of bank 1 in one run), and their set, clear and search logic then
crossed the channels. One placement routed clean by chance; the next two
stopped in global routing (GRT-0116). Placement fences for the bands made the
congestion worse and were dropped.

With bank 1 against the south edge (``FAL_BAND_SHARES = 0.0 0.55``), the input
stage, chain map and attribution share the band between the banks with the
bank registers, and only the site pins pass beside bank 1. The trial ran from
the same scripts with that one setting changed, in a scratch build.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global route congestion (total)
     - Die over capacity
     - Wire length
     - Detailed route
     - Final setup / hold, slow
   * - Plan's band order
     - 6,206
     - 1.7 %
     - 2.44 m
     - stopped (GRT-0116)
     - not reached
   * - Bank 1 at the south edge
     - 882
     - 0 %
     - 2.08 m
     - 0 violations
     - +0.39 ns / met

Placed timing was met in both (site_clk worst slack between -0.10 and
+0.30 ns over the runs, against the placement target of -0.36 ns). The
floorplan change is DR-18 of the design review and is in the specification.
Sign-off timing, IR drop with real sources, DRC and LVS were not checked in
the trial.
