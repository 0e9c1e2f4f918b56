Nowata-FAL design review
========================

DR-01 to DR-11 are the findings of the design review, which checked the plan
against the requirements by reading, before any design work. Each came with a
failing case worked step by step. All were accepted, and the plan was changed
as listed.

We found DR-12 to DR-17 later by our own reading, while the specification
worked out the plan's mechanisms and derived its budgets. DR-12 lies in the
plan's dirty flags, DR-17 in the stop request's delay, and the others in
fixes of the review: DR-13 in the FIFO reset rule of DR-09, DR-14 in the
clock control's reset of DR-07, DR-15 in the accept rule of DR-06 and DR-16 in
the read-ahead of DR-01. DR-18 came from the first placement and routing runs
of the partition (record *fal_site-band-order*), and DR-19 from a testbench
run from a random start state (record *bench-random-start*). These were fixed
in the same way. Bench runs are named by their plusargs.

DR-20 to DR-22 come from the review of the release 1.1 change, in which
CLEAR_COUNTERS loads each counter of STAT words 1 to 5 with the event of its
own site cycle instead of 0. The review worked the patched RTL cycle by cycle
for each kind of counter event, a clear with no event, a saturated word 4, a
clear written during a stop or a site reset, the first cycle after a reset,
the status snapshot at the clear and the busy bit against the clear's edge. It
found the RTL without fault, and found the three faults below in the interface
and the test plan. The clear takes effect at a gated site clock edge that the
rows call C.

