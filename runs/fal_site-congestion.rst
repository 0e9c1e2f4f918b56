fal_site: where global routing runs over capacity
=================================================

The partition routes clean, but its global route ends over the adjusted capacity on a few
hundred gcell edges. We built the layout of record from commit 4b866ab (``make fal_site-final``,
eight threads, with the same stage log as the main build) and read stage 5_1. Its first global
route left 229 gcell edges over the adjusted capacity by 263 tracks, all of them with free
tracks. It used 206,340 of 738,733 tracks (27.93%), and its tightest area, (619.2, 345.6) to
(648.0, 374.4) um, stood at 101% of what detailed routing can fill, with no part of the die above
100%.

The repairs later in the stage reroute what they touch, and the last report of the stage is
220 edges by 233 tracks. The figure of 240 edges by 275 tracks in the routing record came from
the run of commit 066b51d and is not in the present log.

Where
-----

``make THREADS=4 fal_site-congestion`` (commit a4897d6) reads the gcell grid that the stage saves
with ``5_1_grt.odb``. That grid is saved after the antenna diodes go in, and holds one gcell more
than the last report. Usage there counts the tracks that blockages and the layer adjustments take,
so a gcell is over when its wires need more than the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Adjustment
     - Gcells over
     - Tracks over
   * - Metal2
     - vertical
     - 65 %
     - 104
     - 114
   * - Metal3
     - horizontal
     - 50 %
     - 39
     - 40
   * - Metal4
     - vertical
     - 15 %
     - 59
     - 61
   * - Metal5
     - horizontal
     - 15 %
     - 19
     - 19
   * - All
     -
     -
     - 221
     - 234

Of the 221, 209 are over by one track, 11 by two and one by three. All but one lie in the band
between the banks, inside a box from x 504 to 756 um and y 259 to 518 um. That box is 125 um above
bank 1, 216 um below bank 0 and 102 um short of the column east of the banks. The one other gcell
is on Metal4 in the column west of bank 1 (x 64.8, y 86.4), over by one track. No gcell within
15 um of the die edge is over.

.. image:: fal_site-congestion.png
   :width: 360
   :alt: over-capacity gcells of the partition's global route, in a ring between the banks

In the picture grey is the routing usage of a gcell over all layers from 50 % up, the SRAMs are
pale blue and the ports black ticks on the edges. Blue dots are the dirty and next-pattern flags.
Over-capacity gcells are red on Metal2, orange on Metal3, purple on Metal4 and green on Metal5.

Why
---

The box is the middle of the flag array of ``bitmap_banks``. Its 768 flags (``dirty0``, ``dirty1``
and ``next_flags``, 256 each) lie in a ring from x 304 to 908 um and y 174 to 658 um, centred at
(630, 413). The 200 by 200 um square from (520, 300) to (720, 500) um holds 2,233 cells, and
only 45 of them are flags. Of the rest, 1,413 are a22oi, o21ai, inverters and buffers. That is the mix of wide decode and
select logic, and it fits the per-word set and clear terms and the 256-to-1 lookups at
``lookup_word`` that every flag feeds. So every flag wires into one hub, and the over-capacity
gcells form a ring where those wires enter it. These positions and the cell mix come from queries by
hand on the same ``5_1_grt.odb``. The netlist is flat, so we traced nets only one cell out from a
flag. Of the 1,472 nets whose guide crosses an over-capacity gcell on its layer, 348
reach a flag and 410 are one cell from one. Another 714 do neither, and 13 reach a port. The cells
fill 58.5 % of the over-capacity gcells against 39.2 % in the rest of the band, which is the
placement target of 0.60 held right up to the hub. Metal2 carries half of the excess because the
global route keeps 65 % of it for pin access.

The band order does not cause it. The first band order overflowed in the columns beside bank 1,
and none of these gcells is there, nor near an SRAM edge. The hub comes from the flags' logic and
not from the band it sits in, so we expect it in whichever band holds the flags. Pin placement does not cause it either. No over-capacity gcell lies at the pin
edges, and only 13 of the 1,472 nets reach a port. These are site vector bits and scan nets on
their way to the input registers, and all 13 climb through the single Metal4 gcell beside bank 1.

We found no harm from it. Every edge still has free physical tracks, and detailed routing starts
with 285 violations and ends with none. The whole sign-off of this layout ended in SIGNOFF PASS,
its routing check included (both-levels-delivered).

Trial: the router's adjustments at placement
--------------------------------------------

Placement judges its routes with the floorplan's adjustment of 5 % on every layer
(``flow/fal_site/fastroute.tcl``), while the global route takes 65 % of Metal2 and 50 % of Metal3.
The placer therefore sees more room than the router grants, and we expected it to leave the hub
too dense. In a scratch copy of commit 4b866ab, ``fastroute.tcl`` got the four adjustments of
``global_route.tcl`` and nothing else changed (``make fal_site-final``, ``make
fal_site-check-layout``, the map run by hand on its ``5_1_grt.odb``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of record
     - Trial
   * - Placement's routing estimate, top 1 % of gcells
     - 1.027, then 1.095 of its target
     - 0.985 of its target
   * - First global route of stage 5_1
     - 229 edges, 263 tracks
     - 189 edges, 207 tracks
   * - Last report of stage 5_1
     - 220 edges, 233 tracks
     - 197 edges, 208 tracks
   * - Saved grid after the antenna diodes (map)
     - 221 gcells, 234 tracks
     - 232 gcells, 291 tracks, 33 of them beside bank 1
   * - Tightest area
     - (619.2, 345.6) to (648.0, 374.4), 101 %
     - the same, 101 %
   * - Setup worst slack at global route, before and after repair
     - +0.293 ns, +0.340 ns
     - -0.076 ns, +0.298 ns
   * - Detailed route, first and last iteration
     - 285, 0 violations
     - 298, 0 violations
   * - Outline, utilisation, pin sides
     - 930.24 by 1,489.32 um, 53 %, layout check 0 faults
     - the same, layout check 0 faults

The placer found its estimate under the target and swelled no cell, so the hub stayed as dense as
before. The router's own count fell by about a tenth, but the diodes then added a column of
over-capacity gcells west of bank 1, where the site pins climb, and the worst spot did not move.
We do not propose the change. A real cure would have to spread the hub itself. Placement fences
made the band congestion worse before (fal_site-band-order), and the RTL is frozen, so we tried
neither.

Not checked: sign-off of the trial layout, placement seeds (each column is one placement), and
the nets more than one cell from a flag.
