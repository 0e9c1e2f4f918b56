Release 1.1 run: ``make signoff`` from a clean checkout of commit 3dc327a
=========================================================================

We cloned commit 3dc327a into a new folder beside the locked limits, linked its
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``
once, with no other sign-off on the machine. The command rebuilt release 1.0
at both levels at eight threads, built the release 1.1 ECO on it (``make
eco``), ran the whole sign-off of ``fal_site-eco`` and then of
``fal_top-eco``, each with sign-off's ``--release`` option, and then the
project's own checks on the ECO levels (``make eco-own-checks``). It began at
06:40 and ended at 11:18 with exit status 0 (16,642 s, 4 h 37 min).

The rebuild and the ECO took 6 minutes, the partition's sign-off ended at
06:50, and the top's at 10:58, after 14,916 s (4 h 9 min) of DRC, most of it
in the part with the latch-up rules LU.c and LU.c1, which runs on one thread.
An earlier attempt at this run, with other runs beside it on the machine, was
stopped after 4 h 53 min in that part.

Release 1.0 rebuilt
-------------------

The routed DEFs of release 1.0 in this build have the SHA-256 of ``v1.0``
(record *both-levels-release-1.0*), and the ECO partition's that of the
first ECO build (record *fal_site-eco*)::

    4b01ba56b8f52a...  build/fal_site/fal_site_routed.def
    be31c34bab55a9...  build/fal_top/orfs/results/ihp-sg13g2/fal_top/base/6_final.def
    2b1caff896c5ac...  build/eco/build/fal_site/fal_site_routed.def

Sign-off
--------

