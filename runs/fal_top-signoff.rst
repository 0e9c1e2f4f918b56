fal_top: rebuilt top, whole sign-off and flat timing
=====================================================

The top was rebuilt from synthesis to GDS on commit 8b0968f with
``make fal_top`` (eight threads), on the partition views of the run that
passed its whole sign-off (commit 066b51d). The whole sign-off of the top,
``signoff run signoff/fal_top.toml --record``, was then run on that database,
followed by the flat timing of both levels (``make fal_top-flat-all``, four
threads).

What changed since the last top run
-----------------------------------

The earlier whole run of the top (commit 066b51d) failed electrical at the
scan inputs, and after its first fix one input was still bare::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[17]

The stitching hook had buffered ``scan_in[17]`` (the database after global
placement holds ``scan_in_buffer3856``, a ``sg13g2_buf_8``), but the database
after the clock tree no longer did: timing repair after the tree removed the
buffer, which drove a single scan flop of the top's own chain, and sized
other scan input buffers down. The hook now marks the scan input buffers
do-not-touch. In the rebuilt top ``scan_in[17]``, ``[16]`` and ``[18]`` each
drive their ``sg13g2_buf_8`` in the final database, and electrical passes.

Whole sign-off
--------------

The run had passed every check but drc when this record was written; drc,
the kit's deck in nine parts, was still running after 110 minutes, with
seven parts (front end, back end, wells, four tiles of the extra rules)
finished and no marker in any of them. The verdict and the record rows of
``runs/signoff.csv`` are therefore not in this commit, and the pending list
names drc and record. Excerpt of the run's summary::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  crossings    9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
          note: black boxes, not checked inside: fal_site (passed in its own whole run)

Figures of the run (``--only`` run of the same database, before the whole
run; the whole run's figures are in ``runs/signoff.csv``): setup slack
+0.319 ns, hold slack +0.075 ns, 6,353 timed endpoints, 14 exceptions, power
138.6 mW with each partition at its own run's 30.54 mW, die 7.58 mm2, 4,415
cells synthesized.

Flat timing
-----------

Both routed netlists with one extraction of the nominal rules, each partition
copy read by its path.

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
     - **fail**
     - **fail**
   * - Worst register hold (ns)
     - +0.170
     - +0.090
     - -0.023
     - -0.037
   * - Skew per domain over both levels (ns)
     - 0.084 to 0.169
     - 0.061 to 0.077
     - 0.298
     - 0.152
   * - Insertion from the top pin (ns)
     - 3.37
     - 1.46
     - 5.04
     - 2.15
   * - Partition pin spread, site / fabric (ns)
     - 0.194 / 0.141
     - 0.075 / 0.047
     - 0.200 / 0.141
     - 0.077 / 0.047

The shift misses are one crossing inside partition 3, from the record FIFO's
write pointer into its synchroniser::

    hold  scan_clk     -0.023  register u_site3/u_record_fifo.write_gray[3]$_DFF_PN0_/Q -> u_site3/u_record_fifo.u_write_sync.stage1[3]$_DFF_PN0_/D
    pin   u_site3/site_clk    3.077  scan_clk
    pin   u_site3/fab_clk    3.006  scan_clk

In shift, both of the partition's clock pins carry the scan clock, and the
path runs from the site tree to the fabric tree. It holds only while the
site pin sees the scan clock later than the fabric pin. In the earlier top
the site pins were 0.05 ns (fast) to 0.20 ns (slow) later; in the rebuilt top
partition 3's are 0.004 ns (fast) and 0.071 ns (slow) later, since the trunk
script balances the scan clock's two branches to equal arrival. The path is
a capture in scan mode, not a shift: the synchroniser's first stage ends no
chain. Not done: the shift branch should lead the fabric pins by a set
margin, checked against the fabric-to-site synchronisers (mailbox ready,
+0.12 ns slow in the earlier top), or the partition should repair hold on
this path against a skewed pin; either needs a new top or partition run. The
miss stays listed in the README.

Not run: the stricter antenna deck of the kit (the top's antenna check and
router check passed).
