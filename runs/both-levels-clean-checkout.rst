Both levels: whole sign-off from a clean checkout of commit 4b866ab
===================================================================

We cloned commit 4b866ab into a new folder, linked its ``build/`` to an empty
folder under ``/var/cache`` and ran ``make signoff`` once. The command built
both levels from synthesis to GDS at eight threads, ran the whole sign-off of
``fal_site`` and then of ``fal_top``, and then the project's own checks. It
took 3 h 43 min and ended with exit status 0. Commit 4b866ab holds the locked
limits with the outline goals, an empty pending list and the top's sign-off
configuration without its extra-rules setting. Its RTL, constraints and layout
scripts are those of commit 65ac631.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 1220 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fal_site: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 11216 s
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fal_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the clone, because the locked files
are not beside it. ``signoff run ... --only lock`` in the working copy, whose
``signoff/`` equals that of 4b866ab, passed at both levels. The top's DRC now
runs the kit's whole deck with no setting about its extra rules, and took
3 h 7 min against 3 h 48 min on 65ac631.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fal_site``
     - ``fal_top``
   * - Setup, worst (func, slow)
     - +0.220 ns
     - +0.294 ns
   * - Hold, worst
     - +0.081 ns (func, fast)
     - +0.071 ns (shift, fast)
   * - Recovery, worst (func, slow)
     - +0.315 ns
     - +1.532 ns
   * - Removal, worst
     - +0.249 ns (func, fast)
     - +0.127 ns (shift, fast)
   * - Output setup, worst (func, slow)
     - +2.752 ns
     - +1.970 ns
   * - Static IR drop, VDD and VSS
     - 0.027 %, 0.025 %
     - 0.049 %, 0.042 %
   * - Die area against the goal
     - 1,385,425 of 1,390,000 um\ :sup:`2`
     - 7,583,216 of 7,600,000 um\ :sup:`2`
   * - Cells synthesized, placed
     - 21,417, 26,743
     - 4,415, 8,162 (83,162 logic cells over both levels)
   * - Power (typical, ``+test=workload``)
     - 30.55 mW
     - 138.3 mW
   * - Bench rates (vector, merge, burst read)
     - 100 %, 100 %, 100 %
     - 100 %, 100 %, 100 %

Every figure equals that of the runs on 65ac631 (record
*both-levels-delivered*), and the partition's routed DEF is byte for byte the
one of those runs. The partition's mutants check still lists survivor 16.

Own checks
----------

Every target of ``own-checks`` passed, and each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench, 12 runs
     - all BENCH PASS, rates 100 %
   * - Stop and restart simulation (RTL)
     - stop 6.43 cycles, restart 3.46 periods, high phase 50.0 %
   * - Scan shift, both levels
     - 4 and 22 chains pass (1,017, 1,017, 1,017, 586 a partition, 38 a site
       at the top, 351 and 350 on ``fab_clk``)
   * - Four-state reset check
     - no unknown control output from the release on
   * - Partition clock check, slow
     - insertion 1.721 ns (``site_clk``), 1.776 ns (``fab_clk``), gated high
       phase 48.4 % (49.4 % at fast)
   * - Partition IR drop, own run
     - 0.157 % (VDD), 0.143 % (VSS)
   * - Flat timing, func slow
     - insertion 3.43 ns, skew 0.17 ns, pin spread 0.148 ns, stop request
       path 2.59 ns at most
   * - Flat timing, shift slow
     - insertion 4.74 ns, skew 0.28 ns
   * - Strict antenna deck on the top's GDS
     - 0 markers over 31 rules
   * - View check
     - partition 158 pins and 312 arcs, top 299 pins and 308 arcs; top
       insertion at slow 2.98 to 3.14 ns (site clocks), 2.97 ns (``fab_clk``)

What went wrong
---------------

The own checks laid the top out again, because its stage stamps had been
written before those of the stages ahead of them, so the first make call after
a clean build left them stale. The new layout's DEF has the same SHA-256 as
the one that sign-off judged (5b5ca039...), and its GDS differs only in the
time stamps of its records, so the own checks judged the signed-off layout.
Commit ecc15c5 orders the top's stamps as the partition's already were.

Not checked
-----------

Layer density and metal fill were not checked (the block carries no fill, and
sign-off notes that density was not checked). The SRAMs and, at the top, the
partitions are black boxes to DRC and LVS, each checked on its own.
