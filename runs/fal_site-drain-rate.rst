fal_site: drain rate and the word that completes before a window opens
=====================================================================

Fail records were lost with nothing backed up. On one site with the default
configuration, a lane 3 fail at ``t = 7`` of pattern 0 followed by a pattern
1 window of one vector lost its word (STAT word 4 at 1, status bit 3 set, a
loss record of pattern 0 with one word). With every odd stream at length 0,
26 next-pattern words that complete as window B closes lost 15, 11 and 3
words with window C of 30, 40 and 60 vectors, although each had at least 29
site cycles before its deadline.

Cause
-----

The drain let two words be between read issue and the tagger's
``word_done``, and a word takes five site cycles round that loop (port
register, SRAM, read register, the tagger's active word, credit back). The
drain therefore read one word in about 2.5 site cycles however few records the
word held. It also never read in a window-opening cycle, and its cursor waited
a cycle after every open and change of source, so a word completing one cycle
before its deadline was always lost.

Fix
---

The drain now keeps as many words in the loop as the loop has cycles. The
first design counted credits to five and gave the tagger five words (the
active one and a queue of four). Two further steps shortened the loop and so
the storage: ``word_done`` goes straight to the drain's issue, and the tagger
picks a word's first bit straight from the read register in the cycle the
word lands, so the loop is three cycles and the tagger holds three words (the
active one and a queue of two). A window-opening cycle reads the pattern that
the open keeps. The group search is registered for each flag set and adds the
groups of the latest writes, so the cursor reaches a word's group by the cycle
in which the word completes, and moves on in the cycle that reads a group's
last word. A first version still lost the word when it lay above group 0 (a
fail at ``t = 67``), which the testbench's case at word 255 showed; adding the
latest writes' groups to the search mended it. The interface's section Drain
deadline now states the rule exactly for words of one record each.

Runs
----

The testbench's ``+test=drain`` runs the overtake case and then the deadline
cases (``drain_deadline_edge`` at words 1 and 255, ``drain_next_pattern``
with window C of 30 to 80 vectors, ``drain_random`` over 60 windows). On the
drain before the fix it failed with::

    BENCH FAIL 61766.8 ns: drain deadline edge, word 1, pattern 1 window of 1 vector: 0 of 1 records arrived, STAT word 4 counts 1 lost word, status bit 3 set at 1128 site edges, loss records: pattern 0 with 1 word
    BENCH FAIL 128836.8 ns: drain next pattern, window C of 40 vectors: 15 of 26 records arrived, STAT word 4 counts 11 lost words, ... loss records: pattern 1 with 11 words

With the fix every run of ``make bench`` ends BENCH PASS, ``+test=drain``
included.

.. list-table:: Scratch reproductions on the partition, STAT word 4 and records arrived
   :header-rows: 1

   * - Case
     - Before
     - After
   * - Word 1, pattern 1 window of 1 vector
     - 1, 0 of 1
     - 0, 1 of 1
   * - Window C of 30, 40, 60 vectors
     - 15, 11, 3 lost of 26
     - none lost
   * - Window C of 27 (the rule's bound) and 26 vectors
     - 16 and 16 lost
     - none, and 1 (the rule gives 1)
   * - Every word 0 to 255, one cycle before its deadline
     - 256 lost
     - none lost
   * - Random mixed windows with next-pattern fails, seeds 1 to 15
     - 10, 0 and 3 lost at seeds 1 to 3
     - none lost

Cost
----

The word slots cost area, and at the required 53 % utilisation and 1.6
aspect ratio the partition no longer fits its die-area goal of 1,390,000 um2.
Three designs were synthesized and sized by the floorplan:

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Die (um)
     - Die (um2)
   * - Before the fix (two credits)
     - 21,538
     - 3,642
     - 930.24 by 1,489.32
     - 1,385,425 (release 1.0)
   * - Five-word loop, queue of four
     - 23,250
     - 3,945
     - 950.40 by 1,523.34
     - 1,447,782
   * - Four-word loop, queue of three
     - 22,412
     - 3,861
     - 944.16 by 1,512.00
     - 1,427,570
   * - Three-word loop, queue of two (taken)
     - 22,776
     - 3,776
     - 941.76 by 1,508.22
     - 1,420,373

Area-only trials with the queue cut further (which lose words) put the bound
at 1,400,361 um2 for a three-word loop with one queued word, and 1,384,710
um2 with none, which loses words that the rule protects. Dropping a word that
the tagger cannot take and reading it again fails the rule too: in a
three-word loop, a word due three cycles after it completes is read again only
after a later read has replaced it in the read register. The goal is
therefore pending at 1,420,373 um2, and so is the top's, whose partitions
grew with it.

The five-word design was laid out and passed every check of the partition's
sign-off but DRC, goals and the record (setup +0.043 ns, hold +0.006 ns, die
1,447,782 um2); the three-word design's figures stand in the record of both
levels.

Not checked
-----------

Three cases in which the drain can lose a cycle that the rule does not count
(the cycle of an open that drops undrained words, the cycle after a word lost
to a next-pattern write, and up to two cycles after END_OF_TEST's close) are
argued from the RTL and listed in the interface, and were not simulated.
On the five-word design, sign-off's mutants check left three mutants of the
drain and the tagger alive, each costing drain cycles only. The testbench's
window C of 27 and 26 vectors now kills the one that inverts the cursor's jump;
``next_flags[244]`` stuck at 1 still survives, since no traffic was found in
which it costs a cycle.
