Both levels: the four sites compared in test mode
=================================================

Survivor 90 of the top's mutants check held ``scan_mode`` at 0 in the reset
selection of the fabric side of site 1's status handshake. In test mode that
side then leaves the joint reset through its reset synchroniser, two
``scan_clk`` edges after the site side. The handshake is self-timed, so site 1
takes its snapshots and copies at other edges than the other sites for as long
as it runs, and its first valid STAT copy after a reset comes later. The
interface's bounds allow both, so no check of one site alone could see it.

In test mode every root runs on ``scan_clk``, so the block is synchronous, and
the four partitions are one design. The test-mode part of ``+test=site_reset``
now ends by running the same case on each site in turn. All five resets
assert together, the fabric reset is released at a ``scan_clk`` edge and site N
four edges later, with 80 unframed vectors and then a window of 200 queued for
it. One AHB batch of 85 transfers reads STAT words 0, 1 and 5, ``MBOX`` N
around a SET_INTERLEAVE command, ``ID`` as a spacer and finally STAT words 0
and 6, at fixed cycles while the vector count moves every cycle. The four
sites' reads must agree in value, response and cycle, and the bench names the
first read that differs. Idle front-end and bus cycles drive zeros during
these cases, so every site sees the same inputs. Each site's STAT words are
also checked against the model afterwards.

Results
-------

Survivor 90 now fails the run (``build/so_mut_top/mutants/runs/90.log``)::

    BENCH FAIL 393597.3 ns: test mode: read 7 of 85 (STAT1) differs between the sites, site 1 00000004 at cycle 21, site 0 00000009 at cycle 21

Before that, the check was seen to fail on two hand-made faults in a scratch
copy of the RTL, with site 1's fabric-side or site-side joint reset taken
through its synchroniser in test mode, and to pass with the RTL as it is at
several seeds. The runs were ``--only`` runs on sources at commit 7cb271d,
each with four cores::

    fal_top   PASS  mutants      2 of 2 items passed, 199 s
    fal_site  PASS  mutants      2 of 2 items passed, 123 s
                      note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1

Against the previous record the figures are as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``both-levels-signed-off``)
     - After
   * - ``fal_top`` mutants
     - all 30 of 30, control 19 of 20, survivor 90
     - all 30 of 30, control 20 of 20
   * - ``fal_site`` mutants
     - all 29 of 30, control 20 of 20, survivor 16
     - all 29 of 30, control 20 of 20, survivor 16
   * - ``fal_top`` coverage, lines and branches
     - 99.358 %, 98.157 %
     - 99.358 %, 98.157 %
   * - ``fal_site`` coverage, lines and branches
     - 99.198 %, 97.746 %
     - 99.198 %, 97.746 %
   * - ``+test=site_reset``, simulated time
     - 328 us
     - 394 us
   * - Twelve bench runs, wall time
     - 9 to 12 s
     - 7 to 10 s

The wall times vary with the load of the machine more than with the change.
The partition's gate-level check (``--only design,bench,gatesim``, on the
synthesized and routed netlists of the current layout) passed all 24 items,
and every one of its eight ``+test=site_reset`` runs compared the four sites
and agreed. ``make bench`` and ``make stop-restart`` pass.

Not checked
-----------

On the merged commit 006d1a0 the checks that read the testbench were run
again at both levels (``--only design,bench,gatesim,coverage,mutants``, four
cores each), and all passed::

    fal_top   PASS  bench        20 of 20 items passed
    fal_top   PASS  gatesim      24 of 24 items passed
    fal_top   PASS  mutants      2 of 2 items passed
    fal_site  PASS  gatesim      24 of 24 items passed
    fal_site  PASS  mutants      2 of 2 items passed
                      note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1

The whole sign-off runs of both levels were made on commit 65ac631, whose
testbench is the one before this change.
Survivor 16 of the partition stays open, as described in
``both-levels-signed-off``, because it acts only in functional mode, where the
sites' clocks are asynchronous and no two sites can be compared read by read.
