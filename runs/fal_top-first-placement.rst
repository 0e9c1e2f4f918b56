fal_top: first placement with the partition's views
===================================================

The top was placed with the partition's LEF abstract and Liberty views written
from the partition's placed database (commit 6948931). The abstract came to
943.68 um by 1,512 um, larger than the plan's 900 um by 1,435 um, because the
synthesized partition is larger than its estimate. The die follows from it at
3,904.32 um by 1,992.06 um, with channels of 29.76 um, a south band of 79.38 um
and a logic band of 170.10 um.

The stock flow starts every cell at the middle of the die, which here lies
inside a partition. Cells then stuck at the channel mouths, and site 0's port
registers landed about 470 um from their pins. The top's global placement
step drops that start option. Placement regions were tried first; the placer
keeps other cells out of a region, so they did not serve.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top cells, synthesized / placed
     - 4,433 / 7,055 (108,409 um\ :sup:`2`)
   * - Utilisation outside the macros
     - 8.7 %
   * - Setup, func, slow, ideal clocks, OCV and uncertainty
     - WNS 0, TNS 0 on every clock; worst fab_clk +0.238 ns, site clocks +0.537 ns
   * - Setup, shift, slow
     - +6.6 ns
   * - Hold before the clock tree
     - fast +0.026 ns; slow -0.070 ns at an SRAM mask pin (0.96 ns SRAM hold)
   * - Stop request, top's part of the 4.0 ns bound
     - 0.60 to 1.08 ns
   * - Global route trial, no tree
     - 15.2 % of tracks, 1 overflowing edge on Metal2 under an SRAM pin row

A trial of the stock tree builder on this placement showed the job left for
the top's own clock trunks: the four partition pins at 0.85 to 1.66 ns (the
limit is 0.3 ns apart), and the port registers about 2.7 ns early against the
partitions' registers.