DR-23 and DR-24 come from the drain rule check, which runs the drain of the
*Nowata-FAL interface*, section Drain deadline, against the site cycle by
cycle (records *fal_site-drain-rule* and *both-levels-drain-search*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Merged records were 64 bits, read as two 32-bit AHB reads with a wait
       state each. The host then empties one record in four fabric cycles.
       With four sites supplying records, the 2,048-record memory fills in
       about 2,700 cycles and the merge drops to 25%.
     - high
     - Merged records are 32 bits, two to a word, 4,096 in all. Sequential
       reads of the fail memory window come from a read-ahead register per
       SRAM with no wait state.
     - ``+test=workload`` (``merge_rate_pct`` at least 100 over a run that
       fills the memory, then a burst read that prints
       ``burst_read_rate_pct``)
   * - DR-02
     - Raising ``STREAMS`` to 96 changed the phase to ``k = t mod 6``, so at
       ``t = 4`` channel 5's bit was decoded as stream 69, position 0, instead
       of stream 5, position 1.
     - high
     - The interleave ``I`` is a configuration register (2 to
       ``STREAMS/16``, reset 4). ``STREAMS`` sets only the chain map's
       capacity.
     - ``+test=interleave`` at ``I`` = 2, 4 and ``STREAMS/16`` against the
       model
   * - DR-03
     - Two back-to-back writes to one mailbox both got OKAY, because busy was
       set only by the first write's data capture. The second overwrote the
       first before the site took it.
     - medium
     - Busy counts from the address phase of an accepted write, so the
       pipelined second write gets ERROR.
     - ``+test=mailbox``
   * - DR-04
     - The drain read a word left by an earlier pattern and reported its bits
       again, or read a word one edge before its last lane's write reached the
       SRAM and missed that fail.
     - medium
     - A word is complete once its last lane's write has reached the SRAM. The
       drain reads only dirty words and clears the flag in the cycle its read
       issues.
     - ``+test=directed`` (a fail in lane 3 followed by none, and a word that
       fails in pattern n but not in n+2)
   * - DR-05
     - The first write to a word set ones under the mask but left stale bits
       of pattern n-2 in its own lane (random bits after power-up), which were
       reported again as fails of pattern n.
     - high
     - The first write to a clean word enables all 64 mask bits, writing the
       lane's fail bits as ones and every other bit as zero.
     - ``+test=directed`` (pattern 3 fails at pattern 1's position on
       another channel), and sign-off's gate-level runs, which start the
       netlists from random SRAM and register contents
   * - DR-06
     - Accept fell two or three cycles after the gate closed. Vectors sent in
       between were overwritten in the ungated port register during the stop,
       and the window count slipped for the rest of the window.
     - high
     - The synchroniser output drops accept at once and closes the gate after
       a fixed delay that covers the status and vector round trip. On restart
       the gate opens first and accept rises after. The synchronised site
       reset clears the top's status port register.
     - stop and restart simulation (tests/stop_restart), front end obeying
       accept, stop latency at most 9 cycles
   * - DR-07
     - With the clock control on the site reset, either the clock ran through
       a reset while a stop was requested and the release passed during the
       stop, or a restart requested during a reset waited for the whole
       reset.
     - high
     - The site reset never reaches the stop synchroniser or the gate control.
       A site reset neither starts nor stops the clock.
     - stop and restart simulation (tests/stop_restart) with site resets
       while stopped and restarts during a reset
   * - DR-08
     - The top synchronised ``fab_rst_n`` again. A master released by HRESETn
       wrote in the first cycle while the slave was still in reset, got OKAY,
       and the write was lost.
     - high
     - ``fab_rst_n`` is HRESETn, released synchronously by the system. The
       slave and the partitions' fabric side leave reset on the same edge, and
       the release is timed from the pin.
     - ``+test=fab_reset`` (AHB write and read in the first cycle after the
       release)
   * - DR-09
     - A reset of one domain cleared the FIFO pointers, the prefetch register
       and ``rec_valid`` while the other domain sampled them. The merge could
       take a corrupt record, or the Gray synchroniser could see a multi-bit
       jump.
     - medium
     - Pointers and the read queue are cleared only while both domains are in
       reset. A reset of one domain resets only its own producer or consumer.
     - ``+test=site_reset`` and ``+test=fab_reset`` (each domain alone in
       mid-traffic, with records waiting in the FIFOs behind a full fail
       memory, and every record merged exactly once). ``+test=site_reset``
       also overlaps every reset while every FIFO is full, after which no
       record reaches the fail memory
   * - DR-10
     - The port registers were clocked off the trunk at about 2.7 ns, while
       the partition's registers sit at about 5.1 ns. That is 2.4 ns of skew
       in one domain and a 2 ns hold miss into the partition. The fabric tree
       had the same fault.
     - high
     - Skew is balanced register to register across the levels. The port
       register branch gets the partition's internal latency, and the fabric
       tree is built to the partitions' internal fabric sinks.
     - flat timing script at slow and fast (skew per domain at most 0.6 ns,
       hold at the boundary)
   * - DR-11
     - In ``shift`` one ``scan_clk`` covers both trees of a partition. Its
       fabric-side port registers sat 1.4 ns from the mean against a window of
       1.2 ns, and at the top the scan clock reached the fabric mux 1.6 ns
       after the site muxes.
     - high
     - The partition's fabric tree is built to the site tree's insertion. The
       scan clock enters at the southwest corner and its path to the fabric
       mux is matched.
     - signoff clocks check in mode shift, flat timing script in ``shift``
   * - DR-12
     - One dirty flag per word. Take ``I`` = 4 and every length 256, so a
       window is 1,024 cycles and no bit goes to the next pattern. Pattern n
       fails in word 200. The fail memory is full, so the drain is held for
       over a window. Window n+1 writes nothing to this bank, so no deadline
       arrives and word 200 stays dirty. In window n+2 a new fail hits word
       200, the flag is set, so only the new bits are written. The drain later
       reports pattern n's fails as pattern n+2's and counts no loss.
     - high
     - 256 separate next flags for next-pattern words. When a window opens,
       whatever remains of the pattern two back is counted as lost and
       dropped, and the next flags become that bank's dirty flags.
     - ``+test=backlog`` (fail memory full over a window, fails in word 200
       of patterns n and n+2), ``+test=directed`` (a next-pattern write into a
       word of the older bank right after a window opening)
   * - DR-13
     - A site reset clears the producer's valid flop at once. The write
       pointer, not reset, has its enable fall inside its setup time. Eight
       bits due to change (01111111 to 10000000) may change in part, and the
       pointer can land on 255, so the fabric side reads over 100 records
       never written. ``fab_rst_n`` does the same to the read pointer through
       the pop request.
     - high
     - Pointers move on push and pop bits passed through two flops that reset
       only with the pointers. Records travel beside them in flops without
       reset. Pushes in flight count toward full, and an eight-entry read queue
       covers the added delay.
     - ``+test=site_reset`` and ``+test=fab_reset`` (each reset alone in
       mid-traffic, every record in the FIFO merged once) and sign-off's
       crossings check of the push and pop synchronisers. A torn pointer is
       a timing event that zero-delay simulation cannot show, so the fix
       rests on its structure
   * - DR-14
     - The fabric reset cleared the stop synchroniser and the gate control
       asynchronously. It could change the gate enable during a low phase
       and leave a short site clock pulse, in a stopped or a running site.
     - high
     - The stop synchroniser and the gate control have no asynchronous reset.
       The stop bit's reset value passes through them on the ungated clock,
       and a shift register gives the closing delay.
     - ``+test=fab_reset`` with two sites stopped (they restart, and their
       state and records survive), the four-state reset check, and the stop
       and restart simulation's pulse widths. The short pulse itself is a
       timing event that zero-delay simulation cannot show, and the
       simulation asserts no fabric reset during stops, so the fix rests on
       the gate control having no reset input
   * - DR-15
     - A site has been stopped, so all four closing stages hold the request.
       The host clears the stop bit and sets it again on the next transfer.
       The synchroniser output falls at edge R and rises at R+2. The gate
       opens at R+1, and with accept rising after the first pulse the status
       register holds 1 at R+1. At R+2 the fourth stage still holds the old
       request, so the gate closes at once and R+2 is the last gated edge. The
       top's status port register is high at R+2 and R+3, the front end sends
       two vectors, and they reach the vector port register at R+4 and R+5
       with no gated edge to take them. The window count slips by two.
     - high
     - Accept rises only once the closing shift register has emptied. A stop
       request that comes before then can still close the gate early, but
       accept has stayed low, so no vector is on its way.
     - stop and restart simulation (tests/stop_restart), which toggles the
       stop bits at random with gaps of 0 to 3 fabric cycles among its events
   * - DR-16
     - The merge writes record 2w, the low half of word w in SRAM k, in cycle
       c. The read-ahead fetches word w into register k in cycle c+1, before
       record 2w+1 exists. The merge writes record 2w+1 in cycle c+2. The
       host's sequential read of slot 2w+1 has its address phase in c+3,
       after that write, so the interface requires the new record, but
       register k returns the old half, the record of 4,096 slots earlier.
     - medium
     - A merge write that hits a word held in a read-ahead register also
       writes the held copy.
     - ``+test=workload`` (burst read with the host right behind the merge)
   * - DR-17
     - The partition bounds every crossing from the fabric clock at 7.0 ns,
       ``clk_stop_req`` included. The stop bit is cleared at 0 ns and the
       request reaches the first synchroniser flop at 7.0 ns. A site edge at
       7.1 ns misses it by its setup time. The flop takes it at 14.24 ns, the
       synchroniser output falls at 21.38 ns, and the first gated edge comes
       at 28.53 ns at the ungated branch and up to 0.6 ns later at the gated
       sinks, past four periods (28.57 ns).
     - medium
     - ``clk_stop_req`` gets its own bound of 4.0 ns from the stop register's
       clock edge to the first synchroniser flop, 3.0 ns at the top and
       1.0 ns in the partition. The restart then takes at most 3.7 periods.
     - flat timing script (``clk_stop_req`` path against 4.0 ns)
   * - DR-18
     - The first placement of the partition followed the plan's band order,
       with the input stage, chain map and attribution under bank 1. The
       dirty flags and drain then split across bank 1, and about 635 nets
       had to cross the two channels beside it, where global routing finds
       334 tracks. Global routing overflowed there (two placements out of
       three stopped in global routing).
     - high
     - Bank 1 sits against the south edge, pins facing north, and the input
       stage, chain map and attribution share the band between the banks with
       the bank registers, flags and drain. The site pins reach the band
       through the columns beside bank 1: about 50 south-edge pins against
       roughly 150 vertical tracks a layer in each 75 um column. The
       attribution-to-bank write path becomes shorter, since both now sit in
       one band.
     - records *fal_site-band-order* and *fal_site-routing* (global route
       overflow and detailed route violations)
   * - DR-19
     - A window's only fail sits in lane 3 of the last word of a bitmap group
       while a next-pattern word already waits in the group above. The fail
       sets the word's dirty flag and moves the drain limit into the next
       group at the same edge, but the group search still uses the flags
       registered before that edge with the new limit. The cursor then jumps
       past the group, never returns to it within the pattern, and the word is
       never drained. Its fail record is lost and the site never reports
       drained.
     - high
     - The group search takes the limit registered together with the group
       flags, so it only passes groups that were complete and clean in the
       cycle that it looked at.
     - ``+test=drain_skip``, ``+test=site_reset`` at seeds 1 to 20 from a
       random start (``make bench-drain-skip``, ``make bench-random-start``)
   * - DR-20
     - The *Nowata-FAL interface* still gave the release 1.0 rule. Its section
       STAT words said that a counter event in the same cycle as
       CLEAR_COUNTERS is lost, and the sections Mailbox and Site status bits
       said that the command clears the counters and status bit 3. Take status
       bit 3 set and word 4 at 112 when a window opening drops 4 undrained
       words in the clear's cycle C. The patched site gives word 4 = 4 after
       C, and bit 3 stays set, so ``siteN_status[3]`` never falls. The
       document gave word 4 = 0 and bit 3 falling at edge C+2. A bench
       written from it fails on 1.1, or keeps the old rule if it is made to
       pass.
     - medium
     - Done in the *Nowata-FAL interface* for release 1.1. Its section STAT
       words says that CLEAR_COUNTERS restarts words 1 to 5 from the events
       of its own site cycle, that word 4 restarts from that cycle's lost
       words even after saturating, and that status bit 3 stays set when a
       word is lost in that cycle. The mailbox table and the meaning of bit 3
       follow, and section Ordering where requests meet has a row for a clear
       and a counter event in one site cycle.
     - ``+test=clear_directed``, with its expected values taken from the
       revised section, in the sign-off bench of the ECO partition
   * - DR-21
     - The interface placed the clear only through the busy bound of 4
       fabric plus 4 site cycles, and no port showed the clear's edge C
       except status bit 3. A vector taken by the top's vector port register
       at edge V is counted in word 1 at V+2, as unframed or overrun at V+3
       and in word 2 at V+4, and a record is counted when it is written into
       the record FIFO, which no port shows. Release 1.0 counts the events
       after C and 1.1 those from C on, so 1.0 with its clear at C gives
       exactly the STAT words that 1.1 gives with its clear at C+1. A mailbox
       write one fabric cycle later moves C by one or two site edges, well
       within the bound. So ``clear_directed`` could neither place a clear in
       the same cycle as an event nor tell 1.1 from 1.0, and
       ``clear_random`` could not tell which records were written from the
       clear's cycle on. Sign-off's bench also runs on the netlists and reads
       only the top's ports.
     - medium
     - Done in the *Nowata-FAL interface*, section STAT words, which gives C
       in port terms. Word 1 counts from the vector taken by the top's vector
       port register at edge C-2, word 5 from C-3, word 2 from C-4, and word
       4 and bit 3 from the words that the vector taken at C-5 loses.
       ``siteN_status[3]`` shows the new bit 3 from edge C+2.
       ``clear_directed`` sets bit 3 with a lost word first and finds C from
       the fall of ``siteN_status[3]``. The record boundary inside the
       partition is not visible at the ports, so the record count of
       ``clear_random`` rests on the port-level rule of section STAT words.
     - ``+test=clear_directed`` (C from ``siteN_status[3]``) and
       ``+test=clear_random``, both in the sign-off bench of the ECO
       partition, which reads only the top's ports. The two runs as first
       defined do not cover the change on the netlists
   * - DR-22
     - While a site streams, the host cannot see where C falls in the record
       stream. Take a site that writes one fail record every site cycle and
       holds 13 records in its record FIFO when the host writes
       CLEAR_COUNTERS. C comes about 7 site cycles after the write, and 6
       more records are written before it. All 19 reach the fail memory
       after the write but are counted before the clear, so a host that
       counts the site's records arriving after its write finds 19 more than
       word 3 in 1.1, against 20 in 1.0. The change removes only the record
       of the clear's own cycle from this difference, and the rest still
       reads as duplicated records. Word 4 against the loss records differs
       in the same way and more, because a loss record leaves only when its
       pattern settles and can carry words lost before the clear.
     - medium
     - No RTL change within this ECO, since a marker in the record stream
       would change behaviour. Done in the *Nowata-FAL interface*, section
       STAT words, which says that word 3 counts fail records in record FIFO
       order from C on, that records written before C can reach the fail
       memory after the clear, and that the comparison with the fail memory
       is exact only for a clear written while the site takes no vectors,
       reads drained (STAT word 0 bit 4) and has emptied its record FIFO into
       a fail memory that is not full. The section also gives the margin
       between the last vector and that read, because the copy can be 24
       fabric cycles old and drained does not see the 4 site cycles ahead of
       the bitmaps.
     - ``+test=clear_random`` in the sign-off bench of the ECO partition,
       with a case that clears an idle, drained site and compares word 3 with
       the records read after the write. The run as first defined counts from
       FIFO writes that only the bench sees, so it does not cover the host's
       view
   * - DR-23
     - END_OF_TEST reaches the site with the vector at ``t = 141`` of window
       1, which fails in word 35 (group 2) of pattern 1, while word 200 of
       pattern 1 (group 12) waits from a next-pattern fail in window 0. In
       the cycle after the close the limit is 256, and the search added the
       groups of that limit and of the word below it, 0 and 15, while its
       registered flags were still bounded by group 2. The drain read word
       35, went to group 15 and never came back. Word 200 was lost at the next
       ``vec_first``, and STAT word 0 bit 4 stayed 0 until then.
     - high
     - After the close the search adds the group of the word that the close's
       vector wrote, which is the group of the limit registered with the
       search (commit a77ce3c).
     - ``+test=drain`` (END_OF_TEST taken with a failing vector), ``make
       drain-rule`` (``close_group15`` and random cases), each with its bad
       case
   * - DR-24
     - Window 0 leaves 256 next-pattern words of pattern 1, window 1 is one
       vector, and window 2 of 110 vectors leaves words 0 and 25 of pattern 3
       in groups 0 and 1 of bank 1. END_OF_TEST follows, and the open of
       pattern 4 drops pattern 1's 116 unread words in groups 8 to 15 and
       moves pattern 3's flags into bank 1. In the next cycle the drain read
       word 0, but the registered flags still showed groups 8 to 15 of the
       dropped words, so it went to group 8 past word 25, which was lost when
       pattern 5 opened. A one-vector window closed by a second open in the
       next cycle lost a word of its pattern in the same way.
     - high
     - An open registers for the bank that takes the next-pattern flags the
       groups of those flags, and none for a bank that it clears or for the
       next-pattern flags, and the limit registered in its cycle is that of
       its own write, word 0 (commit a77ce3c).
     - ``+test=drain`` (an open right after END_OF_TEST, two opens in
       successive cycles), ``make drain-rule`` (``stale_after_close``,
       ``stale_open_pair`` and random cases), each with its bad case
