Both levels: site resets timed against scan_clk in shift
========================================================

In mode ``shift`` a site reset bypasses the partition's synchronisers and
clears every reset flop of its partition, the joint reset flops of the record
FIFO and the status handshake among them, and through ``site_rst_sync_n`` the
top's port registers of its site, straight from the pin. The top's shift
constraints gave ``site*_rst_n`` only a ``set_max_delay 10.0
-ignore_clock_latency`` with ``set_false_path -hold`` and no input delay, so
nothing related a release to ``scan_clk`` at the top and removal was not
checked at all. The partition's own sign-off did time ``site_rst_n`` in
``shift`` against ``scan_clk``, but from a budget of 0.1 to 10.0 ns that the
top did not promise. The top's sign-off could not have closed the gap on its
own either: it times the partition by its views, which are written from the
functional constraints and hold only the recovery arcs of the synchroniser
flops, with no bypass, no removal and no arc to ``site_rst_sync_n``.

Fix
---

* The top's shift constraints give ``site*_rst_n`` the scan port budget, as
  ``fab_rst_n`` has it: released at most 10.0 ns after the scan clock edge at
  the block's registers and not before it.
* The partition's shift constraints give ``site_rst_n`` a budget of its own,
  from 0.2 ns before its mean clock edge to 11.0 ns after it (specification,
  section Resets).
* Flat timing in ``shift`` now judges every path from each site reset, at every
  flop that it clears on both levels, and holds its release at the partition
  pin to the partition's budget, taken from the partition register nearest
  the partition's mean clock arrival as the partition's own constraints take
  it. Its bad case releases ``site0_rst_n`` 39 ns after the edge and 1 ns
  before it.

Both levels were rebuilt at four threads, first from the unchanged tree and
then with the new constraints. The partition's flow reads its shift
constraints in its repair steps, and its routed netlist gained four cells, one
of them a delay cell. The sign-off figures of ``func`` did not move (partition setup
+0.193 ns, hold +0.072 ns).

Runs
----

``signoff run signoff/fal_site.toml --only slack,crossings,sdc,constrained,exceptions,clocks``
and the same for ``fal_top``, each with its own ``--out`` folder: all six
checks passed at both levels. ``make fal_top-flat-all``: FLAT PASS in both
modes at both corners. ``make fal_top-flat-reset-bad`` and
``make fal_top-flat-bad`` rejected their bad inputs. The early sign-off of
both levels (``make fal_site-early fal_top-early-synth``) passed.

From flat timing in ``shift`` (worst of the four sites)::

    reset site2_rst_n  recovery u_site2    22.174 ok    2502 endpoints, worst u_site2/u_attribution.cycle[7]$_DFF_PP0_/RESET_B
    reset site1_rst_n  removal  u_site1     0.894 ok    2502 endpoints, worst u_site1/u_mailbox.u_release_sync.stage1$_DFF_PN0_/RESET_B
    reset site2_rst_n  removal  u_site2     0.284 ok    2502 endpoints, worst u_site2/u_mailbox.u_release_sync.stage1$_DFF_PN0_/RESET_B
    reset u_site1/site_rst_n   release 0.073 to 10.080 after scan_clk, budget -0.200 to 11.000 ok

The first two lines are at slow, the last two at fast. At the top, sign-off
now times each reset to the partition pin against the views' recovery arcs::

    u_site0/site_rst_n (fal_site)          40.849   14.946   25.903 (MET)

.. list-table:: ``site*_rst_n`` in ``shift``, worst of the four sites (ns)
   :header-rows: 1

   * - Check
     - Before, slow
     - Before, fast
     - After, slow
     - After, fast
   * - Partition sign-off, recovery from ``site_rst_n``
     - +22.894 (budget 10.0)
     - +27.038
     - +21.824 (budget 11.0)
     - +26.021
   * - Partition sign-off, removal from ``site_rst_n``
     - +0.999 (budget 0.1)
     - +0.420
     - +0.762 (budget -0.2)
     - +0.137
   * - Top sign-off, at the partition pin
     - max delay only
     - max delay only
     - +25.903 (recovery arcs)
     - +28.217
   * - Flat, recovery at the partitions' flops
     - max delay only (+3.026 against 10 ns from the pin)
     - +7.313
     - +22.174
     - +26.795
   * - Flat, removal at the partitions' flops
     - not checked
     - not checked
     - +0.865
     - +0.284
   * - Flat, recovery and removal at the top's port registers
     - not checked
     - not checked
     - +22.464, +5.404
     - +26.931, +2.006
   * - Flat, release at the partition pin
     - not checked
     - not checked
     - 0.206 to 10.292
     - 0.073 to 10.116

