Both levels: layouts with the drain and reset crossing fixes
============================================================

Four faults of release 1.1 changed the partition's RTL and both levels'
constraints: lost fail records in the drain (record *fal_site-drain-rate*),
two reset-domain crossings (record *fal_site-reset-crossings*) and the site
resets in ``shift`` (record *both-levels-shift-site-resets*). The RTL also
takes in the counter rule of release 1.1, so both levels were laid out afresh
from it with ``make`` at eight threads, on the working build of the commits
named below. These layouts are not a release.

Runs
----

* ``make fal_site-final fal_site-abstract fal_top doc-pictures``: both levels
  to GDS in a few minutes.
* ``signoff run signoff/fal_site.toml --record`` (whole run, 1,340 s of it
  DRC with the kit's extra rules): SIGNOFF OPEN, 28 checks passed, the
  die-area goal open (pending).
* ``signoff run signoff/fal_top.toml --record`` with every check but DRC:
  27 checks passed, levels and the die-area goal open, DRC not run.
* ``make -k own-checks``: exit status 0 in 24 min 29 s, every check passed
  and every bad case was rejected (flat timing in both modes at slow and
  fast, scan shift of 4 and 22 chains, the four-state reset check, the
  partition clock check, the strict antenna check with 0 markers, both view
  checks, and the stop and restart runs on the RTL and on the routed
  netlists).

Excerpt of the two sign-off summaries::

    PASS  slack        42 of 42 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 549 s
            note: survivor 16 (all): rtl/common/reset_sync.v:12: u_reset.u_release_sync.stage2 is never reset
            note: survivor 18 (all): rtl/common/sync_2ff.v:14: u_joint_reset.u_cleared_sync.stage1 stuck at 1
            note: survivor 26 (all): rtl/site/drain.v:227: u_banks.next_flags[244] stuck at 1 ...
    PASS  drc          3 of 3 items passed, 1340 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.4204e+06 (at most 1.39e+06) [open: ...]
    SIGNOFF OPEN fal_site (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed, 448 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail fal_site: build/signoff/fal_site/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 7.7476e+06 (at most 7.6e+06) [open: ...]
    SIGNOFF PARTIAL fal_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record; not run: drc

Three runs failed on the way, and each led to a fix:

* The partition's hold in ``shift`` at fast missed by 0.010 ns from
  ``fab_rst_n`` to the joint reset's first synchroniser flop with the earliest
  release at -0.2 ns; ``fab_rst_n`` went back to 0.1 ns (commit 62de283).
* Flat timing in ``shift`` at slow saw ``fab_rst_n`` reach the partition pins
  up to 11.953 ns after the edge against an 11.0 ns budget; the partition now
  takes it up to 13.0 ns (commit bc4a450). The routed partition did not
  change.
* The top's electrical check failed at slow with a fail memory SRAM output
  at 73.92 fF against its 64 fF limit, after the top was routed again; the
  top's repair now keeps 12 % below each capacitance limit (commit edc30e7).
  The timed stop and restart run also stopped on the top's new routes, where
  repair had put a pair of inverters on site 3's stop request; it now follows
  them (commit c764d6c).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - These layouts
   * - Partition setup, hold (sign-off)
     - +0.379 ns, +0.072 ns
     - +0.217 ns, +0.082 ns
   * - Top setup, hold (sign-off)
     - +0.547 ns, +0.052 ns
     - +0.311 ns, +0.039 ns
   * - Recovery, partition and top (func, slow)
     - +0.324 ns, +1.490 ns
     - +1.441 ns, +1.384 ns
   * - Removal, partition and top (fast)
     - +0.150 ns, +0.156 ns
     - +0.124 ns (``shift``), +0.194 ns
   * - Site resets and ``fab_rst_n`` in ``shift``, flat timing
     - max delay only
     - recovery +23.092 ns (slow), removal +0.138 ns (fast), every release
       within its budget at the partition pins
   * - Partition cells, synthesized and placed
     - 21,525, 27,522
     - 22,773, 28,263
   * - Top cells, synthesized and placed
     - 4,409, 8,163
     - 4,399, 8,184
   * - Partition outline
     - 930.24 by 1,489.32 um, 1,385,425 um2
     - 941.76 by 1,508.22 um, 1,420,381 um2 (goal 1,390,000)
   * - Top die
     - 3,850.56 by 1,969.38 um, 7,583,216 um2
     - 3,896.64 by 1,988.28 um, 7,747,611 um2 (goal 7,600,000)
   * - Power, partition and top
     - 29.95 mW, 136.0 mW
     - 31.76 mW, 143.4 mW
   * - Static IR drop, partition and top
     - 0.026 %, 0.050 %
     - 0.030 %, 0.050 %
   * - Stop latency, first full pulse, gated high (RTL; timed slow and fast)
     - 6.43 cycles, 3.46 periods, 50.0 %; 6.64 and 6.48, 3.55 and 3.48, 48.9 % and 49.6 %
     - 6.49 cycles, 3.42 periods, 50.0 %; 6.67 and 6.55, 3.66 and 3.54, 49.0 % and 49.8 %

Not checked
-----------

The top's DRC was not run on these layouts; with the kit's extra rules, which
sign-off runs at a top of fewer than 10,000 own cells, it took over four hours
on the release layouts. ``make signoff`` was not run on a clean checkout. The
partition's flow keeps no capacitance margin in its repair, and its
electrical check passed.
