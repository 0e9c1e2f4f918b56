fal_site: the drain rule against the site, cycle by cycle
=========================================================

*Nowata-FAL interface*, section Drain deadline, states the drain as a procedure
that can be run from the ports: the vectors, the cycles of END_OF_TEST's
closes and ``siteN_status[2]``. It holds the drain's group search, one cycle
late, its record stage with two registers, the cycles in which loss records
fall due and join one another, and the record FIFO's full cycles, which
``siteN_status[2]`` shows six cycles later. This run checks that procedure
against the RTL. The two defects that it found were mended later, and the
check changed with them (record *both-levels-drain-search*).

What ran
--------

Commit eab6b69, ``make drain-rule`` and ``make drain-rule-bad`` at eight
threads, in 107 s and 19 s, and again with the second reading below at
commit bfcd4d7, in 132 s and 18 s with the same results. ``tests/drain_rule/drain_rule_tb.sv`` resets site
0 of ``fal_top``, configures it, sends the vectors of a case with the host
reading the fail memory, and traces the ports of site 0 together with the
drain's reads, the record writes and the loss records inside.
``tests/drain_rule/drain_rule.py`` runs the section's drain clause by clause
from the ports and compares, cycle by cycle, the words that it reads, the
cycles in which it writes a record and those in which a loss record falls
due, and the words that it loses, with the site's. A case agrees only when
all four are the same. A word passed by the search is a complete unread word
in a group below the drain's place in the same pattern.

The cases (``tests/drain_rule/cases.py``):

* the section's two examples, the second with window ``n + 2`` of 27 and of
  26 vectors;
* opens that drop words: seven vectors outside any window, windows of 1,030
  and 1,024 vectors, then 560 windows of one or two vectors, each opening with
  one fail, whose words complete one or two cycles before their deadline;
* words lost to fails of pattern ``n + 2``: odd streams of length 1 and four
  windows of 1,024 vectors in which a quarter of the channel bits fail, four
  seeds;
* a backlog: six windows with 6 % of the bits failing while the host does
  not read, then three more while it reads;
* the two defects below, one directed case each, and a second case of the
  second defect;
* 200 random cases and 200 more with END_OF_TEST sent while vectors come and
  runs of one-vector windows: interleave 2, 3 or 4, stream lengths of 0 to
  1,023, windows of 1 to 1,100 vectors at 0 to 40 % fails, masks, pauses and
  spells in which the host does not read.

Results
-------

All 412 cases agreed with the site. From ``build/drain_rule/results.txt``::

    SAME open_drops: 573 words, 233 reads, 340 lost by the rule, 340 by the site, 0 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 562 opens, 0 closes, 23 cycles with the FIFO full
    SAME lost_writes_1: 1279 words, 278 reads, 1001 lost by the rule, 1001 by the site, 0 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 7 opens, 0 closes, 419 cycles with the FIFO full
    SAME backlog: 2262 words, 1571 reads, 691 lost by the rule, 691 by the site, 0 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 12 opens, 0 closes, 3089 cycles with the FIFO full
    SAME close_group15: 51 words, 50 reads, 1 lost by the rule, 1 by the site, 1 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 3 opens, 1 closes, 0 cycles with the FIFO full
    SAME stale_after_close: 258 words, 141 reads, 117 lost by the rule, 117 by the site, 1 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 5 opens, 1 closes, 0 cycles with the FIFO full
    SAME stale_open_pair: 157 words, 3 reads, 154 lost by the rule, 154 by the site, 1 passed by the search; 0 reads, 0 record writes and 0 loss records differ; 6 opens, 0 closes, 0 cycles with the FIFO full
    drain rule: 412 of 412 cases agree with the site

.. list-table:: Totals over the 412 cases
   :header-rows: 1

   * - Words
     - Read
     - Lost
     - Passed by the search
     - Opens
     - END_OF_TEST closes
     - Cycles with the FIFO full
   * - 399,793
     - 248,661
     - 151,132 (in 401 cases)
     - 191 (in 7 cases)
     - 14,751
     - 1,653 (in 402 cases)
     - 60,182 (in 195 cases)

