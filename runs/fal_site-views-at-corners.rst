fal_site: timing views at each corner's parasitics, and the top rebuilt on them
===============================================================================

The partition's Liberty views feed the top's synthesis, clock tree and
placement, and the top's sign-off times the partitions through them. Each
view was written in a timer run of its own corner, but from parasitics
extracted at nominal capacitance, while sign-off and flat timing read 1.12
times that capacitance at slow and 0.88 times at fast. We expected the slow
view to promise the top less clock insertion, earlier outputs and smaller
setup than the partition gives, and the fast view the opposite.

Measurement on the layouts of record
------------------------------------

We rebuilt both levels on commit 5f2d848 with ``make fal_site-final
fal_site-abstract fal_top`` (eight threads). The routed DEFs, the LEF and the
slow and fast views came out byte for byte equal to those of record.
``make fal_site-views-against-timing THREADS=2`` then times the partition alone from
its routed netlist at each corner's scaled parasitics, under the views'
constraints, and compares every port group with the views in the same way as
the top's comparison does. It failed 15 of 22 rows::

    site status      clock-to-output late   slow       5  status[0] (site_clk)             3.985   4.238  -0.252  FAIL
    fabric inputs    setup                  slow      29  rec_ready (fab_clk)              1.657   1.801  -0.144  FAIL
    clock insertion  insertion              slow       2  site_clk (site_clk)              1.563   1.617  -0.054  FAIL
    site status      clock-to-output early  fast       5  status[0] (site_clk)             1.392   1.310  +0.082  FAIL
    VIEWS AGAINST FLAT FAIL (15)

To be sure that the method, and not the partition, makes these differences,
we ran the same figure script by hand at nominal capacitance. All 22 rows then
agreed with the views of record within 1 ps, so every difference above comes
from the capacitance alone.

The table gives the view minus the partition's own timing for the port at
which the view is kindest in each group. A negative figure is kinder for
setup, hold, late clock-to-output and insertion, a positive one for early
clock-to-output. The tolerance is 5 ps.

.. list-table::
   :header-rows: 1

   * - Group and arc
     - Slow, views of record (ns)
     - Slow, fixed views (ns)
     - Fast, views of record (ns)
     - Fast, fixed views (ns)
   * - Site vectors, setup
     - -0.016 (``vec_valid``)
     - 0.000
     - -0.021 (``vec_fail[7]``)
     - 0.000
   * - Site vectors, hold
     - -0.052 (``vec_mask[12]``)
     - 0.000
     - +0.005, passes
     - 0.000
   * - Status, clock-to-output late
     - -0.252 (``status[0]``)
     - 0.000
     - +0.053, passes
     - +0.001
   * - Status, clock-to-output early
     - -0.101, passes
     - 0.000
     - +0.082 (``status[0]``)
     - 0.000
   * - Fabric inputs, setup
     - -0.144 (``rec_ready``)
     - 0.000
     - -0.019 (``clk_stop_req``)
     - 0.000
   * - Fabric inputs, hold
     - -0.021 (``cfg_valid``)
     - 0.000
     - -0.011 (``stat_sel[1]``)
     - 0.000
   * - Fabric outputs, clock-to-output late
     - -0.081 (``site_in_reset``)
     - 0.000
     - +0.012, passes
     - 0.000
   * - Fabric outputs, clock-to-output early
     - -0.028, passes
     - 0.000
     - +0.028 (``site_in_reset``)
     - 0.000
   * - Resets, setup (recovery)
     - -0.022 (``site_rst_n``)
     - 0.000
     - -0.018 (``fab_rst_n``)
     - 0.000
   * - Resets, hold (removal)
     - -0.016 (``fab_rst_n``)
     - 0.000
     - +0.007, passes
     - 0.000
   * - Insertion ``site_clk``, view against partition
     - 1.563 against 1.617
     - 1.617 against 1.617
     - 0.702 against 0.676
     - 0.676 against 0.676
   * - Insertion ``fab_clk``, view against partition
     - 1.746 against 1.772
     - 1.772 against 1.772
     - 0.745 against 0.734
     - 0.734 against 0.734

Fix
---

``flow/common/views.tcl`` now scales the extracted SPEF by the corner's
factor before it reads it back, with ``scripts/scale_spef.py``, and still
writes one corner a run. The make include gives the factor, which is set
once there for the views, the hand-off and flat timing. The typical view reads
nominal capacitance as before and moved by less than 0.1 ps. On commit
3c42330, ``make fal_site-abstract`` and then ``make
fal_site-views-against-timing fal_site-views-against-timing-bad THREADS=4``
passed. Every row lies within 1 ps, and the bad case, which cuts the setup
of ``vec_valid`` in the slow view by 0.1 ns, fails on its row::

    site vectors     setup                  slow      34  vec_valid (site_clk)            -0.403  -0.303  -0.100  FAIL

