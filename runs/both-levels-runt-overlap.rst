Both levels: runt overlaps of a site reset and the fabric reset
===============================================================

Record FIFO N and the status handshake of site N are cleared by a joint reset
that the partition decides on the site clock from synchronised copies of
``siteN_rst_n`` and ``fab_rst_n``. The interface (section Resets) promises
that an overlap of 20 ns or more empties FIFO N, and that a shorter one
either empties it or leaves it whole, on both sides. Until now only
sign-off's crossing check and zero-delay simulation stood behind that. This
run overlaps the two resets by runt lengths on the routed netlists of both
levels, with the delays of each corner, while records wait in the FIFO.

Run
---

The netlists and SDF are those of the timed stop and restart run: the top's
routed netlist with four copies of the partition's, and one SDF a corner
written from the extracted parasitics (maximum values at slow, minimum at
fast). Every cell and SRAM was annotated as in that run. The testbench is
``tests/runt_overlap/runt_overlap_tb.sv`` on the top's harness, with the
bench's edges at the mean clock arrival of the top's registers.

Each trial asserts ``fab_rst_n`` first, so the merge takes nothing, and gives
site N a window whose fails become 11 to 36 records, or 320 so that the FIFO
fills, and site N+1 a window of 13 to 33 records. Empty windows before it give
site N's window a pattern number of its own in every trial, so a stale record
from an earlier trial cannot pass for a waiting one. The two resets then
overlap in one of two orders:

* Fabric first. ``siteN_rst_n`` falls at a set phase of the site clock, and
  ``fab_rst_n`` is released the overlap later, after a ``fab_clk`` edge and
  within its input budget (0.3 to 4.7 ns after the mean clock arrival). The
  site is released 20 to 60 ns after that.
* Site first. ``fab_rst_n`` is released, ``siteN_rst_n`` falls 13 ns later,
  and ``fab_rst_n`` falls again about 25 to 35 ns after its release, before
  the fifth ``fab_clk`` edge, from which the read side may offer a record.
  ``siteN_rst_n`` rises the overlap later, at a set phase of the site clock.
  The second fall of ``fab_rst_n`` comes within 0.75 ns of 0, 2.5, 5 or
  7.5 ns after a ``fab_clk`` pin edge.

Twelve overlaps from 0.3 to 25 ns each run at four site clock phases, eight
over the list (0.025 to 0.9 of the period in steps of 0.125), and in both
orders: 96 trials, with N going round the four sites and 24 of them on a full
FIFO. After the releases the testbench reads the fail memory until it holds
still and checks, at the AHB-Lite ports:

* Site N+1, which only the fabric reset touched, delivers every waiting record
  exactly once and in order.
* Site N delivers nothing (emptied), or exactly its waiting records in order
  (whole). A full FIFO holds 257 records, and a whole one must deliver at
  least 256, all from the head of the window in order, since the records
  behind them were still in the site and the site reset discards them.
* No record that was not waiting, none twice, none out of order, and no other
  site's record.
* With an overlap of 20 ns or more, site N delivers nothing.
* ``FM_WPTR`` has not moved 40 cycles after the read, and STAT word 1 of
  site N counts three vectors sent after the releases, so the status
  handshake works again.

Timing check misses
-------------------

A crossing flop can miss its setup or hold time, and the simulator's usual
answer, an unknown value from the notifier, is not what a flop does. This run
sets the notifiers, and a copy of the cell models
(``tests/runt_overlap/resolve_misses.py``) shows the unknown state as 0 or 1
at random, drawn from the run's seed, until the flop's next clean edge. After
a missed reset release it shows the reset value or the data. So each miss
settles to either value within its clock period, at random, and the second
flop of the synchroniser sees a clean level. Metastability that lasts into
the next period, a late resolution that eats into the next stage's setup, and
a flop that shows different values to two loads are not modelled. The
synchronisers' second flops are there for those, and their failure rate is
not estimated here.

