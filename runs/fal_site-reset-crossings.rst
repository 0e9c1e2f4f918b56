fal_site: site reset seen from the fabric, and the joint reset
=============================================================

Two reset-domain crossings of the partition let a reset reach a decision
between clock edges.

* The mailbox's fabric-side synchronisers ``u_release_sync`` and
  ``u_ready_sync`` were cleared by the raw ``site_rst_n``, so
  ``site_in_reset`` and the synchronised ready changed at any moment of a
  ``fab_clk`` cycle. Through logic they reached fabric flops that sample them
  at one edge: the mailbox's pending, request and busy, the top's error decode
  of the AHB-Lite slave, and the STAT copy's valid bit. A write to ``MBOX`` N
  whose address phase ended as ``siteN_rst_n`` asserted could get a one-cycle
  ERROR, an ERROR with the mailbox write set, or wait states from a stale
  phase.
* The record FIFO and the status handshake formed their joint reset as
  ``site_rst_n | rd_rst_n`` and gave it to one reset synchroniser on each
  side. A short overlap of the two resets makes a runt pulse that can clear
  one side and not the other. A write side cleared alone lets the read side
  fetch stale slots all round the pointer space; a read side cleared alone
  fetches records again.

Zero-delay simulation cannot show either fault, and sign-off's crossing check
accepted them under a waiver that named every clear from ``site_rst_n`` and
``fab_rst_n``.

Fix
---

The mailbox's two synchronisers have no reset, so the fabric sees a site
reset only at ``fab_clk`` edges: ``site_in_reset`` is set at the second or
third edge after ``siteN_rst_n`` falls and the busy bit one edge later. After
its release the site waits six site cycles before it judges the request, so a
request launched on its old ready before the fabric saw the reset is never
taken.

The joint reset (new unit ``joint_reset``) is decided on the ungated site
clock from two-flop synchronisers of both pins, none of its flops having a
reset. A request crosses to ``fab_clk`` and clears the fabric side first, and
comes back as an acknowledge; the site side is cleared once the acknowledge is
high and the request has stood six site cycles. Neither side leaves the joint
reset before both were cleared, and the site holds its records from the
decision until its own side is cleared. In scan mode the resets bypass the
synchronisers as before. The interface now gives the overlap that surely
empties FIFO N (20 ns) in place of "however short".

The crossing waivers of the partition now name only the site reset's own
release synchroniser; the joint reset's pin synchronisers and its request and
acknowledge are listed as synchronisers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After
   * - Sign-off's crossing check with the narrowed waivers
     - FAIL, 14 of 17: "unlisted/func: 16 crossings with no [[crossing]]
       entry" (raw resets into the mailbox and the old joint synchronisers)
     - PASS, 17 of 17
   * - ``make bench`` (12 runs, 16 joint reset checkers each)
     - pass
     - pass
   * - ``make bench-joint-reset-bad``
     - checker fails, as it must
     - checker fails in ``u_status.u_joint_fabric_check``, as it must
   * - Four-state power-up check (``make fal_top-xcheck``)
     - pass
     - pass
   * - Synthesis of the partition
     - 21,538 cells, 3,642 registers
     - 21,344 cells, 3,654 registers

A scratch partition testbench in zero-delay time gave ``site_in_reset`` and
the busy bit at the second and third edges for ten assertion phases, the first
offered record at the sixth edge after a fabric release, and for 24 overlap
lengths from 0 to 11.5 ns at three site phases both sides always agreed, with
every overlap of 6.5 ns or more emptying the FIFO. A first version that waited
for the acknowledge to fall before a new request left its flops unknown in the
four-state power-up check; the six-cycle age replaced that wait.

Not checked
-----------

Mutant 18 of sign-off's mutants check (``u_joint_reset.u_cleared_sync.stage1``
stuck at 1) survives: with the six-cycle age the acknowledge is a margin that
no simulation reaches. The six-cycle waits assume the 100 MHz fabric clock
against the 140 MHz site clock. No timed run of the netlist with a runt
overlap was made.