The partition alone is kinder than flat timing at the flops that the raw
reset clears on the fabric side: with its old minimum of 0.1 ns it read
+0.420 ns of removal at fast where flat timing read +0.292 ns on the same
layout, because at the top its two clock pins reach ``scan_clk`` over
separate branches. With the budget's 0.2 ns below the edge it reads +0.137 ns
against flat timing's +0.284 ns.

Bad cases
---------

``make fal_top-flat-reset-bad`` (``tests/cases/fal_top_shift_reset_bad.sdc``,
shift, fast)::

    reset site0_rst_n  recovery u_site0    -2.174 FAIL  2502 endpoints, worst u_site0/u_attribution.cycle[7]$_DFF_PP0_/RESET_B
    reset site0_rst_n  removal  u_site0    -0.666 FAIL  2502 endpoints, worst u_site0/u_mailbox.u_release_sync.stage1$_DFF_PN0_/RESET_B
    reset u_site0/site_rst_n   release -0.916 to 39.092 after scan_clk, budget -0.200 to 11.000 FAIL
    FLAT FAIL (6)

The same constraints in the top's sign-off failed slack at the partition pin
(-3.097 ns at slow) and passed its removal, which the top's sign-off cannot
see. A copy of the partition's shift constraints with a ``site_rst_n`` budget
of -1.0 to 30.0 ns failed the partition's slack check (removal -0.664 ns at
fast, output setup to ``site_rst_sync_n`` -6.115 ns at slow). Neither copy of
the constraints was kept.

Not checked
-----------

The partition's views still hold only the functional arcs, so the top's
sign-off sees a site reset in ``shift`` only up to the partition pin, and
removal there not at all. Flat timing reads one nominal extraction with its
capacitance scaled for each corner. The layouts were built at four threads
and are not those of a release.

``fab_rst_n``
-------------

``fab_rst_n`` acts from its pin in ``shift`` as well, and the partition took
it with the plain scan budget of 0.1 to 10.0 ns, which the top did not hold it
to and flat timing did not judge. Commit 41a4f78 gives it the site resets'
budget at the partition pin and adds it to flat timing's reset checks. Flat
timing in ``shift`` at fast on the same four-thread build, rebuilt with that
commit, shows that the old budget was not met: the release reached the
partition pins up to 10.767 ns after the edge::

    reset fab_rst_n    removal  top         0.169 ok     121 endpoints, worst u_fail_memory.write_pointer[3]$_DFFE_PN0P_/RESET_B
    reset fab_rst_n    removal  u_site0     0.334 ok     439 endpoints, worst u_site0/u_mailbox.holdoff[0]$_DFFE_PN1P_/RESET_B
    reset u_site3/fab_rst_n    release 0.694 to 10.767 after scan_clk, budget -0.200 to 11.000 ok
    FLAT PASS

That budget did not hold on the layouts of the mended partition. The
partition's sign-off failed hold in ``shift`` at fast by 0.010 ns from
``fab_rst_n`` to the first flop of the joint reset's new synchroniser, which
takes the pin as data, so the earliest release went back to 0.1 ns (commit
62de283). Flat timing at slow then saw the release reach the partition pins
up to 11.953 ns after the edge::

    reset u_site3/fab_rst_n    release 1.767 to 11.953 after scan_clk, budget 0.100 to 11.000 FAIL

The path crosses the top's fabric reset tree, so the partition now takes
``fab_rst_n`` up to 13.0 ns after the edge, 3.0 ns above the chip's budget
(commit bc4a450). The routed partition did not change with it.

