Both levels: stop and restart with back-annotated delays
========================================================

The stop and restart simulation had only run on the RTL, where the clock gate
has no delay and a gated pulse cannot come out short. It now also runs on the
routed netlists of both levels, the top's netlist with four copies of the
partition's, with the delays of the layouts of record. For each corner
``scripts/write_sdf.tcl`` reads both netlists and the parasitics extracted from
the routed databases (the flat timing inputs, with capacitance scaled by 1.12
at slow and 0.88 at fast) and writes one SDF for the whole block. The slow run
takes the SDF's maximum values and the fast run its minimum. The simulator
annotated every cell and SRAM, as ``tools/README.rst`` shows.

The testbench is the RTL's, with three additions for a netlist. Every net of
each partition's gated clock tree carries a probe (482 nets a partition, from
the gate output down to the leaves), which checks each high phase, measures the
stop and restart latencies and checks that the net shows exactly the pulses of
the gate output. Latencies count from the ``CTRL`` flop's output at the top, so
they include the request's wire delay. The bench's edges come at the mean clock
arrival of the top's registers, which is where the port budgets count from
(2.99 to 3.13 ns at slow, 1.21 to 1.27 ns at fast), and outputs are sampled
inside their output budget. The run is the RTL case with seed 1 and 40
events, except that its first eight events are fixed so that every kind of
event occurs, a stop withdrawn before the gate closes among them. The RTL run
has no withdrawn stop.

The first runs reported setup misses at flops cleared by a site reset, whose D
inputs move while the reset asserts, and at a scan input whose scan enable was
low. Neither can change a flop, so the run now uses a copy of the cell models
that checks D only while ``RESET_B`` is high and SCD only while SCE is high.
Every remaining miss is at the first flop of a synchroniser, and the run fails
on any other.

Results
-------

The runs were ``make THREADS=4 stop-restart stop-restart-timed
stop-restart-timed-bad`` on commit ce5a80a, from an empty ``build/timed`` and
the layouts of ``make fal_site-final fal_site-abstract fal_top``, which came
out identical to those of record. They took 2 min 14 s together. The slow
run's log gives::

    [sdf] ... cells 110750/110750 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 483081 (483081 applied);
          INTERCONNECT/PORT 290319 (290247 applied, 0 unresolved); TIMINGCHECK 280065 (280065 applied); ...
    stop_restart: 23 stops, 24 restarts, 14867769 gated pulses measured
    stop_restart: 24 stops and 24 restarts requested, 5 short gaps, 1 stops withdrawn
    stop_restart: narrowest gated pulse at site 1 clknet_leaf_232__01010_
    FIGURE stop_latency_site_cycles 6.62
    FIGURE restart_latency_site_periods 3.50
    FIGURE gated_high_min_pct 49.2
    timing checks: 34 misses, 0 outside synchroniser first stages

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
     - Routed, slow
     - Routed, fast
   * - Stop latency (site cycles)
     - 9
     - 6.43
     - 6.62
     - 6.49
   * - First full pulse after a restart (site periods)
     - 4
     - 3.46
     - 3.50
     - 3.50
   * - Narrowest gated high phase
     - 45 %
     - 50.0 %
     - 49.2 %
     - 49.9 %
   * - Stops and restarts measured
     - at least one
     - 26, 26
     - 23, 24 (one stop withdrawn)
     - 23, 24 (one stop withdrawn)
   * - Resets released while stopped, restarts during a reset
     - at least one
     - 7, 6
     - 4, 6
     - 4, 6
   * - Records read, expected
     - none lost or duplicated
     - 1,751 of 1,794
     - 1,511 of 1,551
     - 1,511 of 1,551
   * - Timing check misses, outside synchronisers
     - 0
     - not checked
     - 34, 0
     - 41, 0

The records that were not read belong to site epochs that a site reset cut
short, which the scoreboard accepts as a prefix of each pattern. It found no
other missing record and no record twice. The partition's clock check, a
timing analysis of the partition alone with its 5 % derates, gives 48.4 % at
slow for the high phase.

The bad case copies the slow SDF with site 2's clock gate rising 0.8 ns late
and 1 ns of hold asked on one input register flop
(``tests/cases/timed_stop_restart_bad.py``). Its run fails, as it must::

    BENCH FAIL 149.8 ns: site 2 clknet_2_1_0__01010_: gated pulse high for 0.386 of the period
    timing check $hold missed at stop_restart_tb.dut.u_site2.u_input.input_mask[0]$_DFF_P_ at 11938 ps
    FIGURE gated_high_min_pct 38.1
    timing checks: 2094 misses, 2068 outside synchroniser first stages

Not checked
-----------

Only seed 1 ran, at slow and fast, and the typical corner did not run. The SDF
has no OCV derate. The SRAMs' BIST clock paths keep the model's default delay,
because the BIST pins are tied off. A synchroniser's first flop resolves
cleanly in simulation after a miss, so metastability itself is not modelled.
Latencies start at the ``CTRL`` flop's output, so its clock-to-output time is
not counted.
