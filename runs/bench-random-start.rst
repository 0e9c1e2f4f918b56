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

The mend in the RTL
-------------------

The proposed mend went into ``rtl/site/drain.v`` at commit f9657bd, as the
patch had it. The group search now takes ``search_limit_group``, the limit's
group registered on the same edge as ``group_any``, so the flags and the
bound it compares come from the same cycle. We checked by hand that no word
can be passed in any order of flag set, limit move and cursor move. The
cursor moves only to the lowest group that had a flag one cycle earlier and
lay within the limit of that cycle. Every group that it passes lay below
that limit, so all its words were complete in that cycle and none of them
was dirty. In the current bank a flag is only ever set at the word that the
limit has reached, so such a group never turns dirty later. In the older and
next sources the bound is not used.

The mend costs no drain cycle in a window. The limit moves by at most one
word a cycle, so the only group that the registered bound holds back is the
one that the limit has just entered, and its first word becomes readable
four vectors later at the earliest. The cursor sees that group one cycle
later, which is still well before any of its words can be read. When
END_OF_TEST sets the limit to 256 at once, the search reaches the groups
above one cycle later than before, once per test. No deadline of the
specification is that tight.

The proposed patch and the mended copy's make target are removed. The fault
is kept instead as the bad case of the directed run
(``tests/cases/drain_live_limit.patch``, ``make bench-drain-skip-bad``), which
fails with the lines of the RTL of record::

    BENCH FAIL 533986.8 ns: site 0 never drained
    BENCH FAIL scoreboard: 1 expected records missing (allowed 0)
    scoreboard: missing site 0 epoch 0 pattern 1 cycle 319 channel 2 (0c89e001)

``+test=drain_skip`` is still not in sign-off's bench list, because both
design descriptions already hold the twelve runs that the bench check allows.
It runs as one of the project's own checks.

Figures after the mend
~~~~~~~~~~~~~~~~~~~~~~

The source checks ran on commit 1ecd208, whose RTL is that of f9657bd:
``make bench``, ``make bench-drain-skip bench-random-start
bench-joint-reset-bad bench-drain-skip-bad stop-restart THREADS=4`` and
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants,rtl,equiv
-j 4`` at both levels. The layouts were built from an empty build folder with
``make fal_site-final fal_site-abstract fal_top`` at the default eight threads
and judged with ``signoff run ... --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,gatesim,goals
-j 4`` at both levels. The top's goals need the bench and placement figures,
so they were judged again with ``--only bench,placement,goals``. The layouts
of record are those of the whole sign-off at 65ac631.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (records above, both-levels-delivered, fal_site-survivor-16)
     - After the mend
   * - ``+test=drain_skip``
     - fails, 1 of 2 records
     - passes
   * - ``+test=site_reset``, random start, seeds 1 to 20
     - 18 pass
     - 20 pass
   * - ``make bench``, stop and restart simulation
     - 12 of 12 pass; 6.43 cycles, 3.46 periods, 50 %
     - 12 of 12 pass; 6.43 cycles, 3.46 periods, 50 %
   * - ``fal_site`` coverage, lines and branches
     - 99.198 %, 97.746 %
     - 99.2 % (744 of 750), 97.746 %
   * - ``fal_site`` mutants
     - all 29 of 30, control 20 of 20, survivor 16
     - all 29 of 30, control 20 of 20, survivor 16
   * - ``fal_top`` coverage, lines and branches
     - 99.358 %, 98.157 %
     - 99.359 %, 98.157 %
   * - ``fal_top`` mutants
     - all 30 of 30, control 20 of 20
     - all 30 of 30, control 20 of 20
   * - ``fal_site`` cells synthesized, registers
     - 21,417, 3,637
     - 21,525, 3,642
   * - ``fal_site`` setup at slow, hold at fast
     - +0.220 ns, +0.081 ns
     - +0.324 ns (recovery, ``fab_rst_n`` to ``u_record_fifo.u_joint_site``; register setup +0.379 ns), +0.072 ns
   * - ``fal_top`` setup at slow, hold at fast
     - +0.294 ns, +0.071 ns
     - +0.185 ns (``ahb_haddr[7]`` to ``u_fail_memory.ahead[9]``), +0.055 ns (``scan_in[17]`` in ``shift``)
   * - Die area, partition and top (goals 1,390,000 and 7,600,000 um2)
     - 1,385,425 and 7,583,216 um2
     - 1,385,425 and 7,583,216 um2

The partition passed all 22 checks of its list. The equivalence checker,
run as the CI step on the placed partition (``tools/README.rst``), found the
placed netlist equal to the RTL, and ``make fal_top-flat-all dft
THREADS=4`` passed, with the flat worst setup at +0.138 ns (slow, ``func``)
and the flat hold at +0.066 ns (fast, ``func``). In ``shift`` at fast the
flat run prints a port hold of -0.020 ns (``scan_in[17]``), which it does not
judge, against -0.005 ns on the layouts of record. Sign-off's slack check
times the same path at +0.055 ns under its port budgets.

The top failed its electrical check at the slow corner in both modes::

    FAIL  electrical   17 of 19 items passed, 108 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fail_memory.u_sram3.u_macro/A_DOUT[22] 68.23 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_fail_memory.u_sram3.u_macro/A_DOUT[22] 68.23 fF (at most 64)

The top's RTL and scripts did not change, but its synthesis and layout read
the partition's new views, so the top was laid out anew. Repair put the
buffer ``max_cap4089`` on that output about 260 um west of the SRAM pin. The
flow's final report, at nominal capacitance, leaves 2.5 fF of slack on its
worst pin, and sign-off gives this pin 61.29 fF at the typical corner and
1.12 times that at slow. In the layout of record the buffer sits at the pin.
We changed no setting. The miss stands in ``signoff/pending`` with its
figure, and the run of
``signoff run signoff/fal_top.toml --only electrical`` shows it as open.

Not run here: the drc, lvs and levels checks (levels needs a whole run of
the partition) and a whole sign-off of either level. Note that the second
make call after the fresh build redid the top's layout, because the top's
stamps were first written before the files they hash existed. It ran at
four threads and gave a DEF identical to the eight-thread one that sign-off
had judged.
