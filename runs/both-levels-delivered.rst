Both levels: whole sign-off of the delivered sources, and the hand-off views
============================================================================

The layouts are still those of commit 50105d7 and the RTL that of the freeze
at a345e38. Commit 65ac631 holds the sources of the merged commit 97e999a,
whose top had passed every check but drc in separate runs. This record gives
the whole runs of both levels on it, each ending in SIGNOFF PASS, and the
hand-off views that ``make handoff`` now writes for both levels.

Whole sign-off
--------------

Partition, ``signoff run signoff/fal_site.toml --record`` on commit 65ac631,
25 min::

    PASS  mutants      2 of 2 items passed, 170 s
            note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    PASS  lvs          11 of 11 items passed, 352 s
    PASS  drc          3 of 3 items passed, 1523 s
    SIGNOFF PASS fal_site: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/fal_top.toml --record`` on the same commit, started
once the partition's run had passed, 3 h 51 min::

    PASS  slack        48 of 48 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 325 s
            note: survivor 90 (control): rtl/site/site_status.v:145: u_site0.u_record_fifo.scan_mode stuck at 0 ...
    PASS  lvs          11 of 11 items passed, 528 s
    PASS  drc          3 of 3 items passed, 13657 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,170: the extra rules were run
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fal_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote the same figures to ``runs/signoff.csv`` as the runs on
commit 847aa9e (partition setup +0.220 ns, hold +0.081 ns, 30.55 mW; top setup
+0.294 ns, hold +0.071 ns, 138.3 mW), so the file is unchanged.

Survivor 90 of the top is caught by the test-mode comparison of the four
sites, which came after commit 65ac631 (record
``both-levels-test-mode-sites``). On commit 006d1a0 the checks that read the
testbench passed again at both levels, and only the partition's survivor 16
is left. The later commits change no RTL, constraint or layout script.

Hand-off views
--------------

``make handoff`` writes LEF, GDS, netlist, parasitics, constraints and a
Liberty view for each of the slow, fast and typical corners into
``build/fal_site/views`` and ``build/fal_top/views``. The top's views are
written as the partition's are, one corner a session from the routed database
with its tree, from the functional constraints without the input driving
cell. Each level's parasitics come at nominal RC and as copies scaled by 1.12
and 0.88, as sign-off derives its corners.

``make check-views`` compares the files of each level (commit 534a40a, on the
layouts above)::

    pins   netlist    299 against 299 in the LEF, missing [], extra []  PASS
    pins   fast view  299 against 299 in the LEF, missing [], extra []  PASS
    arcs   308 delay arcs, fast < typ < slow in 308  PASS
    clock  fab_clk    insertion fast 1.256, typ 1.866, slow 2.968 ns
    clock  site0_clk  insertion fast 1.346, typ 1.985, slow 3.107 ns
    VIEWS PASS

The partition passes the same way with 158 pins and 312 arcs. The insertion
printed is the view's latest clock tree path at the smallest transition at
the pin, to the sinks that the view models. Flat timing, which reaches the
registers inside the partitions, reads more (3.43 ns in ``func``).

``make check-views-bad`` gives the check a fast view that is a copy of the
slow one, as a fast view written with both corners loaded would nearly be,
and the check fails::

    arcs   308 delay arcs, fast < typ < slow in 0  FAIL

Not checked
-----------

No whole sign-off was run on the commits after 65ac631, which add the
test-mode case, the hand-off targets and the view check. The view check
compares the views with each other and with the LEF and netlist, and does not
time the block with them against flat timing.