In the case of opens that drop words, the window of pattern 32 opens in cycle
2213, pattern 33 in 2214 and pattern 34 in 2216. Word 0 of pattern 32
completes in 2215 and is due in 2216. The drain read word 0 of pattern 29 in
2210, and its three word slots are still taken in 2215 by words whose loss
records delayed their records, so the word is lost by the rule and by the
site. The first example's word is read in the cycle that opens pattern 1, and
the second example loses no word with 27 vectors and one with 26.

In ``make drain-rule-bad`` the search of the current pattern no longer adds
the groups of the limit once END_OF_TEST has closed the window
(``tests/cases/drain_close_search_mended.patch``). That design reads word 200
of pattern 1 in the directed case where the rule passes it, and the check
rejects it::

    DIFFERENT close_group15: 51 words, 50 reads, 1 lost by the rule, 0 by the site, 1 passed by the search; 1 reads, 1 record writes and 1 loss records differ; 3 opens, 1 closes, 0 cycles with the FIFO full

Second reading
--------------

A second program (``tests/drain_rule/second_reading.py``) was written from the
interface alone, without the RTL or the first program, and compares the same
four things. On 38 of the traces it first agreed on 25. The traces decided
three readings, which the section now states in so many words: the search in
a bank sees only the bank's older or current pattern, not next-pattern words
written into it; a word lost in a cycle still counts as left in its group in
that cycle; and a pattern whose last unread word the vector of an open loses
gets its loss record two cycles later, as the older pattern. Where the words
read two ways, the section now says which: a loss record joins one that
passes from waiting into the second register, not one that the FIFO takes
from it; the close's vector is still taken into the window, which counts as
closed from the next cycle; fails of any pattern block a read of the bank;
rules 3 and 5 stay when the search finds nothing; and the drain stays in the
current pattern's group of the cycle's limit. With these readings the second
program agrees on all 412 cases, and it rejects the bad case too.

Some words decide nothing in these cases. The second program gives the same
result on every trace either way for the bound in rule 4, rule 4's group 0
after an open, the next pattern's added group, "except in a cycle that opens
a window", and a limit of 256 counting as 0 in the added groups.

Defects found
-------------

The run shows two ways in which the search, one cycle late, passes unread
words of a pattern, which are then lost although the drain had time for them.
The section Drain deadline states both as open defects, and the integration
notes say how a test program avoids them.

* END_OF_TEST taken with a vector that fails in the closed pattern ``n``
  (case ``close_group15``): a next-pattern word of pattern ``n`` waits in word
  200, above the window's last group. In the cycle after the close the search
  adds groups 0 and 15 from the limit of 256, the drain leaves its group for
  group 15 and never reads word 200, and pattern ``n + 1`` waits behind it.
  The next open drops the word as lost.
* An open that drops words, followed by a search in the bank that they left
  (cases ``stale_after_close`` and ``stale_open_pair``): after an open that
  follows END_OF_TEST, the next pattern takes the bank of pattern ``n - 1``,
  whose dropped words the search still sees, and the drain passes that
  pattern's word 25 in group 1. At a second open in the cycle after an open,
  the one-vector window's pattern is searched with the dropped pattern's
  groups, and the drain passes its word 5 in group 0.

Random traffic passed words in 4 of the 400 random cases (1, 1, 26 and 160
words).

What the run does not cover
---------------------------

* Site 0 alone, from a site reset, with ``STREAMS`` = 64, the clock running
  throughout and no CLEAR_COUNTERS. The other sites are the same RTL.
* The cycles of END_OF_TEST's closes are taken from inside the site, since
  the mailbox's latency decides them; the procedure takes them as given.
* The random cases reach what their generators make. The search's corners
  were found by reading the RTL and by the cases that disagreed with the
  procedure while it was written, not by a proof.
* The first program was written from the RTL and the section together. The
  second was written from the section alone, but took three readings from the
  traces. The words listed under Second reading that decide nothing in these
  cases are not tested by them.
* Loss records are compared by the cycle in which they fall due, not by their
  pattern and count. The pattern that a loss record names after END_OF_TEST
  is stated from the RTL, not from a run.
