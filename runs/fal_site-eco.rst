fal_site-eco: first layouts and sign-off of the release 1.1 ECO
================================================================

Commits 9ef9c71 (ECO stage and make targets) and 3dde30e (the fix below),
run with ``make eco`` on the release 1.0 databases rebuilt from commit
833f738's sources, whose routed DEFs had the SHA-256 of release 1.0
(``fal_site`` 4b01ba56b8f5..., ``fal_top`` be31c34bab55...).

The equivalence check of the release netlist against the synthesized patched
RTL listed 19 registers whose next state differs, and no other point. The
patch script took their cones from the new netlist (123 cells, 123 nets, 47
nets of the release design at their inputs) and predicted 41 cells removed
and 211 nets touched. The ECO stage ran in about three seconds and removed
exactly the predicted cells::

    [INFO FLW-0950] ECO: 123 cells added, 41 removed, 211 nets touched, 162355 of 162679 fillers kept, 27525 cells held
    [INFO DRT-0199]   Number of violations = 0.

The first layout failed LVS with 36 shorts, each between a signal and the
inside of a filler cell::

    FAIL  lvs          10 of 11 items passed, 371 s
            fail shorts: 36 shorts: ... the inside of FILLER_227_730 (a_40_246#) [(355.68, 867.51)] with u_tagger.wr_valid ...

The stage puts the release's fillers back wherever no new cell stands. It
judged that from each filler's origin, which in a flipped row lies on the
row's top edge, so 90 fillers went back over new cells in such rows. The
router does not see a filler's inside, and DRC had not yet reached them.
The fix judges by the fillers' outlines, and the stage now runs
``check_placement`` after the fill, which fails on any overlap. With it the
stage kept 162,355 fillers instead of 162,435, and the layout passed.

Sign-off of the partition (``signoff run signoff/fal_site_eco.toml
--record``, 27 min 22 s at 12 cores, DRC with the extra rules 1,635 s)::

    PASS  frozen       7 of 7 items passed, 134 s
            note: placement: frozen.except allows 41 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 316 s
            note: survivor 16 (all): .../rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    PASS  drc          3 of 3 items passed, 1635 s
    SIGNOFF PASS fal_site-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - cells added, removed, resized, moved
     - 
     - 123, 41, 0, 0
   * - nets rerouted
     - 
     - 270 (goal at most 422)
   * - placed cells
     - 27,522
     - 27,604
   * - cell area
     - 445,633 um2
     - 446,366 um2
   * - setup (worst of setup, recovery, output setup, slow)
     - +0.324 ns
     - +0.324 ns
   * - hold (fast)
     - +0.072 ns
     - +0.072 ns
   * - power (typical, workload)
     - 29.95 mW
     - 29.95 mW
   * - IR drop, VDD
     - 0.026 %
     - 0.026 %
   * - wire length
     - 1,455,970 um
     - 1,461,829 um
   * - line and branch coverage
     - 99.2 %, 97.7 %
     - 99.7 %, 98.3 %

The worst paths do not pass through the new cones, so setup and hold are
those of release 1.0 to the picosecond. The mutant that survives is the one
of release 1.0 (record *fal_site-survivor-16*), which the joint reset
checker catches under ``make bench``. Of the 270 nets rerouted, 211 are those
whose pins changed and 59 are neighbours that the detailed router moved.
