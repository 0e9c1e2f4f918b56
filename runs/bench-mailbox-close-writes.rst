Mailbox busy bound for a write right behind the previous command
================================================================

*Nowata-FAL interface*, section Mailbox, gives two bounds for the busy bit
while the site clock runs. A write whose data phase ends at least 4 ``fab_clk``
cycles after the previous command's busy bit fell gets 4 ``fab_clk`` plus 4
site cycles (68.57 ns at 7.142 ns). A write that comes sooner gets 4
``fab_clk`` plus 6 site cycles (82.85 ns). Until now the mailbox run only wrote
after a long gap, so the second bound was never tested.

The case
--------

``+test=mailbox`` now sends pairs of commands to each of the four mailboxes,
after the checks of stopped sites and sites in reset. The second write of a
pair is placed in the same AHB batch as the first, behind a number of reads,
so it lands a few cycles before or after the first command's busy fall. The
number of reads is aimed at distances -1 to 5 in turn, from the busy time seen
last, and a random wait of 1 to 5 site cycles and 0 to 3 fabric cycles before
each pair moves the site clock's phase against the fabric clock. A site stops
after 14 pairs once every distance from 0 to 5 was hit twice, and after 48 at
most, and the run fails if some distance was never hit.

We count the distance from the first cycle in which the mailbox reads free to
the address phase of the second write. Following section Fail memory, a read
returns a register as it stands in the read's address phase, so the busy bit
fell at the edge that opens that cycle, and the second write's data phase ends
distance + 2 cycles after it. Distances 0 and 1 are therefore held to the
longer bound, and 2 and more to the shorter one. A second write that comes
while the mailbox still reads busy must get ERROR and have no effect.

The first command of each pair writes a chain map entry of its own (streams 0
to 47, domain 1 to 3, length 1 to 40), and the second switches the interleave
between 2 and 4. STAT word 6 is read after each pair and must show the second
command's interleave when it was taken, and the old one when it was refused.
A window in which every stream fails at positions 0 and 45 then shows every
chain map entry in the records, whose domain and pattern the scoreboard
compares with the model.

Results
-------

``make bench THREADS=4`` on commit 6d192dc passed 12 of 12 runs. The mailbox
run printed::

    bench: MBOX 0, 28 pairs, refused 2, distances 0 to 5: 6 5 3 4 5 2, more 1
    bench: first writes busy 5 to 6 fabric cycles
    bench: close writes at distance 0, busy 6 to 8 fabric cycles
    bench: close writes at distance 1, busy 5 to 7 fabric cycles
    bench: close writes at distance 2, busy 5 to 6 fabric cycles

.. list-table:: Busy time after the data phase, ``+test=mailbox``, default seed
   :header-rows: 1

   * - Distance (cycles)
     - Data phase end after the fall
     - Bound
     - Busy seen
   * - 0
     - 2 cycles
     - 82.85 ns
     - 60 to 80 ns
   * - 1
     - 3 cycles
     - 82.85 ns
     - 50 to 70 ns
   * - 2
     - 4 cycles
     - 68.57 ns
     - 50 to 60 ns
   * - 3 to 5
     - 5 to 7 cycles
     - 68.57 ns
     - 50 to 60 ns
   * - first write of a pair
     - long gap
     - 68.57 ns
     - 50 to 60 ns

The same binary run with ``+seed=1`` to ``+seed=30`` passed 30 of 30, with the
same worst cases (80 ns at distance 0, 70 ns at distance 1, 60 ns at 2 or
more). From random start states (``+verilator+rand+reset+2
+verilator+seed+N``, N = 1 to 10) it passed 10 of 10.

The bad case, ``make bench-mailbox-close-bad``, runs the mailbox case with
``+close_bound=first``, which holds every second write to the shorter bound.
It fails as it must, and did so at seeds 1 to 30 as well::

    BENCH FAIL 18776.8 ns: MBOX 0 busy for 7 fabric cycles after a write at distance 1 from the busy fall, limit 68.57 ns
    BENCH FAIL 50416.8 ns: MBOX 2 busy for 7 fabric cycles after a write at distance 0 from the busy fall, limit 68.57 ns
    BENCH FAIL 55626.8 ns: MBOX 2 busy for 8 fabric cycles after a write at distance 0 from the busy fall, limit 68.57 ns

Scratch copies of the testbench, not kept, showed that both effect checks
catch a missed command: with the model left without the chain map writes the
scoreboard failed on the records' domains, and without the interleave
commands the STAT word 6 check failed.

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 4``
passed at both levels on commit 6d192dc:

.. list-table::
   :header-rows: 1

   * - Check
     - ``fal_site``
     - ``fal_top``
   * - design, bench
     - 14 of 14, 16 of 16
     - 14 of 14, 20 of 20
   * - coverage, lines and branches
     - 99.2 % (744 of 750), 97.746 %
     - 99.359 %, 98.157 %
   * - mutants, all and control
     - 29 of 30 (survivor 16), 20 of 20
     - 30 of 30, 20 of 20

These are the figures of the record bench-random-start, so the new case
neither reached more RTL nor caught another mutant.

Not checked
-----------

Every mailbox operation gives the same state when repeated with no vectors in
between, so a command taken twice in a row cannot be seen at the ports. The
case sees a lost command, a refused command that took effect, and a first
command taken again after the second (the interleave would not change). The
distance rests on the read timing of section Fail memory. If the busy bit were
read one edge later, every busy time here would be one fabric cycle short and
distance 2 would belong to the longer bound. Only the site period of 7.142 ns
was run. Gate-level runs, the stop and restart simulation and the other
checks of sign-off were not run on this branch, and the RTL did not change.
