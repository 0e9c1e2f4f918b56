Both levels: release 1.0, ``make signoff`` from a clean checkout of commit 833f738
===================================================================================

We cloned commit 833f738 into a new folder beside the locked limits, linked its
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``
once, with nothing else on the machine's build folders. The command built
both levels from synthesis to GDS at eight threads, ran the whole sign-off of
``fal_site`` and then of ``fal_top``, and then the project's own checks
(``make own-checks``). It began at 22:38 and ended at 03:24 the next day with exit status
0 (17,165 s, 4 h 46 min).

Commit 833f738 differs from commit 039a302, whose release run is recorded in
*both-levels-release*, only in ``README.rst``, ``doc/`` and ``runs/`` (the
specification's figures on size among them). The routed DEFs of this build
have the same SHA-256 as those of the 039a302 run and of the head check
(record *both-levels-head-check*): ``fal_site`` 4b01ba56b8f5...,
``fal_top`` be31c34bab55.... This run is the first to give the top's
verdict on these layouts, with its DRC, levels, goals and record checks.

Sign-off
--------

Excerpt of the two sign-off summaries (the checks that passed in a few
seconds and the notes are left out)::

    signoff 1.6d: fal_site (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  slack        42 of 42 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 189 s
            note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    PASS  ir           2 of 2 items passed, 318 s
    PASS  lvs          11 of 11 items passed, 354 s
    PASS  drc          3 of 3 items passed, 1384 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fal_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: fal_top (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 34 s
    PASS  slack        48 of 48 items passed, 41 s
            note: timed by the project's Liberty views as given, not flat: fal_site
    PASS  ir           2 of 2 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 278 s
    PASS  lvs          11 of 11 items passed, 522 s
    PASS  drc          3 of 3 items passed, 14466 s
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fal_top: 31 passed; not applicable: frozen, rebuilt, faults

The lock check ran in this clone, because the locked limits stand beside it,
and passed at both levels. The run was made without sign-off's ``--release``
option. DRC ran the kit's main and extra rules at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fal_site``
     - ``fal_top``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, worst of setup, recovery and output setup (func, slow)
     - +0.324 ns (recovery from ``fab_rst_n``)
     - +0.547 ns (``fab_rst_n`` to the pin of ``u_site1``)
   * - Hold, worst (func and shift, fast)
     - +0.072 ns
     - +0.052 ns
   * - Static IR drop, worse rail
     - 0.026 % (0.31 mV)
     - 0.050 % (0.60 mV)
   * - Die area against the goal
     - 1,385,425 of 1,390,000 um\ :sup:`2` (930.24 by 1,489.32 um)
     - 7,583,216 of 7,600,000 um\ :sup:`2` (3,850.56 by 1,969.38 um)
   * - Cells synthesized, placed
     - 21,525, 27,522
     - 4,409, 8,163 (84,481 logic cells over both levels)
   * - Cell area, utilisation of the core with the macros
     - 445,633 um\ :sup:`2`, 53.7 %
     - 120,140 um\ :sup:`2`, 85.1 % (the partitions count as macros)
   * - Power (typical, ``+test=workload``, 175.0 us)
     - 29.95 mW
     - 136.0 mW (each partition at its own 29.95 mW)
   * - Bench rates (vector, merge, burst read)
     - 100 %, 100 %, 100 %
     - 100 %, 100 %, 100 %
   * - Line and branch coverage
     - 99.2 %, 97.7 %
     - 99.4 %, 98.2 %
   * - Mutants caught
     - 29 of 30 (96.7 %, survivor 16)
     - 100 %
   * - Clock latency, skew, port skew (sign-off's figures)
     - 2.091 ns, 0.170 ns, 0.107 ns
     - 4.640 ns, 0.354 ns, 0.271 ns
   * - Timed endpoints, exceptions
     - 20,457, 12 (387 endpoints)
     - 6,353, 14 (92 endpoints)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Every figure of ``fal_site`` equals that of the 039a302 run, and every figure
of ``fal_top`` that both runs wrote equals it too: the layouts are the same.
The runs differ in time only. The partition's DRC took 1,384 s here against
3,160 s in the 039a302 run; the top's DRC took 14,466 s (4 h 1 min), of which the deck's
part with the latch-up rules LU.c and LU.c1 (run flat on one thread) was the
last to end.

The top's power, 136.0 mW, is 2.3 mW below the 138.3 mW of the clean-checkout
run of 4b866ab (record *both-levels-clean-checkout*), which ``runs/signoff.csv``
holds and the record check accepts within its 2 %. Sign-off counts each of the
four partitions at its own run's figure, which fell from 30.55 mW to 29.95 mW
with the rebuilt partition: four times 0.60 mW accounts for the difference.

Own checks
----------

``make own-checks`` ran as the last step of ``make signoff``, on the build of
this run, and took about 15 minutes. Its figures equal those of the own checks
on the 039a302 build (record *both-levels-release*).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench, 12 runs, ``drain_skip`` and 20 seeds of ``site_reset``, with the joint reset checker
     - all BENCH PASS, rates 100 %, 16 joint reset checkers passed in each; the joint reset checker's bad case and the drain and mailbox bad cases failed as they must
   * - Stop and restart simulation (RTL)
     - 26 stops, 26 restarts; stop 6.43 cycles, restart 3.46 periods, high phase 50.0 %
   * - Timed stop and restart, routed netlists, slow and fast
     - every cell annotated (113,848 of 113,848); stop 6.64 and 6.48 cycles, restart 3.55 and 3.48 periods, high phase 48.9 % and 49.6 %; the bad case (a narrowed gated pulse) failed at 38.4 %
   * - Scan shift, both levels; four-state reset check
     - 4 and 22 chains pass (SCAN PASS); the broken-chain and reset bad cases failed as they must
   * - Partition clock check
     - insertion 2.014 ns (``site_clk``), 2.169 ns (``fab_clk``) at slow, gated high phase 47.9 % at slow and 49.1 % at fast; the spoilt tree failed at 43.8 %
   * - Partition IR check
     - passed; the partition fed over one stripe failed as it must
   * - Flat timing, func slow and fast
     - FLAT PASS; insertion 3.725 ns at slow, skew 0.172 ns (``fab_clk``), pin spread 0.148 ns (``fab_clk``) and 0.065 ns (``site_clk``)
   * - Strict antenna deck on the top's GDS
     - 0 markers over 31 rules; the bad case 14 markers over 45 rules
   * - View check; views against flat timing and against the partition's routed netlist
     - VIEWS PASS at both levels; VIEWS AGAINST FLAT PASS at both; each bad case failed

Not checked
-----------

Layer density and metal fill were not checked (the block carries no fill, and
sign-off notes that density was not checked at both levels). The kit's SRAMs
and, at the top, the partitions are black boxes to DRC and LVS; the partition
is checked by its own run, whose PASS the top's levels check requires.