The partition's layout is unchanged, so its own sign-off figures (setup
+0.220 ns, hold +0.081 ns) still stand. They were not run again.

The top on the new views
------------------------

On commit 3c42330 we rebuilt the top with ``make fal_top`` (eight threads)
and ran ``signoff run signoff/fal_top.toml --only
slack,clocks,electrical,levels,sdc,constrained -j 4``, ``make
fal_top-flat-all THREADS=4`` and ``make -k fal_top-flat-bad
view-against-flat check-views THREADS=4``. The figures of record come from
the top's last whole sign-off run on the layouts of record and from ``make
fal_top-flat-all`` on the rebuilt layouts of record (commit 5f2d848).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layouts of record
     - Top on the fixed views
   * - Sign-off setup, func slow / func fast
     - +0.294 / +2.573
     - +0.341 / +2.817
   * - Sign-off setup, shift slow / shift fast
     - +9.165 / +9.676
     - +9.118 / +9.694
   * - Sign-off hold, func slow / func fast
     - +0.302 / +0.087
     - +0.310 / +0.074
   * - Sign-off hold, shift slow / shift fast
     - +0.206 / +0.071
     - +0.137 / +0.074
   * - Sign-off port skew, worst
     - 0.114
     - 0.058
   * - Sign-off clock latency (the top's own registers)
     - 4.337
     - 5.565
   * - Flat skew per domain, func slow / func fast
     - 0.169 / 0.061
     - 0.170 / 0.061
   * - Flat partition pin spread ``site_clk``, func slow
     - 0.148
     - 0.086
   * - Flat insertion from the top pin, func slow / fast
     - 3.426 / 1.391
     - 3.463 / 1.403
   * - Flat insertion from the top pin, shift slow / fast
     - 4.744 / 1.937
     - **6.051** (limit 5.1) / 2.352
   * - Flat register farthest from the mean of ``scan_clk``, shift slow (limit 1.2)
     - 0.160
     - 0.157
   * - Flat register hold, func fast
     - +0.084
     - +0.067

Sign-off passed slack, clocks, electrical, sdc and constrained. It failed
levels, because no whole run of the partition exists in this build folder::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fal_site: no run of its own has judged this GDS; see 'signoff help levels'

The comparison of the top's views with flat timing passed all 22 rows, the
hand-off view check passed at both levels, and flat timing rejected its
spoilt top. Flat timing failed in ``shift`` at slow::

    insertion scan_clk      6.051 FAIL u_site1/u_banks.dirty0[134]$_DFF_PP0_/CLK

The scan clock reaches every register 1.26 ns later than on the layouts of
record (mean 5.653 ns against 4.398 ns). The cause lies at the scan clock
input, not in the trees. Placement's repair this time drove the scan trunk
from a pair of ``sg13g2_inv_1`` (``rebuffer1744``, ``rebuffer1745``), where
the layout of record had one ``sg13g2_buf_8``. The trunk script turns the
driver of that net into the trunk cell. The database refuses that swap for an
inverter, since its pins differ from a buffer's, and the clock tree stage
logged it as a warning and went on. The two small inverters then drive the
whole trunk, 1.01 ns where the record's ``sg13g2_buf_8`` took 0.13 ns. The delay cells ahead of the site muxes
were then padded to the late fabric pins (target 5.031 ns at the clock tree
stage, against 3.124 ns on record), so the site side is late as well. The new
views changed the top's synthesized netlist, which changed placement's repair.
Nothing in this comparison points at the views themselves.

The shift slow insertion misses the specification's 5.1 ns by 0.951 ns. The
top's layout was not repaired, so this change waits for the next whole
sign-off, together with a mend of the scan clock source in the trunk script.
The mend of the scan clock source, and the top rebuilt with it, are recorded
in ``fal_top-scan-trunk-driver.rst``.

Not checked
-----------

``shift`` and the typical view were not compared for either level, and the
scan ports are left out, as for the top. DRC, LVS, the IR drop, the
simulations and the top's other sign-off checks were not run on the rebuilt
top. Flat timing prints one output hold at an AHB port below zero in
``shift`` at fast (``ahb_hrdata[25]``, -0.018 ns, against -0.005 ns on
record) and does not judge it. Sign-off's output hold there is +0.195 ns.
