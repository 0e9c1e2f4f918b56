fal_site: the drain's uncounted cycles at their bounds
=====================================================

*Nowata-FAL interface*, section Drain deadline, names three events that cost
the drain cycles which its rule for lost words does not count: an open that
drops undrained words (that cycle), a word lost to a fail of pattern ``n + 2``
(the cycle after it) and END_OF_TEST (up to two cycles after its close). They
had been worked out from the RTL and never simulated. The testbench's
``+test=drain`` now runs each of them at its bound on site 0, with ``I = 4``
and every odd stream of length 0, and ``+test=drain_costs`` runs them alone.

The cases
---------

The testbench's drain plan runs the rule cycle by cycle: older pattern first,
ascending word order, one word per site cycle, no read in a cycle that writes
the word's bank, and one record per cycle. It now also reads nothing in the
cycle of an open that drops words and in the cycle after a word lost to a
next-pattern write. Each case loses one word by design, which is the cost's
event, and we worked its bound out by hand before the plan confirmed it:

* Open drop. Window 0 leaves pattern 1 a next-pattern word in each of words 0
  to 47, and window 1 is one vector long. Window 2 of 48 vectors gives them 47
  cycles, so the open of window 3 drops word 47. Pattern 2 words 0 to 9, written
  in lane 3 early in window 2, wait behind pattern 1 and can be read only from
  the cycle after that open. Window 3 then needs 11 vectors, and 10 without the
  cost.
* Lost write. Window 0 leaves pattern 1 words 0, 16 and 32 to 41. Window 2 reads
  word 0 at ``t = 1`` and then writes pattern 3 into bank 1 at ``t = 2`` to 64,
  which keeps the drain off word 16 until the write at ``t = 64`` loses it.
  Words 32 to 41 are read from ``t = 66``, so window 2 needs 76 vectors, and 75
  without the cost.
* END_OF_TEST. The existing case of 256 next-pattern words, closed by
  END_OF_TEST, has window 2 at its bound of 8 vectors with two cycles after the
  close. It now also runs with 7 vectors, where the plan with two cycles loses
  word 255 and the plan with one loses nothing, so either outcome is allowed.

Each case first checks its premise in the plan. For the two exact costs that is
the bound above, exactly one more word lost one vector short of it, and none
more without the cost. For END_OF_TEST it is a bound one vector lower with one
cycle after the close, which also holds for the case whose closing vector writes
the only next-pattern word. At the ports each case then checks the records that
arrive, STAT word 4, status bit 3 and one loss record per pattern with its
count.

Results
-------

Every case passed on the RTL. From ``build/bench/runs/test=drain.log``::

    drain cost of an open that drops a word, window 3 of 11 vectors: 57 of 58 records arrived, STAT word 4 1, status bit 3 at 1214 site edges, loss records pattern 1 with 1 word
    drain cost of an open that drops a word, window 3 of 10 vectors: 56 of 58 records arrived, STAT word 4 2, status bit 3 at 1227 site edges, loss records pattern 1 with 1 word, pattern 2 with 1 word
    drain cost of a word lost to a pattern n + 2 write, window 2 of 76 vectors: 74 of 75 records arrived, STAT word 4 1, status bit 3 at 1271 site edges, loss records pattern 1 with 1 word
    drain cost of a word lost to a pattern n + 2 write, window 2 of 75 vectors: 73 of 75 records arrived, STAT word 4 2, status bit 3 at 1269 site edges, loss records pattern 1 with 2 words
    drain after END_OF_TEST, 256 next-pattern words, window 2 one vector short: 256 of 256 records arrived, STAT word 4 0, status bit 3 at 0 site edges, loss records none

.. list-table:: Words lost, against the rule with the stated cost
   :header-rows: 1

   * - Case
     - At the bound
     - One vector short
     - Rule with the cost, one short
   * - Open drop, window 3 of 11 and 10
     - pattern 1 word 47
     - and pattern 2 word 9
     - and pattern 2 word 9
   * - Lost write, window 2 of 76 and 75
     - pattern 1 word 16
     - and pattern 1 word 41
     - and pattern 1 word 41
   * - END_OF_TEST, 256 words, window 2 of 8 and 7
     - none
     - none
     - word 255, or none with one cycle

The two exact costs are therefore exact in these cases. In the open-drop case
the loss record of pattern 1 is also written after the open, and it fits into
the same cycle. END_OF_TEST took fewer than its two cycles. In scratch runs the
256-word case lost word 255 with window 2 of 6 vectors (the bound with no cycle
after the close), so it needs exactly one. The case whose closing vector writes
the only next-pattern word lost nothing with windows of 2 and 1 vectors, so it
needs none. It stays in the run at its bound of 3 vectors. A run one vector
short there cannot fail on a slower drain, because either outcome is allowed
and only one word is at stake, so it is not in the run. No traffic that costs
two cycles after the close was looked for.

Bad inputs
----------

``make bench-drain-costs-bad`` applies each fault in ``tests/cases/`` to a copy of
the RTL and requires ``+test=drain_costs`` to fail on both cases of that cost.
All three were rejected:

.. list-table::
   :header-rows: 1

   * - Fault
     - At the bound
     - One vector short
   * - ``drain_open_drop_slow``: no read in the cycle after an open that drops
       words
     - STAT word 4 2, pattern 2 word 9 missing
     - STAT word 4 3, pattern 2 words 8 and 9 missing
   * - ``drain_lost_write_slow``: the bank reads busy in the second cycle after
       a lost write
     - STAT word 4 2, one loss record of 2 words
     - STAT word 4 3, one loss record of 3 words
   * - ``drain_end_of_test_slow``: no read in the second and third cycles after
       the close
     - 255 of 256 records, STAT word 4 1
     - 254 of 256 records, STAT word 4 2

The END_OF_TEST fault takes two cycles more, because one more would stay within
the interface's two. Each fault failed only the cases of its own cost.

The premise checks were seen to fail on scratch copies of the testbench. With
the plan's costs taken out (no cycle for an open or a lost write, and one after
END_OF_TEST), the open-drop and lost-write cases failed theirs at both windows,
for example ``the rule's bound is 10 vectors with pattern 1 word 47 lost, the
case is made for 11``, and the 256-word case one vector short found the plan
losing no word. With the plan held at two cycles after the close whatever the
case asked, both END_OF_TEST cases found the bound with one cycle equal to the
bound with two.

Time and sign-off
-----------------

.. list-table:: Simulation time, seconds, on a machine shared with other runs
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=drain`` alone, three runs
     - 1.9 to 2.2
     - 2.6
   * - All 12 sign-off runs in a row
     - 18.7
     - 19.7
   * - Sign-off's ``rtl_simulation_s``, partition and top
     - 20.5, 23.8
     - 16.9 and 14.8, 24.9 and 15.0 (two runs)

``make bench`` passed 12 of 12 runs, and ``signoff run`` with ``--only
design,bench,coverage`` passed at both levels (SIGNOFF PARTIAL, 3 of 3 checks).
The sign-off figures move with the machine's load by more than the cases add.

Not checked
-----------

Sign-off's mutants and gate-level checks were not run. The cases use one
interleave, one site and one seed. Status bit 3 is set by each case's own
event, so it does not tell the further word apart, which STAT word 4 and the
loss records do. The plan never counts a loss record as a
record ahead of a word, which the rule does when one waits as the word
completes, and no case has a loss record waiting then.
