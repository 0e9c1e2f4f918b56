Both levels: ``make signoff`` from a clean checkout of the mended layouts
=========================================================================

We cloned commit 7d2fb93 into a new folder beside the locked limits, linked
its ``build/`` to an empty folder under ``/var/cache`` and ran ``make
signoff`` once, with no other whole sign-off on the machine. The command built
both levels from the RTL at eight threads, ran the whole sign-off of
``fal_site`` and then of ``fal_top``, each with sign-off's ``--release``
option, and then the project's own checks. It began at 11:40 and ended at
17:01 with exit status 2 (19,211 s, 5 h 20 min), because both sign-off runs
failed as described below.

Commit 7d2fb93 changes no input of the build after edc30e7, so these are the
layouts of record *both-levels-four-faults*. The routed DEFs of both levels in
this build equal those of that record's working build, apart from their header
lines. The build took 6 minutes and the partition's sign-off 10. The top's
sign-off began at 11:57. Its DRC spent 16,460 s (4 h 34 min, from 11:59 to
16:34) in the part with the latch-up rules LU.c and LU.c1, which runs on one
thread, and whose other parts had ended by 13:28. Testbench runs, sign-off's
function checks (``--only``) and timed simulation runs of later commits ran
beside it on up to six threads.

Sign-off
--------

Under ``--release`` an item on the pending list counts as failed, so both
levels end with SIGNOFF FAIL on their die-area goals, which stand pending
(``signoff/pending``), and the top's levels check fails because it reads the
partition's run. Every other check passed. Excerpt of the partition's
summary (the checks that passed in a few seconds and most notes are left
out)::

    signoff 1.6d: fal_site (block, ihp-sg13g2)
    PASS  crossings    15 of 15 items passed, 35 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  slack        42 of 42 items passed, 58 s
    PASS  rtl          7 of 7 items passed, 237 s
    PASS  lvs          11 of 11 items passed, 371 s
    PASS  drc          3 of 3 items passed, 426 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 557 s
            note: survivor 16 (all): rtl/common/reset_sync.v:12: u_reset.u_release_sync.stage2 is never reset
            note: survivor 18 (all): rtl/common/sync_2ff.v:14: u_joint_reset.u_cleared_sync.stage1 stuck at 1
            note: survivor 26 (all): rtl/site/drain.v:227: u_banks.next_flags[244] stuck at 1 ...
    PASS  ir           2 of 2 items passed, 569 s
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.4204e+06 (at most 1.39e+06) [open: 1,420,373 um2 at the required 53 % ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL fal_site (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The top's summary::

    signoff 1.6d: fal_top (block, ihp-sg13g2)
    PASS  crossings    9 of 9 items passed, 28 s
    PASS  electrical   19 of 19 items passed, 38 s
    PASS  slack        48 of 48 items passed, 39 s
    PASS  bench        20 of 20 items passed, 77 s
    PASS  clocks       22 of 22 items passed, 88 s
    PASS  gatesim      24 of 24 items passed, 113 s
    PASS  ir           2 of 2 items passed, 177 s
    PASS  routing      5 of 5 items passed, 245 s
    PASS  mutants      2 of 2 items passed, 509 s
            note: survivor 14 (all): rtl/site/joint_reset.v:44: '~site_released' stuck at 0, in the logic of u_site2.u_joint_reset.both_in_reset
            note: survivor 20 (all): rtl/site/fal_site.v:335: u_site0.u_status.drained stuck at 1
    PASS  lvs          11 of 11 items passed, 538 s
    PASS  drc          3 of 3 items passed, 16875 s
            note: black boxes, not checked inside: fal_site (passed in .../build/signoff/fal_site/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    FAIL  levels       0 of 1 items passed, 0 s
            fail fal_site: build/signoff/fal_site/report.json says FAIL
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 7.7476e+06 (at most 7.6e+06) [open: over because each of its four partitions is ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL fal_top (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

The top's DRC ran the kit's whole deck with its extra rules (862 rules), since
the top has 8,184 cells of its own, and counted no marker. One part of the
extra rules wrote four M3.d markers (Metal3 area below 0.144 um\ :sup:`2`)
into its report. Each is the top's own Metal3 patch on a Metal3 pin at the
north edge of a partition (two on ``u_site1``, two on ``u_site3``), inside
the partition's outline, where sign-off takes the partition as a black box
and leaves its shapes out of the checked GDS. There the patch alone measures
0.1439 um\ :sup:`2`. We measured the merged Metal3 polygon at the same four
places in the top's GDS with the partition's shapes in it (a KLayout script
run by hand): 0.1619 um\ :sup:`2` each, above the limit. Sign-off counts no
marker inside a black box, and the partition's own DRC passed.

The mutants survivors above are those of the testbench of 7d2fb93. Later
commits add testbench cases that catch the partition's 16 and the top's 14
and 20 (record *both-levels-mutant-survivors*). With the testbench of commit
895e568, sign-off's design, bench, coverage, gate-level and mutants checks
(``--only``, each level in a folder of its own) passed at both levels: the
partition's mutants 28 of 30 with 18 and 26 left, the top's 30 of 30, and
every gate-level run on the routed netlists of these layouts.

Figures
-------

The figures equal those of record *both-levels-four-faults*, as the layouts
do: partition setup +0.217 ns and hold +0.082 ns, top setup +0.311 ns and
hold +0.039 ns, partition power 31.76 mW, static IR drop 0.030 % and
0.050 %, 28,263 and 8,184 cells placed, and die areas of 1,420,381 and
7,747,611 um\ :sup:`2` against goals of 1,390,000 and 7,600,000.

Own checks
----------

``make -k own-checks`` ran from 16:34 to 17:01 on this build of 7d2fb93 and
every own check passed, each bad case rejected as it must (flat timing in both
modes at slow and fast with its two bad cases, the scan shift of 4 and 22
chains, the four-state reset check, the partition clock and IR checks, the
strict antenna check, both view checks and the comparison of views with flat
timing, the stop and restart runs on the RTL and on the routed netlists, and
the joint reset, drain and mailbox bench cases). The own checks of commit
895e568, with its drain cost cases, passed on the working build of the same
layouts (exit status 0 in 27 min 15 s). The timed runt overlap run (record
*both-levels-runt-overlap*) is not among them.