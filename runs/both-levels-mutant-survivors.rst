Both levels: mutant survivors of the sources
============================================

Sign-off's mutants check of commit 7d2fb93 left three survivors in the
partition (16, 18 and 26) and two at the top (14 and 20). We read each
mutant in the RTL and wrote a testbench case for it where the interface
states what the ports then show. The RTL did not change. The new cases sit
inside existing runs, because the bench list is full at twelve.

Mutants caught
--------------

Partition 16 takes the reset away from stage 2 of the site reset's release
synchroniser. The run flop is still cleared at once, so the mutant only shows
when no site edge falls inside the reset. Stage 2 then still holds 1 after the
release, so the run flop releases at the first site edge, takes at the second
the 0 that stage 2 got from stage 1 at the first, and releases for good at the
third. The interface puts the release at the third site edge after the pin
rises. ``+test=site_reset`` now pulls each site's reset low for 1 ns between
two site edges, placed so that a ``fab_clk`` edge falls between the first and
second site edges after it, and reads ``MBOX`` N in every fabric cycle. It
must read 0x3 from the fourth ``fab_clk`` edge after the fall to the second
after the release, and STAT word 6 must show interleave 4 again. The mutant
fails it at every site::

    BENCH FAIL 293316.8 ns: site 0 reset for 1 ns between site edges: MBOX 0 read at fab_clk edge 4 after the fall reads 00000001, busy and in reset until edge 4

Top 14 removes the site reset from the joint reset decision of site 2, so
record FIFO 2 is never emptied. The func joint reset case of
``+test=site_reset`` overlapped all resets only with empty FIFOs. It now queues
two fails in every other cycle at every site, waits until all four show status
bit 2 (record FIFO full), and overlaps the resets. No record may reach the fail
memory after the releases::

    BENCH FAIL 299986.8 ns: FM_WPTR reads 70 after every reset with every record FIFO full, slot 0 holds 83038000 of site 2

Top 20 holds site 0's drained bit at 1. The stop run backs sites 0 and 1 up
with 600 records each behind a full fail memory before it stops them. It now
reads STAT word 0 of both while their FIFOs are full, and drained must be
clear::

    BENCH FAIL 102706.8 ns: site 0 STAT0 00070019 shows drained with 600 records behind a full fail memory

Mutants that no port tells apart
--------------------------------

Partition 18 holds stage 1 of the joint reset's acknowledge synchroniser at 1.
The acknowledge feeds only the site side's clear, which also needs the request
to have stood at six site edges. At the sixth edge the clear uses what the
acknowledge synchroniser sampled at the fourth, 28.57 ns after the request
rose. The request reaches that synchroniser's input after two ``fab_clk``
edges, at most 20 ns after it rose, so the real acknowledge is always high
when the clear reads it. It would be late only with a fabric period above
14.3 ns (below 70 MHz), and the interface gives 100 MHz. In test mode the
joint reset comes from the pins. A random power-up state can make the clear
differ in the first site edges of the power-up reset, and both designs have
cleared the site side before that reset ends.

Partition 26 adds a false flag to group 15 of the drain's registered
next-pattern search. That search is read only while END_OF_TEST has closed the
window, when the drain reads the next pattern or jumps into it, and at the open
that ends the closed state. No next-pattern word is written while the window is closed, and
the word written in the closing cycle is added from the limit, so the search
lags only in flags already read. The false group is therefore chosen only when
no real group qualifies, which means no unread next-pattern word is left. The
cursor then sits at group 15 instead of where it stopped, reads nothing in
either case, and goes to group 0 in both in the cycle after the next open,
when the drained next pattern is found empty.

To test the second argument we simulated the partition alone with random
traffic: short and long windows, next-pattern fails from random stream
lengths, END_OF_TEST at random points, and random record backpressure with
long stalls. The scratch testbench logged every output at every clock edge,
with mutant 26 on and off. The 300 seeds gave the same log in every case.
The same setup told 36 of the 50 drawn mutants apart at seed 1. The testbench
was not kept, because it only compares the partition with itself.

Results
-------

``signoff run signoff/fal_site.toml -j 4 --only design,bench,coverage``
passes, and so does the same for ``signoff/fal_top.toml``. ``--only mutants``
at each level, one after the other, gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (7d2fb93)
     - After
   * - ``fal_site`` mutants
     - all 27 of 30 (90 %), control 20 of 20, survivors 16, 18, 26
     - all 28 of 30 (93.3 %), control 20 of 20, survivors 18, 26
   * - ``fal_top`` mutants
     - all 28 of 30 (93.3 %), control 20 of 20, survivors 14, 20
     - all 30 of 30, control 20 of 20
   * - ``fal_site`` coverage, lines and branches
     - 100 %, 98.721 %
     - 100 %, 98.721 %
   * - ``fal_top`` coverage, lines and branches
     - 100 %, 98.936 %
     - 100 %, 98.936 %
   * - sign-off bench, all runs (``rtl_simulation_s``), same machine load
     - partition 15.9 s, top 14.2 s
     - partition 17.0 s, top 14.1 s
   * - ``+test=site_reset``, simulated time
     - 527 us
     - 532 us

``make bench`` passes all twelve runs with 16 joint reset checkers each, and
so do ``make bench-random-start`` (seeds 1 to 20) and
``make bench-joint-reset-bad``.

Not checked
-----------

The gate-level runs were not made, because this clone has no netlists. Both
remaining survivors rest on the arguments above and on the random comparison,
and sign-off will keep listing them.