Excerpt of the two sign-off summaries (the checks that passed in a few
seconds and most notes are left out)::

    signoff 1.6d: fal_site-eco (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  slack        42 of 42 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 229 s
            note: placement: frozen.except allows 41 changes
    PASS  mutants      2 of 2 items passed, 285 s
            note: survivor 16 (all): .../eco/tree/rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    PASS  gatesim      24 of 24 items passed, 393 s
    PASS  rtl          7 of 7 items passed, 440 s
    PASS  ir           2 of 2 items passed, 557 s
    PASS  lvs          11 of 11 items passed, 708 s
    PASS  drc          3 of 3 items passed, 782 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fal_site-eco: 31 passed; not applicable: rebuilt, levels, faults

The top's sign-off (the checks that passed in a few seconds are left out)::

    signoff 1.6d: fal_top-eco (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  bench        20 of 20 items passed, 30 s
    PASS  slack        48 of 48 items passed, 34 s
    PASS  clocks       22 of 22 items passed, 77 s
    PASS  frozen       21 of 21 items passed, 89 s
    PASS  gatesim      24 of 24 items passed, 96 s
    PASS  ir           2 of 2 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  lvs          11 of 11 items passed, 536 s
    PASS  drc          3 of 3 items passed, 14916 s
            note: black boxes, not checked inside: fal_site (passed in build/signoff/fal_site-eco/report.json)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fal_top-eco: 32 passed; not applicable: rebuilt, faults

Under ``--release`` sign-off runs the kit's extra DRC rules at the top, whose
own cells number 8,163 (the partitions count as macros), and leaves them out
only above 10,000 cells, as at the partition. Every part of the deck, LU.c and
LU.c1 included, ended with no marker.

Frozen tables and goals
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``fal_site-eco``
     - ``fal_top-eco``
   * - Frozen against the rebuilt release 1.0 database
     - ports, pins, pin order, outline, placement, clock tree: 0 changes
       each; the 41 removed cells listed under ``except``, and no name there
       matches nothing
     - ports, netlist, clock tree, placement, base layers, pins, pin order,
       outline and each of the 13 routing and via layers: 0 changes each
   * - Cells added (goal)
     - 123 (at most 123)
     - 0 (at most 0)
   * - Cells removed
     - 41 (at most 41)
     - 0 (at most 0)
   * - Cells resized, moved
     - 0, 0 (at most 0 each)
     - 0, 0 (at most 0 each)
   * - Nets rerouted
     - 270 (at most 422)
     - 0 (at most 0)
   * - Die area
     - 1,385,425 um\ :sup:`2` (at most 1,390,000)
     - 7,583,216 um\ :sup:`2` (at most 7,600,000)

Before and after
----------------

Release 1.0's figures are those of its release run (record
*both-levels-release-1.0*), and release 1.1's are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fal_site`` 1.0
     - ``fal_site-eco`` 1.1
     - ``fal_top`` 1.0
     - ``fal_top-eco`` 1.1
   * - Setup (func, slow)
     - +0.379 ns
     - +0.379 ns
     - +0.547 ns
     - +0.547 ns
   * - Recovery (func, slow)
     - +0.324 ns
     - +0.324 ns
     - +1.490 ns
     - +1.490 ns
   * - Hold, worst (func and shift, fast)
     - +0.072 ns
     - +0.072 ns
     - +0.052 ns
     - +0.052 ns
   * - Removal, worst (fast)
     - +0.150 ns
     - +0.150 ns
     - +0.156 ns
     - +0.156 ns
   * - Cells synthesized
     - 21,525
     - 21,535
     - 4,409
     - 4,409
   * - Cells placed
     - 27,522
     - 27,604
     - 8,163
     - 8,163
   * - Cell area
     - 445,633 um\ :sup:`2`
     - 446,366 um\ :sup:`2`
     - 120,140 um\ :sup:`2`
     - 120,140 um\ :sup:`2`
   * - Wire length
     - 1,455,970 um
     - 1,461,829 um
     - 1,244,016 um (see below)
     - 1,244,016 um
   * - Power (typical, ``+test=workload``)
     - 29.95 mW
     - 29.95 mW
     - 136.0 mW
     - 136.0 mW
   * - Static IR drop, worse rail
     - 0.026 %
     - 0.026 %
     - 0.050 %
     - 0.050 %
   * - Line and branch coverage
     - 99.2 %, 97.7 %
     - 99.7 %, 98.3 %
     - 99.4 %, 98.2 %
     - 99.8 %, 98.6 %
   * - Mutants caught
     - 29 of 30 (survivor 16)
     - 29 of 30 (survivor 16)
     - 100 %
     - 100 %
   * - DRC markers, LVS
     - 0 (main and extra rules), clean
     - 0 (main rules), clean
     - 0 (main and extra rules), clean
     - 0 (main and extra rules), clean

The ECO's cones lie off the worst paths, so the partition's slacks equal
release 1.0's to the picosecond. Its synthesized count is 10 cells higher and
its placed count 82 higher (123 added, 41 removed). The new cones add 733
um\ :sup:`2` of cells and 5,859 um of wire, and the workload's power changes
by less than 0.01 mW. The top's own logic and wires are those of release 1.0.
Its wire length for release 1.0 comes from sign-off's placement and routing
checks on the rebuilt release 1.0 top in the working build (``signoff run
signoff/fal_top.toml --only routing,placement``, 1,244,016 um); the release
1.0 record does not give it, and the 1,226,690 um that ``runs/signoff.csv``
holds for ``fal_top`` comes from the earlier layout of the clean-checkout
run of 4b866ab.

Own checks
----------

``make eco-own-checks`` ran as the last step of ``make signoff``, on this
run's build, from 10:58 to 11:18. It runs the release 1.0 own checks in the
patched copy of the project, on the ECO levels, and first the bad case of the
two clear runs (``make eco-clear-tests-bad``). Its figures equal those of the
own checks on a second clean clone of 3dc327a in an earlier attempt, and of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - The ECO bench on the release 1.0 RTL (bad case of the clear runs)
     - both clear runs fail as they must: ``clear_directed`` with STAT word 1
       at 20 against the model's 21 and word 2 at 22 against 23 (site 0),
       ``clear_random`` with word 1 at 42 against 43 and word 2 at 32
       against 34 (site 2)
   * - Testbench, the 12 runs of the ECO bench list, ``drain_skip`` and 20
       seeds of ``site_reset``, with the joint reset checker
     - all BENCH PASS, rates 100 %, 16 joint reset checkers passed in each;
       the joint reset checker's bad case and the drain and mailbox bad cases
       failed as they must
   * - Stop and restart simulation (patched RTL)
     - 26 stops, 26 restarts; stop 6.43 cycles, restart 3.46 periods, high
       phase 50.0 %
   * - Timed stop and restart, the ECO's routed netlists, slow and fast
     - stop 6.64 and 6.48 cycles, restart 3.55 and 3.48 periods, high phase
       48.9 % and 49.6 %; the bad case (a narrowed gated pulse and a missed
       hold time) failed at 38.4 %
   * - Scan shift through every chain, both ECO levels; four-state reset
       check
     - 4 and 22 chains pass (SCAN PASS), XCHECK PASS; the broken-chain and
       reset bad cases failed as they must
   * - Partition clock check, ECO partition
     - insertion 2.014 ns (``site_clk``), 2.169 ns (``fab_clk``) at slow,
       gated high phase 47.9 % at slow and 49.1 % at fast; the spoilt tree
       failed at 43.8 %
   * - Partition IR check
     - passed; the partition fed over one stripe failed as it must
   * - Flat timing of both ECO levels, func and shift, slow and fast
     - FLAT PASS in each of the four; at func slow insertion 3.725 ns, skew
       0.172 ns (``fab_clk``), pin spread 0.148 ns (``fab_clk``) and 0.065 ns
       (``site_clk``); the spoilt top and the trunk bad case failed as they
       must
   * - Strict antenna deck on the ECO top's GDS
     - 0 markers over 31 rules; the bad case 14 markers over 45 rules
   * - View check; views against flat timing and against the partition's
       routed netlist
     - VIEWS PASS at both ECO levels; VIEWS AGAINST FLAT PASS at both; each
       bad case failed

Every figure equals that of release 1.0's own checks (record
*both-levels-release-1.0*): the ECO touches no clock net and no path that
these checks measure.

Not checked
-----------

Layer density and metal fill were not checked, as in release 1.0. The kit's
SRAMs and, at the top, the partitions are black boxes to DRC and LVS; the
partition is checked by its own run, whose PASS the top's levels check
requires. Under ``--release`` sign-off left the kit's extra DRC rules out of
the partition (over 10,000 cells); they ran with no marker in the plain sign-off run of the ECO
partition in the working build, whose routed DEF has the same SHA-256
(record *fal_site-eco*).
