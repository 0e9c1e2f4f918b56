fal_top: the scan clock's trunk driver
======================================

In ``shift`` the scan clock enters at the southwest corner and one cell beside
its pin drives two branches: the trunk up the channel to the fabric mux, and
the delayed branch to the four site muxes. The trunk script makes that cell a
``sg13g2_buf_8``. The top rebuilt on the partition's corrected views
(``fal_site-views-at-corners``) missed the insertion limit in ``shift`` at
slow, 6.051 ns against the specification's 5.1 ns, because that cell was the
second of two ``sg13g2_inv_1``.

Cause
-----

In ``func`` the constraints hold ``scan_mode`` at 0, so to placement
``scan_clk`` is an ordinary input and not a clock. The flow buffers its port,
and the repair inside timing-driven global placement then drives the fabric
mux from that buffer through cells of its own choice. On the layouts of record
it chose one ``sg13g2_buf_1`` (``rebuffer3638``, seen in ``3_3_place_gp.odb``),
which the trunk script swapped for a ``sg13g2_buf_8``. So the layout of record
only worked because repair happened to pick a buffer. On the new views it chose
two inverters (``rebuffer1744`` and ``rebuffer1745``), and the swap of an
inverter for a buffer is refused by the database. The clock tree stage logged
only a warning and went on::

    [WARNING ODB-0046] Failed(mtermEquiv) to swap: sg13g2_inv_1 -> sg13g2_buf_8 rebuffer1745

The two small inverters then drove the whole scan trunk (1.01 ns), and the
delay cells ahead of the site muxes were padded to the late fabric pins, so
every register saw ``scan_clk`` about 1.26 ns later than on the layouts of
record.

Fix
---

Commit c411b95 marks the nets of every clock input (``*_clk``) as don't-touch
in the hook before global placement, so neither port buffering nor repair puts
a cell on them. The trunk script now adds its own ``sg13g2_buf_8``
(``scan_root``) beside the pin when the port drives the muxes directly, which
is what placement now leaves. If a cell still sits on that net it is swapped as
before, but a cell that cannot become a trunk cell stops the clock tree stage::

    [ERROR FLW-0942] scan clock source scan_inverter_2 is a sg13g2_inv_1, which cannot become a sg13g2_buf_8

That line comes from ``make fal_top-trunk-bad``, which runs the clock tree
stage on a copy of the placed top after ``tests/cases/fal_top_scan_inverter.tcl``
has put two ``sg13g2_inv_1`` ahead of the fabric mux. It stopped as it must on
the placement of commit 3c42330 and on the fixed one.

Commit ecc15c5 also orders the top's input stamps in the make include, as the
partition's already were. Before, the first ``make fal_top`` after a change
computed each later stamp from the earlier stamp of the last run, so a second
make call rebuilt the clock tree and the routing again. Our first attempt ran
into this, and its sign-off run read a DEF that was being replaced, so it was
discarded.

Runs
----

On commit 2485852 we rebuilt the top from placement with ``make fal_top``
(eight threads). Its synthesis and floorplan are those of commit 3c42330, since
their inputs did not change. A second ``make fal_top`` rebuilt nothing. Then we
ran ``signoff run signoff/fal_top.toml --only
slack,clocks,electrical,sdc,constrained,routing,antenna,placement,macros,grid,corners,parasitics,exceptions
-j 4``, ``make -k fal_top-flat-all fal_top-flat-bad view-against-flat
check-views fal_top-antenna THREADS=4``, ``make fal_top-trunk-bad THREADS=4``
and ``make fal_top-gate THREADS=4``.

All 13 sign-off checks passed. Flat timing passed in both modes at both
corners and rejected its spoilt top, the views matched flat timing in all rows,
both levels' hand-off views passed their check, the antenna deck found 0
markers and the CI gate found 0 faults. The scan clock now reaches
``scan_root`` straight from the pin, and the branch to the site muxes was
padded to 2.920 ns at the clock tree stage (3.124 ns on record)::

    insertion scan_clk      4.626 ok   u_site1/u_record_fifo.queue[3][11]$_DFFE_PP_/CLK

The figures of record come from the top's last whole sign-off run and from
``make fal_top-flat-all`` on the rebuilt layouts of record (commit 5f2d848).
The middle column is the top on the corrected views before this fix (commit
3c42330).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Layouts of record
     - Corrected views
     - Own trunk driver
   * - Sign-off setup, func slow / func fast
     - +0.294 / +2.573
     - +0.341 / +2.817
     - +0.507 / +2.705
   * - Sign-off setup, shift slow / shift fast
     - +9.165 / +9.676
     - +9.118 / +9.694
     - +9.117 / +9.693
   * - Sign-off hold, func slow / func fast
     - +0.302 / +0.087
     - +0.310 / +0.074
     - +0.266 / +0.047
   * - Sign-off hold, shift slow / shift fast
     - +0.206 / +0.071
     - +0.137 / +0.074
     - +0.129 / +0.041
   * - Sign-off port skew, worst
     - 0.114
     - 0.058
     - 0.166 (``scan_clk``, shift slow, limit 1.2)
   * - Sign-off clock latency (the top's own registers)
     - 4.337
     - 5.565
     - 4.306
   * - Flat skew per domain, func slow / func fast
     - 0.169 / 0.061
     - 0.170 / 0.061
     - 0.187 / 0.069
   * - Flat skew ``scan_clk``, shift slow / shift fast
     - 0.280 / 0.128
     - 0.268 / 0.103
     - 0.245 / 0.123
   * - Flat partition pin spread ``site_clk``, func slow
     - 0.148
     - 0.086
     - 0.070
   * - Flat insertion from the top pin, func slow / fast
     - 3.426 / 1.391
     - 3.463 / 1.403
     - 3.426 / 1.391
   * - Flat insertion from the top pin, shift slow / fast
     - 4.744 / 1.937
     - **6.051** / 2.352
     - 4.626 / 1.873
   * - Flat mean of ``scan_clk``, shift slow, and the register farthest from it (limit 1.2)
     - 4.398, 0.160
     - 5.653, 0.157
     - 4.254, 0.152
   * - Flat register hold, func fast
     - +0.084
     - +0.067
     - +0.053

Not checked
-----------

``levels`` was left out, because it needs a whole partition run in the same
build folder. DRC, LVS, the IR drop, the simulations and the top's other
sign-off checks were not run, and neither was a whole sign-off. The partition
was not rebuilt.

The smallest hold margins fell. Sign-off's hold at fast is +0.047 ns in
``func`` (``u_merge.head_data[106]`` into ``A_DIN[16]`` of fail memory SRAM 2)
and +0.041 ns in ``shift`` (``scan_in[17]`` into the scan input of
``u_port1.vec_fail[0]``). Flat timing lists that input's hold in ``shift`` at
fast as -0.018 ns but does not judge port paths, because its port budgets
count from the mean clock arrival over the registers of both levels. On the
corrected views before this fix the lowest such line was ``ahb_hrdata[25]``, at
the same -0.018 ns.
