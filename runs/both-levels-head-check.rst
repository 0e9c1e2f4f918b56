Both levels: the merged changes judged together
===============================================

Since the last whole sign-off (commit 4b866ab) main had taken the drain mend,
the partition's views at each corner's scaled parasitics, the top's kept clock
inputs and scan trunk driver, the top's views from both levels' netlists, the
timed stop and restart runs and further own checks. Each had been judged on its
own. We judged them together on commit 6bf336f, as the next whole sign-off
will, and closed what failed.

Runs
----

From an empty build folder we ran ``make fal_site-final fal_site-abstract
fal_top`` (eight threads, 1 min 57 s). A second identical call laid out
nothing and only redrew the two pictures of ``fal_top-picture-final``, which
is a phony target. The same command into a second empty build folder gave
byte-identical routed DEFs of both levels and identical partition views. The
partition's routed DEF also equals the one built on the drain mend's commit,
while the top's is new, since no earlier build combined the new partition
views with the kept clock inputs.

Then we ran ``signoff run signoff/fal_site.toml --only`` with every check but
drc and lvs, and the same for ``fal_top`` without levels, which needs a whole
partition run in the same build folder (``-j 4``, each with its own
``--out``). Last came ``make -k own-checks THREADS=4`` (17 min 35 s).

What failed, and the fixes
--------------------------

**Capacitance pending row.** The top's capacitance at slow now passes. The
worst pin is ``u_fail_memory.u_sram2.u_macro/A_DOUT[17]`` at 42.81 fF against
64 fF, so electrical failed only on the row itself::

    fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ... remove the row

The old figure (68.23 fF at ``u_sram3`` ``A_DOUT[22]``) came from a top that
placement's repair had laid out before the clock inputs were kept. We removed
the row and changed no layout setting. Repair still sees nominal capacitance
while sign-off scales it by 1.12 at slow, so a later placement can miss
again. A repair margin was not tried, because nothing fails now.

**Record figures.** ``record`` failed at both levels, because the rebuilt
layouts moved the figures of ``runs/signoff.csv``::

    fail max_delays_ns: 22.183, recorded as 21.445 (within 0.429)          (fal_site)
    fail wire_length_um: 1.456e+06, recorded as 1.5093e+06 (within 3.02e+04)  (fal_site)
    fail setup_slack_ns: 0.54691, recorded as 0.29415 (within 0.143)        (fal_top)
    fail power_mw: 16.21, recorded as 138.34 (within 2.77)                  (fal_top)

We renewed the first three with ``--record`` on ``routing,constrained`` and
``exceptions,sdc,slack`` (partition) and ``electrical,slack`` (top). The top's
power was left as recorded. Its whole run adds the four partitions' power
(4 x 29.95 mW here), which a run without levels leaves out, so 16.21 mW is not
comparable.

**Timed stop and restart.** Both corners failed::

    BENCH FAIL 22.5 ns: site 1 clknet_0__01010_: pulse 1 of the tree, 0 at its root
    FIGURE restart_latency_site_periods 4.01
    BENCH FAIL: 524291 errors

The partition rebuilt after the drain mend has a gated tree with 109
inverters (``clkbuf_0__01010_`` is an ``sg13g2_inv_4``), where the layout of
record had buffers only. The probes took every net in the gate's polarity, so
an inverted net counted a fall at the gate's first rise and its first full
pulse half a period late. The leaves see an even number of inverters, and
sign-off's equivalence and clock checks pass. ``scripts/write_sdf.tcl`` now
marks each net below an odd number of inverters, and the probe measures that
net inverted (commit e0e1a45).

**Partition views against its timing.** The clock insertion row failed at
both corners (view 1.893 ns, partition 1.948 ns at slow). The partition's
figure was the FIFO SRAM's ``B_CLK``, which is on ``fab_clk``, because
``all_registers -clock site_clk`` returns every clock pin of a two-clock
SRAM. The latest ``site_clk`` flop is at 1.893 ns, exactly the view's figure.
The port figures script now takes only pins that the clock reaches (commit
7bfca6c). Then every row of both comparisons passed, and their bad cases
still failed.