The run fails on any miss outside three kinds. Misses at the first flop of a
synchroniser are expected. Recovery and removal misses at the site reset's
release flops (``u_release_sync.stage2``, ``release_run``) are harmless,
since their data equal their reset value at that edge.

The first slow run failed on the third kind: 49 setup misses at flops that a
site reset does not clear (``u_tagger.active_word`` and ``pick_*``,
``u_drain.stage1_pattern``, ``u_status.snapshot``). The flops that a site
reset clears change at any moment of the cycle, and their loads can miss.
The tagger and drain registers are read only under valid flags that the reset
clears. The STAT words read reset values from the edge that sets
``site_in_reset`` until two copies have arrived after it falls (interface,
section STAT words), which covers a snapshot torn by the reset. The stop and restart run asserts a site reset only at power-up and
while that site's clock is stopped, and met none of these. The testbench now
logs each fall of a site reset, and the run accepts setup and hold misses at
that site's flops within two site periods of it. In the runs below every miss
outside the synchronisers and release flops fell in such a window.

Results
-------

``make THREADS=2 runt-overlap-timed`` on commit 5438d52, on layouts built
with ``make THREADS=2 fal_site-final fal_site-abstract fal_top`` from commit
36654db. Their routed DEFs equal those of the layouts of record, built at
eight threads (record *both-levels-four-faults*), apart from the header
lines, and the run was repeated on the layouts of record with each corner's
``make runt-overlap-timed-corner`` at commit 1f9bce9, with the same outcome
in every trial and the same timing check counts. All 116,759 cells were
annotated. Every trial passed at both corners. The slow run's log ends::

    runt: overlap 6.00 ns, fabric first emptied 3 whole 1, site first emptied 4 whole 0
    runt: overlap 8.00 ns, fabric first emptied 4 whole 0, site first emptied 4 whole 0
    ...
    FIGURE runt_shortest_emptied_ns 0.30
    FIGURE runt_longest_whole_ns 6.00
    runt_overlap: 96 trials, 0 failures
    runt_overlap: PASS
    timing checks: 304 misses: 271 at synchroniser first stages, 6 at release flops, 27 after a site reset fell, 0 elsewhere

FIFO N emptied (E) or left whole (W), of eight trials an overlap, four in
each order:

.. list-table::
   :header-rows: 1

   * - Overlap (ns)
     - Slow, fabric first
     - Slow, site first
     - Fast, fabric first
     - Fast, site first
   * - 0.3
     - 0 E, 4 W
     - 1 E, 3 W
     - 0 E, 4 W
     - 0 E, 4 W
   * - 0.6
     - 0 E, 4 W
     - 0 E, 4 W
     - 0 E, 4 W
     - 1 E, 3 W
   * - 1.0
     - 1 E, 3 W
     - 1 E, 3 W
     - 1 E, 3 W
     - 0 E, 4 W
   * - 1.5
     - 1 E, 3 W
     - 1 E, 3 W
     - 0 E, 4 W
     - 1 E, 3 W
   * - 2.5
     - 1 E, 3 W
     - 2 E, 2 W
     - 1 E, 3 W
     - 1 E, 3 W
   * - 4.0
     - 2 E, 2 W
     - 2 E, 2 W
     - 2 E, 2 W
     - 3 E, 1 W
   * - 6.0
     - 3 E, 1 W
     - 4 E
     - 3 E, 1 W
     - 3 E, 1 W
   * - 8, 11, 15, 20, 25
     - 4 E each
     - 4 E each
     - 4 E each
     - 4 E each

Every whole FIFO delivered all its waiting records in order, and the 11 full
ones at each corner 257 records each. No trial above 6 ns left the FIFO
whole, well inside the interface's 20 ns, which allows for one site period
plus 10 ns between the two pins' delays to the synchronisers. The shortest
overlap that emptied it was 0.3 ns at slow and 0.6 ns at fast. The fabric
release came 0.70 to 4.65 ns after the mean clock arrival in the
fabric-first trials at slow and 0.35 to 4.60 ns at fast, and in the
site-first trials the second fall of ``fab_rst_n`` came 0.0 to 9.8 ns after
a ``fab_clk`` pin edge.

