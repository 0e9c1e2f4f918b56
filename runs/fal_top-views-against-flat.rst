fal_top: hand-off timing views against flat timing
==================================================

The integrator budgets the block from the top's Liberty views, so a view must
never promise more than the block gives. We compared the slow and fast views
of ``fal_top`` with flat timing of both levels, port group by port group, on
the layouts of record (rebuilt unchanged from commit 4b866ab in the branch's
own build folder, the DEF equal to that of the main build).

Views of record
---------------

On commit 2776bf9, ``make handoff view-against-flat THREADS=4`` compared the
views as they were written then, from the routed top with each partition as
its own view. 13 of the 22 rows failed::

    site vectors     hold                   slow     136  site3_vec_mask[5] (site3_clk)    2.184   2.257  -0.073  FAIL
    site status      clock-to-output late   slow      16  site3_status[0] (site3_clk)      5.086   5.192  -0.106  FAIL
    AHB inputs       setup                  slow      56  ahb_haddr[15] (fab_clk)          0.704   0.803  -0.099  FAIL
    AHB outputs      clock-to-output late   slow      34  ahb_hrdata[15] (fab_clk)         3.912   4.025  -0.113  FAIL
    clock insertion  insertion              slow       5  site3_clk (site3_clk)            3.124   3.236  -0.112  FAIL
    site vectors     setup                  fast     136  site3_vec_mask[5] (site3_clk)   -0.742  -0.711  -0.032  FAIL
    site status      clock-to-output early  fast      16  site3_status[0] (site3_clk)      1.936   1.889  +0.046  FAIL
    VIEWS AGAINST FLAT FAIL (13)

Two causes lay in the way the top's views were written. First, the views read
parasitics extracted at nominal capacitance at every corner, while sign-off
and flat timing scale it by 1.12 at slow and 0.88 at fast. The top's clock
tree and port wires were therefore too fast at slow and too slow at fast,
which shows on the paths that stay within the top (vectors and status at the
port registers, the AHB ports). Second, the clock tree delay of a view counts
only the registers that the view's netlist contains. With the partitions
entering as their views, that was the top's own registers, while the
partitions' registers are later. Flat timing in ``func`` at slow (commit
4b866ab, ``make fal_top-flat-all``) shows the gap for site 3::

    skew  site3_clk     0.129 ok   mean 3.066, ... top 38 at 2.985..2.988, u_site3 3051 at 3.028..3.114

Path reports also showed that the views keep the 5% OCV derates in their
setup and hold, but give clock-to-output and clock tree delays at nominal
(early and late tables 4.909 and 4.951 ns for ``site3_status[0]`` where flat
timing reads 4.664 and 5.192). That is the view writer's convention, not a
fault. A chip timer applies its derates to the block's delay arcs, and the
comparison reads the views that way. Timed as one cell in the router's timer
with the functional derates and load (a wrapper netlist run by hand, not kept
in the project), the fixed slow view gives ``site3_status[0]`` 5.1987 ns late
and 4.6637 ns early, and the comparison reads 5.1990 and 4.6640 from the same
tables.

Fix
---

The top's views are now written from both levels' routed netlists and the
same corner-scaled parasitics that flat timing reads
(``flow/fal_top/views.tcl``). The LEF abstract still comes from the routed
database, and the timing views get their supply pins and the outline's area
from it, since the netlists carry neither. The partition's views and all
layouts are unchanged.

On commit 66f9fd1, ``make handoff view-against-flat view-against-flat-bad
check-views check-views-bad fal_top-flat-all THREADS=4`` passed in every
target. All 22 rows pass, the kindest view figure lying less than 0.5 ps from
flat timing.

.. list-table::
   :header-rows: 1

   * - Row
     - Before (view minus flat, ns)
     - After (ns)
   * - Site vectors hold, slow
     - -0.073
     - 0.000
   * - Site status clock-to-output late, slow
     - -0.106
     - +0.005
   * - AHB inputs setup, slow
     - -0.099
     - 0.000
   * - AHB outputs clock-to-output late, slow
     - -0.113
     - +0.003
   * - Resets setup, slow
     - -0.036
     - 0.000
   * - Clock insertion, slow
     - -0.112
     - 0.000
   * - Site vectors setup, fast
     - -0.032
     - 0.000
   * - Site status clock-to-output early, fast
     - +0.046
     - 0.000
   * - AHB outputs clock-to-output early, fast
     - +0.039
     - 0.000

``make view-against-flat-bad`` cuts the setup of ``site0_vec_valid`` in the
slow view by 0.1 ns, and the comparison fails on that row::

    site vectors     setup                  slow     136  site0_vec_valid (site0_clk)     -1.918  -1.818  -0.100  FAIL

The view check of both levels still passes, with the top's insertion at the
smallest pin transition now 3.08 to 3.23 ns for the site clocks and 3.04 ns
for ``fab_clk`` at slow (before 2.97 to 3.14 and 2.97 ns). Flat timing in both
modes at both corners passes with unchanged figures.

Not checked
-----------

The shift mode and the typical view were not compared, and the scan ports
are left out, since case analysis holds them in ``func``. The partition's own
views are still written at nominal capacitance, so they are likely kinder
than the partition at sign-off's slow corner in the same way. They were not
compared, and they no longer enter the top's views. No sign-off was run on
these commits, as they change no layout and the top's views are not read by
sign-off.
