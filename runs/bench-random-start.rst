Site reset run from a random start: a bitmap word that is never drained
========================================================================

From a random start state, ``+test=site_reset`` failed at seed 4 with a site
that never drained and a loss record, in a run that must lose nothing. We
traced it to the partition's drain. Its cursor can pass a bitmap group whose
first word turns dirty in the same cycle that the word limit moves past that
group, and the word then stays behind the cursor until it is dropped. This is
a fault of the RTL, which is frozen, so the runs that show it are kept as
listed misses and the mend is only proposed.

The failure
-----------

The testbench was built as ``make bench`` builds it, in our own build folder,
and run as::

    build/bench/fal_tb/Vfal_tb +test=site_reset +verilator+rand+reset+2 +verilator+seed+4 +period_ns=7.142

It printed, among other lines::

    BENCH FAIL 631246.8 ns: site 3 never drained
    BENCH FAIL scoreboard: loss record e0000204 in a run without backlog
    scoreboard: missing site 3 epoch 1 pattern 4 cycle 319 channel 10 (c693e004)

The loss record names site 3, one word, pattern 4. The missing fail is stream
26, position 159 of pattern 4. By *Nowata-FAL interface*, section Drain
deadline, words are lost only when records back up or when fails are denser
than one record per site cycle. Neither holds here, since this part of the run
sends about 14 fails per 1,000 on each of 8 channels while the fail memory is
read out.

The start state is not the cause
--------------------------------

``+verilator+seed`` also seeds the testbench's own ``$urandom``, so seed 4
changes the clock phases, the traffic and the stream lengths as well as the
start state. With seed 4 and ``+verilator+rand+reset+0`` (all zeros), ``+1``
(all ones) and ``+2`` (random), the run printed the same lines. Only the
seed's random choices matter.

We still checked the power-up against the rule of *Nowata-FAL interface*,
section Resets, with a probe bound into the testbench for this
purpose (not committed). The five resets were low together for 12 ``fab_clk``
edges and for 16, 15, 16 and 16 edges of the four site clocks. From the
all-ones start, site 3's stop synchroniser and closing delay began at 1 with
the gate shut. When the first reset was released, the closing delay was at 0
and the gate open. ``CTRL`` read 0 from the first ``fab_clk`` edge on. Before that
edge (6.3 ns) it kept its random start value, because the reset pins are low
from time zero with no falling edge for the simulator to act on. The rule is
met for the 11 fabric cycles after that edge, so the power-up keeps it.

Trace
-----

The fault is in the second part of the run (interleave 2, windows of 400
cycles, random stream lengths from 60 to 300). Pattern 4 opened in site 3 at
66.35 us with six next-pattern words already dirty in bank 0, among them word
85 in group 5 and word 98 in group 6. The drain cursor waited in group 3 for
complete words. The first fail of group 4 came at window cycle 319, in lane 3
of word 79, the last word of the group. At that edge ``dirty0[79]`` rose and
``limit`` went from 79 to 80, which brings group 5 into the search. The group
search ``group_any`` is registered, so in the next cycle it still showed the
flags from before that edge, groups 5 and 6 but not 4. The cursor found
nothing in group 3 and moved to group 5::

    time (ns)  group  dirty0[79]  limit  found  group_any  candidates
    68629      3      0           79     0      0060       0000
    68636      3      1           80     0      0060       0020
    68643      5      1           80     0      0070       0000

Within a pattern the cursor only moves up, so word 79 was never read. After
END_OF_TEST the site stayed at one dirty word (``count0`` = 1, cursor in
group 6) and never showed drained. The next window opening dropped the word
and sent the loss record. Seed 16 fails in site 0 with the same signs. Its
missing fail is at cycle 191 of pattern 4, which is lane 3 of word 47, the last
word of group 2, and it passes with the mend below.

The conditions are a cursor waiting below group ``g``, a next-pattern word
already dirty in group ``g + 1``, and the first fail of group ``g`` at window
cycle ``64g + 63``. Sparse fails and short streams make this likely, and any
interleave can meet it.

Checks added
------------

``+test=drain_skip`` builds these conditions directly at site 0, with the
default interleave of 4. Stream 1 is set 10 long, so a fail on channel 1 at
cycle 340 of pattern 0 goes into word 85 of bank 1 as a next-pattern bit. The
only fail of pattern 1 is on channel 2 at cycle 319. The run is not in the
design description's bench list, because sign-off's bench check must pass.
Instead it is one of the project's own checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Passes when
   * - ``make bench-drain-skip``
     - ``+test=drain_skip``
     - the run ends in BENCH PASS with 16 joint reset checkers clean
   * - ``make bench-random-start``
     - ``+test=site_reset`` from a random start, seeds 1 to 20
     - every run passes as above
   * - ``make bench-drain-mended``
     - both of the above, on a copy of the RTL patched with
       ``tests/cases/drain_search_limit.patch``
     - every run passes as above

The first two fail on the RTL of record and stand in ``signoff/pending``. All
three are in ``make own-checks``, so ``make signoff`` fails until the RTL is
mended.

Proposed mend
-------------

In ``rtl/site/drain.v``, we would register the limit's group together with
``group_any`` (a new 5-bit register, ``search_limit_group``), and bound the
search with it instead of with ``limit_group``. The search then never reaches
past the group that its flags were taken for, so a group whose first flag
has just been set is found one cycle later instead of being passed. It costs
five flops and takes ``limit`` out of the search path. The patch is
``tests/cases/drain_search_limit.patch``.

Results
-------

The figures below come from commit f077f30, ``make bench-drain-skip``,
``make bench-random-start`` and ``make bench-drain-mended`` at default
settings. The row of all twelve runs comes from a loop over the bench list of
``designs/fal_top.json`` and seeds 1 to 20, each run with
``+verilator+rand+reset+2 +verilator+seed+N +period_ns=7.142``, with the
testbench of ``make bench`` and then with the one of ``make
bench-drain-mended``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of record
     - Copy with the mend
   * - ``+test=drain_skip``
     - fails: site 0 never drained, 1 of 2 records
     - passes, 2 of 2 records
   * - ``+test=site_reset``, random start, seeds 1 to 20
     - 18 pass, seeds 4 and 16 fail
     - 20 pass
   * - all twelve listed runs, random start, seeds 1 to 20
     - 238 of 240 pass
     - 240 of 240 pass
   * - ``make bench`` (normal start)
     - 12 of 12 pass
     - not run

The output of ``make bench-drain-skip`` on the RTL of record::

    drain_skip: BENCH FAIL: 3 errors, 16 joint reset checkers passed
    BENCH FAIL 533986.8 ns: site 0 never drained
    BENCH FAIL 534786.8 ns: site 0 STAT3 records 1, model 2
    BENCH FAIL scoreboard: 1 expected records missing (allowed 0)
    scoreboard: missing site 0 epoch 0 pattern 1 cycle 319 channel 2 (0c89e001)

``signoff run signoff/fal_site.toml --only design,bench -j 4`` and the same for
``fal_top`` passed on commit f077f30 (design 14 of 14 at both levels, bench 16
of 16 and 20 of 20). The new run changes neither, since it is not listed.

Not checked
-----------

The mend was not synthesized, timed, checked for equivalence or run through
sign-off's coverage, mutants or gate-level checks, and ``make bench`` was not
run on the mended copy. Coverage and mutants were not run on this branch,
because the listed runs did not change. Note that sign-off's gate-level check
reseeds the testbench's ``$urandom`` for its random starts, so it can meet
this fault at an unlucky seed, as seeds 4 and 16 do here.
