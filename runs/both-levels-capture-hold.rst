Both levels: scan-capture hold at the crossings, and the top's scan clock source
==================================================================================

The flat timing of the rebuilt top (commit 8b0968f, record ``fal_top-signoff``)
missed hold in ``shift`` inside partition 3. We rebuilt both levels from a
clean build folder on commit ccbf8c8, got exactly the same figures, found the
cause, fixed it in the partition's ECO and in the top's clock trunks, and then
made a whole sign-off run of each level on the new layouts.

Cause
-----

In scan capture, ``scan_en`` is low and the scan clock drives both clock pins
of every partition, so the paths between the site and fabric trees (the
synchroniser inputs, and the status word held under a synchronised enable) are
timed on one clock. The partition's own sign-off never sees them: its ``shift``
mode holds ``scan_en`` high, and its ``func`` mode cuts their hold as a crossing
between unrelated clocks. At the top, the scan clock reaches the two pins over
separate branches of about 3 ns each, and their on-chip variation eats into the
hold slack that the partition alone would see. Partition 3's write pointer
synchroniser, by the fabric tree, is the worst case::

    hold  scan_clk     -0.023  register u_site3/u_record_fifo.write_gray[3]$_DFF_PN0_/Q -> u_site3/u_record_fifo.u_write_sync.stage1[3]$_DFF_PN0_/D

We timed every synchroniser first stage of the partition on its own (its
extracted netlist, the ``shift`` constraints with ``scan_en`` low) and in the
flat timing of the top.

.. list-table:: Hold slack in capture, partition alone against flat (ns), layout of commit ccbf8c8
   :header-rows: 1

   * - Crossing
     - Alone, slow
     - Flat, slow
     - Alone, fast
     - Flat, fast
   * - site to fabric, record FIFO write pointer
     - +0.255
     - -0.023
     - +0.112
     - -0.037
   * - site to fabric, status state
     - +0.454
     - +0.176
     - +0.137
     - -0.012
   * - fabric to site, status acknowledge
     - +0.545
     - +0.150
     - +0.199
     - +0.068

The top takes 0.28 ns (slow) and 0.15 ns (fast) from the site-to-fabric
paths, and up to 0.40 ns (slow) from the others. Skewing the scan clock's two
branches at the top would help one direction and hurt the other, whose fast
corner margin is under 0.07 ns, so we fixed it in the partition.

Fixes
-----

The partition's ECO on the routed database now times a third mode,
``capture``, from its own flow constraints (``constraints/fal_site_capture.sdc``,
which sign-off does not read). They split the scan clock into one clock per
pin with the same edges and give the paths between the two 0.4 ns of hold
uncertainty in place of 0.05 ns. Ports are left out, since their hold belongs
to the top. A first try put the margin on the synchroniser flops' clock pins
instead, and so on the stop request from its port too, which took the
``func`` setup slack of that path from +0.42 ns to +0.09 ns. The ECO added 207
delay cells (426 to 633 ``sg13g2_dlygate`` instances in the final netlist), and
the flow's own timing after it reads as before in ``func``: setup +0.325 ns,
hold +0.170 ns at slow.

The rebuilt top then failed the insertion limit in ``shift`` (5.165 ns at the
slow corner against 5.1). The scan clock's source cell, which drives both of
its branches, was a ``sg13g2_buf_1`` that placement's repair had put on the
scan clock net before the trunk script took that net over::

    2    0.092    0.585    0.457   40.569 ^ rebuffer3638/X (sg13g2_buf_1)

The trunk script now makes that cell a trunk cell and marks it do-not-touch.
Insertion in ``shift`` is then 4.623 ns.

Flat timing
-----------

Both levels' routed netlists with one nominal extraction each, every
partition copy read by its path (``make fal_top-flat-all``), on the layouts of
commit 50105d7.

.. list-table::
   :header-rows: 1

   * - Figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Result
     - pass
     - pass
     - pass
     - pass
   * - Worst register hold (ns)
     - +0.170
     - +0.090
     - +0.170
     - +0.090
   * - Worst crossing hold in capture (ns)
     - n/a
     - n/a
     - +0.721
     - +0.282
   * - Skew per domain over both levels (ns)
     - 0.084 to 0.165
     - 0.063 to 0.077
     - 0.254
     - 0.133
   * - Insertion from the top pin (ns)
     - 3.32
     - 1.44
     - 4.62
     - 1.99
   * - Partition pin spread, site / fabric (ns)
     - 0.160 / 0.137
     - 0.060 / 0.050
     - 0.161 / 0.137
     - 0.061 / 0.050