.. list-table::
   :header-rows: 1

   * - Timing check misses
     - Slow
     - Fast
   * - Synchroniser first stages (record FIFO pointers, status handshake,
       joint reset, mailbox)
     - 271
     - 248
   * - Recovery at ``release_run``
     - 6
     - 0
   * - Setup at a site's flops after its reset fell
     - 27
     - 37
   * - Elsewhere
     - 0
     - 0

Both corners took 105 minutes at one simulation thread (49 at slow, 57 at
fast), so the run is not among the own checks.

Bad case
--------

``make THREADS=2 runt-overlap-timed-bad`` holds the reset pins of the record
FIFO's read side (98 flops a partition) high from the end of the power-up
reset, so that the joint reset clears the write side alone
(``tests/cases/runt_read_side_kept.py``). It runs the first two trials of
20 ns at slow, and fails as it must, in 5 min 17 s. The read side keeps its
pointer and fetches stale slots all the way round the pointer space::

    BENCH FAIL 13890.1 ns: trial 0, site 0, overlap 20.00 ns: site 0 delivered waiting record 2 of 20 (05400001) as record 0
    BENCH FAIL 13890.1 ns: trial 0, site 0, overlap 20.00 ns: FIFO left whole (510 records delivered)
    BENCH FAIL 26160.1 ns: trial 1, site 1, overlap 20.00 ns: site 1 delivered 40000000, which was not waiting (stale)

A first form of the fault tied those pins high in a copy of the netlist. Its
read side then had no reset at all and went unknown at the first clock
transitions, so the run failed with nothing delivered at all rather than on
the fault, and the power-up reset is now left whole.

Not checked
-----------

One seed ran, at slow and fast, with no OCV derate and not at the typical
corner. The overlaps are of two long resets. A site reset pulse wholly inside
a fabric reset, or the reverse, was not run, nor a reset during a stop. The
fabric release came only inside its input budget. The status handshake's own
clear is not seen at the ports, which show the same reset values after a site
reset either way. The run shows only that the handshake carries counts
again. The times within which each side is cleared (65 and 95 ns) were not
measured. The misses after a site reset's fall are accepted by their time and
site, not traced one by one.

On the layouts of a77ce3c
-------------------------

``make -k runt-overlap-timed runt-overlap-timed-bad`` ran again on the
layouts with the mended drain search (record *both-levels-drain-search*), at
commit ba11e0c, in 144 min for both corners and the bad case. All 96 trials
passed at each corner, and every overlap of 8 ns or more emptied FIFO N
(shortest emptied 0.60 ns, longest left whole 6.00 ns at both corners). The
bad case was rejected.

The slow run's judge failed on three misses outside the accepted kinds: the
two setup misses at site 0's ``u_drain.stage1_pattern[4]`` and ``[6]`` at
9.2 ns, on the first site clock edge while every domain is in reset from
power-up, which the stop and restart run met too, and a setup miss at
``u_port3.pin_status[2]`` 5.4 ns after site 3's reset fell. That top port
register loads site 3's status bit 2, which the reset clears at any moment of
the cycle, as the site's own flops load the cleared ones. The judge now counts
misses before the first release of the site resets apart, and accepts setup
and hold misses at the top's port registers of a site within two site periods
after that site's reset fell (commit 161c83a). A miss at a port register away
from any fall still fails it. Both corners' results, judged again without a
new simulation::

    slow: timing checks: 332 misses: 2 before the first release, 277 at synchroniser first stages, 0 at release flops, 53 after a site reset fell, 0 elsewhere
    fast: timing checks: 240 misses: 0 before the first release, 222 at synchroniser first stages, 0 at release flops, 18 after a site reset fell, 0 elsewhere
