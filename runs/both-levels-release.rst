Both levels: release run from a clean checkout of commit 039a302
=================================================================

We cloned commit 039a302 into a new folder beside the locked limits, linked its
``build/`` to an empty folder under ``/var/cache`` and ran ``make signoff``
once. The command built both levels from synthesis to GDS at eight threads,
ran the whole sign-off of ``fal_site`` and then of ``fal_top``, and then the
project's own checks. Commit
039a302 holds the drain mend (f9657bd), the partition's views at each corner's
scaled parasitics, the top's kept clock inputs and scan trunk driver, the top's
views from both levels' netlists, the timed stop and restart runs with the
inverted tree nets measured in the gate's polarity, and an empty pending list.

The routed DEFs of this build have the same SHA-256 as those of the head check
(record *both-levels-head-check*): ``fal_site_final.def`` 4b01ba56...,
``fal_top_final.def`` be31c34b.... The release run therefore judged the
layouts that the head check had judged without DRC, LVS and levels.

Sign-off
--------

::

    PASS  lvs          11 of 11 items passed, 801 s
    PASS  drc          3 of 3 items passed, 3160 s
            note: density was not checked
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fal_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  equiv        6 of 6 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  bench        20 of 20 items passed, 51 s
    PASS  crossings    9 of 9 items passed, 62 s
    ...
    PASS  sdc          25 of 25 items passed, 226 s
    PASS  power        7 of 7 items passed, 227 s
    PASS  routing      5 of 5 items passed, 276 s
    PASS  ir           2 of 2 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 479 s
    PASS  lvs          11 of 11 items passed, 1140 s

The top's DRC began at 16:14 and had not ended at 20:30: eight of the nine
parts of the kit's deck had ended with no marker (the longest of them after
2 h 59 min), and the ninth, a part of the extra rules, was still running
alone after 4 h 15 min. On 4b866ab the whole DRC of the top took 3 h 7 min.
The ninth part holds the two latch-up rules LU.c and LU.c1, which the deck
runs flat on one thread. The partition's DRC also took longer, 3,160 s against
1,220 s on 4b866ab, and the own checks below took 38 min at eight threads
against 17 min 35 s at four threads in the head check. The machine of this run
was therefore about two to two and a half times slower than the one of the
earlier runs, which would put the top's DRC at 6 to 8 hours; we did not measure
the machines against each other. At 21:10 the ninth part had run 4 h 55 min. The top's
verdict, its levels, goals and record checks, and its report's figures are
therefore not in this record, and the top's figures below come from the
timing, IR and LVS reports that its run had written. The top's whole sign-off
of these layouts, DRC included, is in record *both-levels-release-1.0*.