The crossing row counts register-to-register crossings only. The stop
request, which comes from the top's control register through the
``clk_stop_req`` port, holds by +0.418 ns (slow) and +0.186 ns (fast). The
worst hold at a top port in ``shift``, ``ahb_hrdata[7]`` at the fast corner,
is -0.001 ns in this flat timing against the port budget of the ``shift``
constraints. Sign-off, which times that port with its own extraction, reads
the top's hold as +0.071 ns.

Whole sign-off
--------------

Partition, ``signoff run signoff/fal_site.toml --record`` on commit a051407::

    PASS  crossings    14 of 14 items passed, 37 s
    PASS  slack        42 of 42 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 177 s
    PASS  ir           2 of 2 items passed, 263 s
    PASS  lvs          11 of 11 items passed, 324 s
    PASS  drc          3 of 3 items passed, 1315 s
    SIGNOFF PASS fal_site: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup +0.220 ns, hold +0.081 ns,
30.55 mW, 438,479 um2 of cells.

Top, ``signoff run signoff/fal_top.toml --record`` on commit 50105d7. Every
check of the design passed. Its drc ran the kit's extra rules too, since the
top counts 8,170 cells of its own, and took 4 h 8 min with no marker in any
of its nine parts. The verdict was nevertheless a failure, because the pending
list still held rows for drc and for the record from the earlier unfinished
run, and a pending row under which nothing fails fails the run::

    PASS  slack        48 of 48 items passed, 75 s
    PASS  clocks       22 of 22 items passed, 75 s
    PASS  electrical   19 of 19 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 418 s
    PASS  lvs          11 of 11 items passed, 483 s
    FAIL  drc          3 of 4 items passed, 14882 s
            fail pending/*: nothing fails under the pending row fal_top:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fal_top:record: remove the row
    SIGNOFF FAIL fal_top (not signed off): 29 passed; failed: drc, record

Both rows are removed. A whole run of the top that shows SIGNOFF PASS has not
been made since, and it takes over four hours. The run's figures are in
``runs/signoff.csv``: setup +0.294 ns, hold +0.071 ns, 138.3 mW, 120,277 um2 of
cells, 4,415 cells synthesized.

Surviving mutants
-----------------

Both whole runs passed their mutants check with survivors: three at the
partition and six at the top. We then added tests on commits c09cf6f to
6b4e41f, after these runs: an overtake run (pattern 2's unload passes the
drain of pattern 1 in the other bank), a read of STAT word 0 in the middle of
a pattern, the loss-merge case on a second site with exactly one merged loss
record required, and the mailbox's busy time held to its bound of 4 fabric
plus 4 site cycles at 16 clock phases on every site. The mailbox bound is
counted from the end of the write's data phase; counted from its address
phase, the design would miss it too. The mutants check on that commit
(``--only lock,design,bench,coverage,mutants``, and again in CI) kills four
of the nine::

    fal_site  PASS  mutants  (all 29 of 30, control 20 of 20)
        note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    fal_top   PASS  mutants  (all 29 of 30, control 17 of 20)
        note: survivor 1 (all): rtl/site/site_status.v:145: u_site2.u_status.joint_rst_n stuck at 0 in 'scan_mode ? joint_rst_n : joint_fab_sync_n', ...
        note: survivor 90 (control): rtl/site/site_status.v:145: u_site0.u_record_fifo.scan_mode stuck at 0 as the condition of 'scan_mode ? joint_rst_n : joint_fab_sync_n', ...
        note: survivor 96 (control): rtl/site/site_status.v:144: u_site0.u_status.joint_rst_n inverted in 'scan_mode ? joint_rst_n : joint_site_sync_n', ...
        note: survivor 108 (control): rtl/site/bitmap_banks.v:301: bit 8 of the value after 'count0 <= next_count_down;' stuck at 0, ...

The five left are listed as weaknesses of the testbench, not as proven
equivalent. Survivor 16 holds the joint fabric reset's second stage released,
but the fabric clock runs through every joint reset, so the handshake flops
settle within about two fabric cycles while ``copy_valid`` and the site reset
hide them from every STAT read. Survivor 108 sits on a decrement that runs
only when the count is at least 1, so its bit 8 is always 0, and coverage
shows that line never runs. Survivors 1, 90 and 96 change the reset selection
with ``scan_mode`` high, which the functional testbench never drives. The
scan shift simulation of the netlist should catch 1 and 96, whose flops would
be held in reset and break their chains, but that has not been run with these
mutations, and survivor 90 moves the release by two scan clock edges, which
only a capture check would see.

Not checked
-----------

The kit's stricter antenna deck was not run. The flat timing reads one
nominal extraction for both corners.
