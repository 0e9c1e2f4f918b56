Runs
====

Each row is a run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the setup uncertainty, unless the row says
otherwise. A record of each run stands beside this table. Where a row gives
sign-off's setup figure, that figure is the worst of setup, recovery and output
setup in ``func`` at slow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS site / fab (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - fal_site synthesis, STREAMS 32 to 96
     - f8e7fb0
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 21,365 cells at 64
     - fal_site-first-synthesis
   * - fal_site, plan's band order
     - 6948931
     - clock tree; global route stopped
     - +0.367 / +3.2 (after the tree)
     - 0
     - +0.101 fast
     - 635 nets over 334 tracks
     - not reached
     - 50.0 % placed
     - fal_site-band-order
   * - fal_site, bank 1 at the south edge (trial)
     - 6948931 with one setting changed
     - final
     - +0.39 / met
     - 0
     - met
     - 0
     - 0 router violations
     - 50 % placed
     - fal_site-band-order
   * - fal_top, first placement
     - 6948931
     - detailed placement
     - 0 (ideal clocks) / +0.238
     - 0
     - +0.026 fast, -0.070 slow (before the tree)
     - 1 edge in a global route trial
     - not reached
     - 7,055 cells
     - fal_top-first-placement
   * - fal_top, own trunks, first routed run
     - 6948931 with the trunk scripts added
     - final and GDS
     - +0.48 / met (extracted, views)
     - 0
     - -0.20 shift slow at a scan input
     - 2 Metal2 edges
     - 0 router violations
     - about 8,100 cells
     - fal_top-clock-trunks
   * - fal_top, own trunks, last run
     - cd58416
     - final and GDS
     - +0.566 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0 router violations
     - 8,200 cells with 734 diodes, 121,024 um2
     - fal_top-clock-trunks
   * - fal_site, routed with bank 1 in its channel, ECO, whole sign-off
     - 066b51d
     - GDS, SIGNOFF PASS
     - +0.218 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 240 edges over adjusted capacity, none over the physical tracks
     - 0 router, 0 DRC, LVS clean
     - 433,549 um2 of cells, 53 % utilisation
     - fal_site-routing
   * - fal_top, rebuilt with kept scan input buffers, whole sign-off
     - 8b0968f
     - GDS, whole sign-off run
     - +0.319 (sign-off)
     - 0
     - +0.075 (sign-off); flat shift -0.037 fast inside partition 3
     - 0
     - every check but drc passed; drc unfinished, 7 of 9 parts with no marker
     - 4,415 cells synthesized, 124,050 um2 of cells
     - fal_top-signoff
   * - fal_site, ECO with capture hold at the crossings, whole sign-off
     - a051407
     - GDS, SIGNOFF PASS
     - +0.220 (sign-off)
     - 0
     - +0.081 (sign-off); crossings in capture +0.282 fast (flat)
     - routing check passed, 6 of 6
     - 0 DRC markers, LVS clean
     - 438,479 um2 of cells
     - both-levels-capture-hold
   * - fal_top, scan clock source as a trunk cell, whole sign-off
     - 50105d7
     - GDS, whole sign-off run
     - +0.294 (sign-off)
     - 0
     - +0.071 (sign-off); flat timing passes in both modes
     - routing check passed, 5 of 5
     - every check passed, 0 DRC markers in 9 parts, LVS clean; verdict FAIL on two stale pending rows
     - 4,415 cells synthesized, 120,277 um2 of cells
     - both-levels-capture-hold
   * - fal_site, whole sign-off on the unchanged layout
     - 847aa9e
     - GDS, SIGNOFF PASS
     - +0.220 (sign-off)
     - 0
     - +0.081 (sign-off)
     - routing check passed, 6 of 6
     - 0 DRC markers, LVS clean
     - 438,479 um2 of cells
     - both-levels-signed-off
   * - fal_top, whole sign-off on the unchanged layout
     - 847aa9e
     - GDS, SIGNOFF PASS
     - +0.294 (sign-off)
     - 0
     - +0.071 (sign-off); flat +0.084 fast at scaled corners
     - routing check passed, 5 of 5
     - 0 DRC markers in 9 parts, LVS clean; strict antenna deck 0 markers
     - 4,415 cells synthesized, 120,277 um2 of cells
     - both-levels-signed-off
   * - both levels, testbench on sources: bench, coverage, mutants, partition gate-level
     - 7cb271d
     - sources only
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - both-levels-test-mode-sites
   * - both levels, whole sign-off of the delivered sources; hand-off views
     - 65ac631 (views 534a40a)
     - GDS, SIGNOFF PASS at both levels
     - partition +0.220, top +0.294 (sign-off)
     - 0
     - partition +0.081, top +0.071 (sign-off)
     - routing check passed
     - 0 DRC markers, LVS clean at both levels
     - unchanged
     - both-levels-delivered
   * - fal_site, congestion map of the layout of record
     - 4b866ab (map a4897d6)
     - final; map of global route
     - +0.340 at global route (flow)
     - 0
     - +0.101 at global route (flow)
     - 220 edges by 233 tracks (last report), all in a ring round the flag logic between the banks
     - 0 router violations
     - 53 % utilisation
     - fal_site-congestion
   * - fal_site, trial with the router's adjustments at placement
     - 4b866ab with one setting changed
     - final
     - +0.298 at global route (flow)
     - 0
     - +0.100 at global route (flow)
     - 197 edges by 208 tracks (last report), 291 tracks after the diodes
     - 0 router violations
     - 53 % utilisation
     - fal_site-congestion
   * - fal_top, hand-off timing views against flat timing, before and after writing them from both levels' netlists
     - 2776bf9, 66f9fd1
     - hand-off views, layouts unchanged
     - not timed (views only)
     - not timed
     - not timed
     - n/a
     - n/a
     - unchanged
     - fal_top-views-against-flat
   * - fal_site survivor 16: joint reset checker in the project's bench runs, testbench checks of both levels
     - 817aba3
     - sources only
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - fal_site-survivor-16
   * - site reset run from random starts: a bitmap word passed by the drain cursor, directed case and proposed mend
     - f077f30
     - sources only
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - unchanged
     - bench-random-start
   * - both levels, stop and restart on the routed netlists with delays at slow and fast
     - ce5a80a
     - simulation of the layouts of record: stop 6.62 cycles, restart 3.50 periods, high phase 49.2 % (slow)
     - n/a
     - n/a
     - timing checks missed only at synchroniser first stages
     - n/a
     - n/a
     - unchanged
     - both-levels-timed-stop-restart
   * - fal_site views written at each corner's scaled parasitics, fal_top rebuilt on them
     - 5f2d848 (record), 3c42330 (fixed views, top rebuilt)
     - top GDS; sign-off of slack, clocks, electrical, sdc, constrained (levels failed, no partition run in that build)
     - top +0.341 (sign-off); flat shift slow insertion 6.051 ns against 5.1
     - 0
     - top +0.074 (sign-off)
     - 1 track on 1 edge at global route
     - 0 router violations; DRC not run
     - 4,423 cells synthesized
     - fal_site-views-at-corners
   * - fal_top scan clock driven by a trunk cell of its own, clock inputs kept from placement's repair
     - 2485852 (views of 3c42330)
     - top GDS; sign-off of slack, clocks, electrical, sdc, constrained, routing, antenna, placement, macros, grid, corners, parasitics, exceptions (levels not run)
     - top +0.507 (sign-off); flat shift slow insertion 4.626 ns against 5.1
     - 0
     - top +0.041 (sign-off, shift fast)
     - 1 track on 1 edge at global route
     - 0 router violations; DRC not run
     - 8,211 cells placed, 121,897 um2
     - fal_top-scan-trunk-driver
   * - both levels after the drain mend: source checks, rebuilt layouts without drc, lvs and levels
     - f9657bd (checks on 1ecd208)
     - final; top fails electrical (one SRAM output at 68.23 fF against 64 fF, slow)
     - partition +0.324, top +0.185 (sign-off)
     - 0
     - partition +0.072, top +0.055 (sign-off)
     - routing check passed
     - not run
     - unchanged (1,385,425 and 7,583,216 um2)
     - bench-random-start
   * - mailbox writes at distances 0 to 5 cycles behind the previous busy fall, both levels' source checks
     - 6d192dc
     - testbench: 12 of 12 runs; busy at most 80 ns at distance 0 (bound 82.85 ns), 60 ns from distance 2 (68.57 ns)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - bench-mailbox-close-writes
   * - both levels, ``make signoff`` from a clean checkout
     - 4b866ab
     - GDS, SIGNOFF PASS at both levels, every own check passed
     - partition +0.220, top +0.294 (sign-off)
     - 0
     - partition +0.081, top +0.071 (sign-off)
     - routing check passed
     - 0 DRC markers, LVS clean at both levels
     - 1,385,425 and 7,583,216 um\ :sup:`2` die
     - both-levels-clean-checkout
   * - both levels on main's head after the merges: rebuilt from an empty folder, sign-off without drc, lvs and levels, own checks
     - 6bf336f (fixes on e0e1a45 and 7bfca6c)
     - final; timed stop and restart and the partition's view comparison failed, both mended in their scripts
     - partition +0.324, top +0.547 (sign-off)
     - 0
     - partition +0.072, top +0.052 (sign-off, fast)
     - routing check passed
     - not run
     - 27,522 and 8,163 cells placed; 1,385,425 and 7,583,216 um2
     - both-levels-head-check
   * - both levels, release run: ``make signoff`` from a clean checkout; own checks on a copy of its build
     - 039a302
     - partition GDS, SIGNOFF PASS; top every check up to LVS passed, DRC unfinished (8 of 9 parts with no marker)
     - partition setup +0.379, recovery +0.324; top +0.547 (sign-off)
     - 0
     - partition +0.072, top +0.052 (sign-off, fast)
     - routing check passed at both levels
     - partition 0 DRC markers, LVS clean; top LVS clean, DRC unfinished
     - 27,522 and 8,163 cells placed; 1,385,425 and 7,583,216 um2
     - both-levels-release
   * - both levels, release 1.0: ``make signoff`` from a clean checkout, own checks included
     - 833f738 (tag ``v1.0``)
     - GDS at both levels, SIGNOFF PASS at both levels, every own check passed
     - partition +0.324, top +0.547 (sign-off)
     - 0
     - partition +0.072, top +0.052 (sign-off, fast)
     - routing check passed at both levels
     - 0 DRC markers and LVS clean at both levels
     - 27,522 and 8,163 cells placed; 1,385,425 and 7,583,216 um2
     - both-levels-release-1.0
   * - fal_site-eco, first layouts of the release 1.1 ECO and the partition's sign-off
     - 9ef9c71, 3dde30e
     - ECO partition GDS, SIGNOFF PASS (30 checks, goals met)
     - partition +0.324 (sign-off)
     - 0
     - partition +0.072 (sign-off, fast)
     - router 0 violations
     - 0 DRC markers; LVS clean after the filler fix (first layout: 36 shorts)
     - 27,604 cells placed; 123 added, 41 removed, 0 moved
     - fal_site-eco
   * - both levels, release 1.1 run: ``make signoff`` from a clean checkout, ECO levels with ``--release``, own checks included
     - 3dc327a (tag ``v1.1``)
     - ``fal_site-eco`` and ``fal_top-eco`` SIGNOFF PASS (31 and 32 checks, frozen tables and goals met); every own check passed
     - partition +0.324, top +0.547 (sign-off)
     - 0
     - partition +0.072, top +0.052 (sign-off, fast)
     - routing check passed at both levels
     - partition 0 DRC markers (main rules), top 0 (main and extra rules); LVS clean at both levels
     - 27,604 and 8,163 cells placed; 1,385,425 and 7,583,216 um2
     - both-levels-release-1.1
   * - both levels, site resets timed in ``shift``: rebuilt at four threads, sign-off's slack, crossings, sdc, constrained, exceptions and clocks checks, flat timing
     - c557a95 to 136039c
     - final; the six checks passed at both levels, flat timing passed in both modes at both corners
     - partition +0.193, top +0.386 (sign-off); site resets in ``shift``, flat: recovery +22.174
     - 0
     - partition +0.072, top +0.054 (sign-off, fast); site resets in ``shift``, flat: removal +0.284 at fast
     - not run
     - not run
     - not measured
     - both-levels-shift-site-resets
   * - fal_site, drain rate: five-, four- and three-word drain loops, synthesis, floorplan and placement; the five-word design laid out and signed off but DRC
     - d84e1e8 to b8d62d1
     - final (five-word design); floorplan and placement for the others
     - +0.043 (five-word design, sign-off)
     - 0
     - +0.006 (five-word design, sign-off, fast)
     - routing check passed
     - not run
     - 1,447,782, 1,427,570 and 1,420,373 um2 die (goal 1,390,000)
     - fal_site-drain-rate
   * - fal_site, reset crossings: sign-off's crossing check with the narrowed waivers on the mended and the old RTL
     - 7a64fb1, 53c8ac7
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 21,344 cells (was 21,538)
     - fal_site-reset-crossings
   * - both levels, layouts with the drain and reset crossing fixes: partition's whole sign-off, top's every check but DRC, own checks
     - edc30e7
     - GDS at both levels; ``fal_site`` SIGNOFF OPEN (die area pending), ``fal_top`` 27 checks passed, levels and die area open, DRC not run
     - partition +0.217, top +0.311 (sign-off)
     - 0
     - partition +0.082, top +0.039 (sign-off, fast)
     - routing check passed at both levels
     - partition 0 DRC markers, LVS clean; top LVS clean, DRC not run
     - 28,263 and 8,184 cells placed; 1,420,381 and 7,747,611 um2
     - both-levels-four-faults
   * - both levels, mutant survivors: testbench cases for partition 16 and top 14 and 20, sources' sign-off checks
     - a58a262
     - sources only; mutants partition 28 of 30, top 30 of 30
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - unchanged
     - both-levels-mutant-survivors
   * - fal_site, drain costs: an open that drops a word, a word lost to a pattern n + 2 write and END_OF_TEST at their bounds, with faulty drains; both levels' sources checks
     - c000994
     - testbench: 12 of 12 runs; every cost case passed, each faulty drain rejected; design, bench and coverage passed at both levels
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - unchanged
     - fal_site-drain-costs
   * - both levels, runt overlaps of a site reset and ``fab_rst_n`` (0.3 to 25 ns, both orders, eight site clock phases) on the routed netlists with delays at slow and fast
     - 5438d52 (layouts of 36654db built at two threads, equal to those of record), 1f9bce9 (layouts of record)
     - simulation: every FIFO emptied or left whole on both sides, always emptied from 8 ns at both corners; bad case rejected
     - n/a
     - n/a
     - timing checks missed only at synchroniser first stages, the release flop and a site's flops just after its reset fell
     - n/a
     - n/a
     - 116,759 cells annotated
     - both-levels-runt-overlap
   * - both levels, ``make signoff`` from a clean checkout: build, whole sign-off of both levels with ``--release``, own checks
     - 7d2fb93 (layouts of edc30e7)
     - GDS at both levels; SIGNOFF FAIL at both levels on the die-area goals (pending) and, at the top, levels; every other check passed
     - partition +0.217, top +0.311 (sign-off)
     - 0
     - partition +0.082, top +0.039 (sign-off, fast)
     - routing check passed at both levels
     - partition 0 DRC markers (main rules), top 0 (main and extra rules); LVS clean at both levels
     - 28,263 and 8,184 cells placed; 1,420,381 and 7,747,611 um2
     - both-levels-four-faults-signoff
   * - fal_site, drain rule of the interface's section Drain deadline against the site, cycle by cycle: the section's examples, opens that drop words, words lost to pattern n + 2 writes, a backlog, the search's two defects and 400 random cases
     - eab6b69; both readings at bfcd4d7
     - simulation: 412 of 412 cases agree in reads, record writes, loss records and lost words, in both readings; two defects of the search found; bad case rejected by both
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - unchanged
     - fal_site-drain-rule
   * - both levels, the drain's group search mended: drain rule check, testbench cases, layouts from a77ce3c, sign-off of the partition with ``--release`` and of the top without DRC, own checks
     - a77ce3c (layouts, partition sign-off), e8d9bcf (top sign-off, recorded figures), 8f72819 (timed run's judge)
     - GDS at both levels; partition SIGNOFF FAIL on the die-area goal (pending) and the record check (figures moved, then recorded); top every check but DRC passed but the die-area goal; drain rule 412 of 412 cases, none passing a word
     - partition +0.180, top +0.236 (sign-off)
     - 0
     - partition +0.065, top +0.059 (sign-off, fast)
     - routing check passed at both levels
     - partition 0 DRC markers (main rules), LVS clean at both levels; top DRC not finished at the record's commit
     - 28,821 and 8,252 cells placed; 1,421,105 and 7,751,429 um2
     - both-levels-drain-search
   * - both levels, runt overlaps of a site reset and ``fab_rst_n`` on the routed netlists of the layouts of a77ce3c, slow and fast
     - ba11e0c (run), 161c83a (judge)
     - simulation: 96 of 96 trials passed at each corner, always emptied from 8 ns; three misses outside the accepted kinds at slow, two at power-up and one at a top port register just after a site reset fell, accepted by the judge of 161c83a; bad case rejected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - both-levels-runt-overlap