Figures
-------

Sign-off on commit 6bf336f (checks above), flat timing and the timed runs from
``make -k own-checks THREADS=4``, the timed runs again on commit e0e1a45 with
``make -k stop-restart-timed stop-restart-timed-bad THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - fal_site
     - fal_top
   * - Worst of setup, recovery and output setup, func slow / shift slow (ns)
     - 0
     - +0.324 / +15.358
     - +0.547 / +9.151
   * - Hold, func fast / shift fast (ns)
     - 0
     - +0.072 / +0.072
     - +0.052 / +0.052
   * - Hold, func slow / shift slow (ns)
     - 0
     - +0.190 / +0.190
     - +0.204 / +0.200
   * - Recovery and removal, worst (ns)
     - 0
     - +0.324, +0.150
     - +1.490, +0.156
   * - Cells synthesized, placed
     - 16,000 and 9,000 (estimates)
     - 21,525, 27,522
     - 4,409, 8,163
   * - Die area (um2), goal
     - 1,390,000 and 7,600,000
     - 1,385,425
     - 7,583,216
   * - Static IR drop, VDD / VSS (sign-off)
     - 1.5 % each level
     - 0.026 % / 0.021 %
     - 0.050 % / 0.048 %
   * - Partition IR drop, own check
     - 1.5 %
     - 0.127 % / 0.134 %
     - not run
   * - Gated high phase, partition clock check (slow / fast)
     - 45 %
     - 47.9 % / 49.1 %
     -

.. list-table:: Flat timing of both levels
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
   * - Insertion from the top pin, site clocks / fab_clk, func (ns)
     - 5.1
     - 3.725 / 3.628
     - 1.488 / 1.474
   * - Insertion of scan_clk, shift (ns)
     - 5.1
     - 4.942
     - 2.018
   * - Skew, site clocks / fab_clk, func (ns)
     - 0.6
     - 0.094 to 0.110 / 0.172
     - 0.045 to 0.058 / 0.062
   * - Farthest register from the scan_clk mean, shift (ns)
     - 1.2
     - 0.159
     - 0.082
   * - Partition pin spread, site_clk / fab_clk, func (ns)
     - 0.3
     - 0.065 / 0.148
     - 0.014 / 0.052
   * - Register hold, func (ns)
     - 0
     - +0.198
     - +0.048

.. list-table:: Stop and restart
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
     - Routed, slow
     - Routed, fast
   * - Stop latency (site cycles)
     - 9
     - 6.43
     - 6.64
     - 6.48
   * - First full pulse after a restart (site periods)
     - 4
     - 3.46
     - 3.55 (4.01 before the fix)
     - 3.48 (3.96 before the fix)
   * - Narrowest gated high phase
     - 45 %
     - 50.0 %
     - 48.9 %
     - 49.6 %
   * - Records read, expected
     - none lost or duplicated
     - 1,751 of 1,794
     - 1,511 of 1,551
     - 1,511 of 1,551

As before, the records not read belong to site epochs that a site reset cut
short. Flat timing lists ``scan_in[17]`` into ``u_port1.vec_fail[4]`` at
-0.019 ns hold in ``shift`` at fast, a port path that it does not judge, as
the scan trunk driver's record notes.

The other own checks passed, or failed on their bad inputs as they must: the
bench runs (12 of 12), the joint reset checker's bad case, the directed drain
run and its bad case, the site reset run from random starts (seeds 1 to 20),
scan shift and four-state checks, the partition's clock and IR checks, flat
timing in both modes at both corners, the trunk script's bad case, the
antenna deck on the merged top, and the hand-off view check.

Not run
-------

DRC, LVS and the top's levels check were not run, and neither was a whole
sign-off. After the two fixes only the timed runs and the two view
comparisons were repeated, and the bad case of the timed run was repeated on
commit e0e1a45, and the RTL run with ``make stop-restart`` passed again with the same figures. The fixes touch no layout. The power
figure of the top in ``runs/signoff.csv`` still comes from the last whole run.