The lock check ran in this clone, because the locked limits stand beside it,
and passed at both levels. The run was made without sign-off's ``--release``
option. DRC ran the kit's main and extra rules at both levels (862 rules in
the partition).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fal_site``
     - ``fal_top``
   * - Setup, worst (func, slow)
     - +0.379 ns
     - +0.547 ns (``fab_rst_n`` to the pin of ``u_site1``)
   * - Recovery, worst (func, slow)
     - +0.324 ns
     - +1.490 ns
   * - Hold, worst (fast)
     - +0.072 ns (func and shift)
     - +0.052 ns (func and shift, fail memory SRAM data input)
   * - Removal, worst (fast)
     - +0.150 ns (shift), +0.208 ns (func)
     - +0.156 ns (shift), +0.234 ns (func)
   * - Output setup, worst (func, slow)
     - +1.835 ns
     - +1.525 ns (``site3_status[0]``)
   * - Static IR drop, VDD and VSS
     - 0.026 %, 0.021 %
     - 0.050 %, 0.048 %
   * - Die area against the goal
     - 1,385,425 of 1,390,000 um\ :sup:`2`
     - 7,583,216 of 7,600,000 um\ :sup:`2` (goal not judged yet)
   * - Cells synthesized, placed
     - 21,525, 27,522
     - 4,409, 8,163 (head check; this run's size figure not read)
   * - Cell area, utilisation of the core
     - 445,633 um\ :sup:`2`, 53.7 % with the SRAMs
     - not read yet
   * - Power (typical, ``+test=workload``)
     - 29.95 mW
     - not read yet (needs the levels check)
   * - Bench rates (vector, merge, burst read)
     - 100 %, 100 %, 100 %
     - bench passed (20 of 20 items); rates not read yet
   * - Mutants caught
     - 29 of 30 (survivor 16)
     - passed (2 of 2 items)
   * - Port skew at slow (func site_clk, fab_clk; shift scan_clk)
     - 0.045, 0.013, 0.107 ns
     - not read yet

Against the clean-checkout run of 4b866ab (record
*both-levels-clean-checkout*), whose figures equalled those of 65ac631:

* The partition was synthesized from the mended drain (f9657bd), which adds
  108 cells (21,525 against 21,417), and laid out anew; 779 more cells were
  placed (27,522 against 26,743). Its setup at slow moved from +0.220 ns to
  +0.379 ns, now on ``u_input.cycle[8]`` to ``u_banks.dirty1_word``, its
  recovery from +0.315 ns to +0.324 ns, its hold at fast from +0.081 ns to
  +0.072 ns at the FIFO SRAM's data inputs, and its worst output setup from
  +2.752 ns to +1.835 ns on ``site_rst_sync_n``. Its power fell from 30.55 mW
  to 29.95 mW. No limit is nearer than 0.072 ns in any of these. Sign-off's
  setup figure in ``runs/signoff.csv`` (0.3238 ns) is the worst of setup and
  recovery, here the recovery path from ``fab_rst_n``.
* The top's figures equal those of the head check on 6bf336f (record
  *both-levels-head-check*), whose layout this is. Against 4b866ab its setup
  moved from +0.294 ns to +0.547 ns and its hold from +0.071 ns to +0.052 ns,
  after the top was laid out anew on the partition's new views with its clock
  inputs kept from repair and its scan clock on a trunk driver of its own.
* The partition clock check gives a later insertion than on 4b866ab: 2.014 ns
  for ``site_clk`` and 2.169 ns for ``fab_clk`` at slow against 1.721 ns and
  1.776 ns, within the 2.7 ns limit. The rebuilt partition's tree has 109
  inverters where the old one had buffers only (record
  *both-levels-head-check*); we did not trace the difference further.

Own checks
----------

The own checks of ``make signoff`` run after both sign-offs, so they had not
run when this record was written. We ran ``make -k own-checks`` (eight
threads) on a copy of the release run's build folder, seen at the clone's own
path, so that no stage stamp changed: no layout stage ran again. It took
38 min and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench, 12 runs, and the joint reset checker
     - all BENCH PASS, rates 100 %, 16 joint reset checkers passed in each
   * - Stop and restart simulation (RTL)
     - stop 6.43 cycles, restart 3.46 periods, high phase 50.0 %
   * - Timed stop and restart, routed netlists, slow and fast
     - stop 6.64 and 6.48 cycles, restart 3.55 and 3.48 periods, high phase
       48.9 % and 49.6 %
   * - Scan shift, both levels; four-state reset check
     - 4 and 22 chains pass; no unknown control output from the release on
   * - Partition clock check
     - insertion 2.014 ns (``site_clk``), 2.169 ns (``fab_clk``) at slow,
       gated high phase 47.9 % at slow and 49.1 % at fast
   * - Flat timing, func slow and fast
     - insertion 3.725 and 1.488 ns, skew 0.172 and 0.062 ns (``fab_clk``),
       pin spread 0.148 and 0.052 ns (``fab_clk``)
   * - Flat timing, shift slow and fast
     - insertion 4.942 and 2.018 ns, skew 0.284 and 0.131 ns
   * - Views against flat timing, top and partition
     - 22 of 22 rows pass at the top, largest view minus flat +0.005 ns
   * - View check
     - VIEWS PASS at both levels

Each bad case failed as it must, among them the antenna deck's bad case (14
markers over 45 rules) and the partition clock check's spoilt tree (43.8 %).
The figures equal those of the head check.

Not checked
-----------

Layer density and metal fill were not checked (the block carries no fill, and
sign-off notes that density was not checked at both levels). The kit's SRAMs
and, at the top, the partitions are black boxes to DRC and LVS; the partition
is checked by its own run, whose PASS the top's levels check requires.
