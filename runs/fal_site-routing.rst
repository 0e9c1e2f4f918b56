fal_site: routing to GDS and the first whole sign-off
=====================================================

The first routes of the partition, with the band order that the floorplan first had (input
stage, chain map and attribution south of bank 1, the bank band between the banks), overflowed
in global routing at the two channels beside bank 1. The SRAMs block Metal1 to Metal4, so every
wire between the south band and the bank band had to climb through those channels, about 75 um
wide on each side. The router found 635 nets that had to cross the top edge of
the area from (0.0, 0.0) to (943.7, 568.8) um, against 334 tracks across it at
those settings, and its tightest area, (57.6, 532.8) to (86.4, 561.6) um, at
151% of what detailed routing can fill.

Most of the crossing nets led to the dirty flags and the drain, which the placer spread over
both bands. We moved bank 1 against the south edge (``FAL_BAND_SHARES = 0.0 0.55``), so that
the input stage, chain map and attribution share the band between the banks with the bank
registers. Only the site pins now pass bank 1.

Those pins lie under bank 1, and with the bank right on the core edge their wires had one gcell
row of die margin to reach the columns beside it::

    violation type: Horizontal congestion
        srcs: net:scan_en net:scan_in[0] ... net:site_clk ... net:vec_mask[9]
        comment: capacity:22 usage:30 congestion:8
        bbox = (72.0000, 0.0000) - (79.2000, 7.2000)

Bank 1 now stands two rows (7.56 um) off the edge, inside its 10 um keep-out, so no cell row fits
under it and the strip is a routing channel (``FAL_BANK1_CHANNEL``). The layout check holds bank 1
within its keep-out of the south edge.

Sign-off timing of that layout found a setup miss that the flow had not seen::

    fail setup/func/slow_1p08V_125C: -0.28292 ns (at least 0), u_input.cycle[8]$_DFFE_PP0P_/Q to
    u_banks.dirty0_word$_DFF_PP0_/D; 3 of 7602 endpoints miss, by 0.5536 ns in all

The flow timed the same path at +0.212 ns. Both use the same timer and the same extraction rules,
but sign-off extracts the slow corner with max RC, about 12 % more wire capacitance (the net of
``_18889_``, a NAND3 with six loads, has 0.087 pF against 0.077 pF), and the slow edges on that
path magnify it. The routed ECO now aims 0.5 ns above zero at setup. It buffered and resized a few
cells of that path and sign-off then gave +0.218 ns.

Three constraint and flow changes went in on the way.

* The stop request bound (4.0 ns from the top's register to the first synchroniser flop) could
  not be met as written. The port's input delay counts from the mean fabric clock arrival
  (about 2 ns at slow), and ``-ignore_clock_latency`` does not take that arrival off the path,
  so ``set_max_delay 4.0`` left -1.08 ns for the partition's own 1.0 ns (placed slack
  -1.56 ns). The bound now adds the mean fabric arrival, which leaves exactly the 1.0 ns inside
  the partition (+0.41 ns at sign-off). The fabric reset got the same form, after its input
  delay was raised from 3.0 to 6.0 ns (the top's 5.0 ns HRESETn budget plus the wire).
* The clock tree script delays the fabric root before it reads the constraints again, because
  the written constraints keep the mean arrival of the moment they are read (0.70 ns before the
  delay buffers, 2.05 ns after).
* An ECO stage on the routed database repairs hold in both modes at both corners. The stages
  before it repair the functional mode only.

The outline now follows the measured growth of the routed cells (11.4 % over the synthesized
cells with scan, 435,055 against 390,550 um2) in place of the estimated 17 %, so the routed
partition lands at the planned 53 %.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Util. routed
     - Global route congestion
     - Detailed route
     - Setup / hold at sign-off (ns)
   * - First band order
     - 943.7 x 1512.0
     - not reached
     - 6,206, tightest 151 %
     - stopped (GRT-0116)
     - not reached
   * - Bank 1 on the south edge
     - 943.7 x 1512.0
     - 51 %
     - 819
     - 0 violations
     - +0.243 / +0.074
   * - Same, sized from the measured growth
     - 929.8 x 1489.3
     - 53 %
     - 166, tightest 101 % under bank 1
     - 0 violations
     - +0.219 / +0.072
   * - Routing channel under bank 1
     - 929.8 x 1489.3
     - 53 %
     - 263, tightest 101 % in the bank band
     - 0 violations
     - -0.283 / +0.072
   * - Same, ECO aiming 0.5 ns above zero
     - 929.8 x 1489.3
     - 53 %
     - as above
     - 0 violations
     - +0.218 / +0.081

Two other ideas were judged at global routing and dropped. Site pins in the columns beside
bank 1 moved the input logic west and raised congestion to 383 (setup +0.04 ns after the clock
tree). A placement density of 0.55 in place of 0.60 gave 468.

Results of the last run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.218
     - 0
     - +0.182
   * - func, typical
     - +0.578
     - 0
     - +0.116
   * - func, fast
     - +0.716
     - 0
     - +0.081
   * - shift, slow
     - +16.174
     - 0
     - +0.182
   * - shift, fast
     - +18.356
     - 0
     - +0.081

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - Clock insertion in the partition, slow (site, fabric)
     - 1.721 ns, 1.776 ns
     - 2.7 ns
   * - Skew (sign-off)
     - 0.121 ns
     - 0.6 ns
   * - Gated high phase, slow and fast
     - 48.4 %, 49.4 %
     - 45 %
   * - Static IR drop, VDD and VSS (typical, vectorless, 69.6 mW)
     - 0.157 %, 0.143 %
     - 1.5 %
   * - Detailed route, antennas
     - 0 violations, 0
     - 0

Global routing ends with 240 gcell edges over the adjusted capacity by 275 tracks in all, 1 or 2
each, in the bank band where Metal2 keeps 35 % of its tracks for pin access. The router reports
free tracks on every one of them, and detailed routing finishes with none. Not checked in these
runs: DRC and LVS of the GDS, sign-off power and IR drop with the bench's activity, gate-level
simulation. The flow's own timing uses nominal RC and reads setup about 0.1 ns better than
sign-off on the worst path.

The whole sign-off of the partition was then run on the routed DEF and GDS of
commit 066b51d (``signoff run signoff/fal_site.toml --record``). It ended with
SIGNOFF PASS, 28 checks passed and none open; the extra DRC rules took 53 of its
minutes::

    PASS  drc          3 of 3 items passed, 3194 s
    PASS  lvs          11 of 11 items passed, 711 s
    PASS  ir           2 of 2 items passed, 509 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 348 s
    SIGNOFF PASS fal_site: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup +0.218 ns, hold +0.081 ns,
30.5 mW on the workload, 21,417 cells synthesized. An earlier whole run on the
layout of 06:48 had failed only where its configuration was wrong (the bench's
fail memory SRAM had no entry, and the fabric reset was marked synchronous);
its DRC and LVS had passed.
