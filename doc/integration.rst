Nowata-FAL integration notes
============================

Nowata-FAL is delivered as one hard block, ``fal_top``, of 3.90 mm by 1.99 mm
in IHP SG13G2 (3,898.56 by 1,988.28 um as routed; releases 1.0 and 1.1 are
3,850.56 by 1,969.38 um). It contains four
``fal_site`` partitions and four fail memory SRAMs and needs no logic outside
it beyond the pin front end and an AHB-Lite master. The pin ASIC places two
of these blocks, each with its own clocks and resets. Ports, registers and
their behaviour are in the *Nowata-FAL interface*, and the design in the
*Nowata-FAL specification*.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/fal_top/views``
and those of its partition into ``build/fal_site/views``. At commit 3dc327a,
``make handoff`` writes those of release 1.1 into
``build/eco/build/fal_top/views`` and ``build/eco/build/fal_site/views``, and
``make handoff-1.0`` those of release 1.0. Every build has the same files and
pins. Each timing view is
written in a session of its own for one corner, so its arcs carry the clock
insertion delay of that corner. The block's views are timed on the routed
netlists of both levels with that corner's parasitics (see Timing views
against flat timing below), and the partition's from its routed database. The
constraints for the views leave out the input driving cell, which would
otherwise be counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``fal_top.gds``
     - the block with the partitions and SRAMs merged in
   * - ``fal_top.lef``
     - outline, pins with their layers, routing obstructions and supply pins
   * - ``fal_top_slow.lib``, ``fal_top_fast.lib``, ``fal_top_typ.lib``
     - one timing model per corner: slow (1.08 V, 125 C), fast (1.32 V,
       -40 C) and typical (1.20 V, 25 C)
   * - ``fal_top.v``
     - routed gate-level netlist, with each partition as one cell whose
       netlist is ``fal_site.v``
   * - ``fal_top.spef``, ``fal_top_slow.spef``, ``fal_top_fast.spef``
     - parasitics extracted at nominal RC, and copies with every capacitance
       scaled by 1.12 and 0.88 for the slow and fast corners, because the
       kit's extraction rules hold one nominal model (the partition has the
       same three files)
   * - ``fal_top_func.sdc``, ``fal_top_shift.sdc``
     - constraints of the modes ``func`` and ``shift``, and the same pair for
       the partition

Release 1.1
-----------

Release 1.1 changes what the site counters count, and nothing else that the
chip sees. A CLEAR_COUNTERS now loads each counter of STAT words 1 to 5 with
the event of its own site cycle, where release 1.0 loaded 0 and lost that
event (*Nowata-FAL interface*, section STAT words). Software that compares
word 3 with the records that it reads from the fail memory should follow the
rule given there for an exact comparison. Ports, pins, outline, constraints,
clocks, resets and every latency are those of release 1.0.

The change was made as an ECO on the routed release 1.0 partition. Release
1.0 has no spare cells, so no metal-only change was possible, and the ECO is
an all-layer change inside the partition: 123 new cells stand in sites that
were filled before, 41 cells of the old logic are gone, and the nets whose
pins changed are routed again. Every other cell of the partition keeps its
place, and its pins, outline and clock tree are those of release 1.0. The
top's own cells, wires and vias are exactly those of release 1.0. Only the
four copies of the partition change, so a chip that has placed release 1.0
takes release 1.1 by replacing the block's GDS and views, without a change to
its floorplan or routing. The masks of every layer change inside the
partitions, since the new cells have their own diffusion, poly and contacts.

After release 1.1
-----------------

The layouts after release 1.1 are built afresh from RTL that holds the counter
rule and mends the drain and the reset crossings. They are not a release, and
a chip that takes them changes more than the block's views:

* The block is 48.00 um wider and 18.90 um taller, because each partition
  is 942.24 by 1,508.22 um.
* The drain reads one word per site cycle, so fewer words are lost, and it
  never passes an unread word after END_OF_TEST or an open that drops words
  (the *Nowata-FAL interface*, section Drain deadline).
* ``MBOX`` N reads busy and in reset, and refuses writes, from the fourth
  ``fab_clk`` edge after ``siteN_rst_n`` falls, and a command written before
  that is discarded. After a site reset the site signals that it is ready for
  a command six site cycles after its release, and after ``fab_rst_n`` a
  record FIFO offers its
  first record at the sixth ``fab_clk`` edge (interface, sections Mailbox and
  Resets).
* An overlap of ``siteN_rst_n`` and ``fab_rst_n`` of 20 ns or more empties
  record FIFO N, and a shorter one empties it or leaves it whole (interface,
  section Resets).
* In ``shift`` the site resets are timed against ``scan_clk`` with the scan
  port budget (see Clocks).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Mode
   * - ``site0_clk`` to ``site3_clk``
     - 140 MHz
     - south edge, west end
     - ``func``
   * - ``fab_clk``
     - 100 MHz
     - north edge, centre
     - ``func``
   * - ``scan_clk``
     - 25 MHz
     - west edge, south end
     - ``shift``

All four site clocks and the scan clock enter at the southwest corner, so the
chip's clock routes for them should end there. The site clocks may be
asynchronous to each other and to ``fab_clk``, and each can be stopped and
restarted alone through the ``CTRL`` register. Drive every clock with a duty
cycle close to 50%. The 45% minimum high phase at the gated sinks is met by
the balance of our own tree, starting from 50% at the pin, so any duty-cycle
error at the pin comes out of that margin.

The clocks reach the block's registers up to 5.1 ns after the pin. The Liberty
views give the insertion delay of each corner. At the slow corner they give
3.46 to 3.52 ns for the site clocks and 3.43 ns for ``fab_clk`` at the
smallest pin transition and without OCV derate, 3.68 ns at most with the late
derate of 1.05, as the comparison below takes them. Flat timing reaches
3.73 ns at the registers inside the partitions with the constraints' input
transition (own checks on the release run's build, record
``both-levels-release``). Port budgets
count from the mean clock arrival at the block's port registers, not from the
pin, so the chip must balance its launch and capture clocks for these ports
against that insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget at the block
   * - ``siteN_vec_*``
     - ``siteN_clk``
     - ``func``
     - input valid at most 3.2 ns after the edge
   * - ``siteN_status``
     - ``siteN_clk``
     - ``func``
     - output needs 2.9 ns before the next edge
   * - AHB-Lite inputs and ``fab_rst_n``
     - ``fab_clk``
     - ``func``
     - input valid at most 5.0 ns after the edge
   * - AHB-Lite outputs
     - ``fab_clk``
     - ``func``
     - output needs 4.5 ns before the next edge
   * - scan, vector, AHB-Lite inputs and ``fab_rst_n``
     - ``scan_clk``
     - ``shift``
     - input valid at most 10 ns after the edge
   * - ``scan_out``, status and AHB-Lite outputs
     - ``scan_clk``
     - ``shift``
     - output needs 10 ns before the next edge
   * - ``siteN_rst_n``
     - ``scan_clk``
     - ``shift``
     - release at most 10 ns after the edge, and not before it

Hold at these ports is checked with inputs that change no earlier than the
clock edge at the port registers. Every input is timed with an
``sg13g2_buf_4`` driving it and every output with a 10 fF load.

Timing views against flat timing
--------------------------------

The block's timing views are written from the routed netlists of both levels,
with each partition's own netlist in its place rather than its view, and with
the parasitics that flat timing reads at that corner (capacitance scaled by
1.12 at slow and 0.88 at fast). ``make view-against-flat`` compares every
port of the slow and fast views with flat timing under the same constraints,
the functional SDC without the input driving cell. Setup and hold are the
requirements at an input pin against the clock edge at the clock pin,
clock-to-output runs from that edge to the output pin with the SDC's 0.010 pF
load, and insertion is the latest clock arrival at a register. Every figure is
taken at zero transition at the pins. A row covers the port and clock pairs
of one group (the column Arcs), gives the pair whose view figure is kindest
against flat timing, and passes where that view is kinder by 5 ps at most. A
view is kinder where its figure is smaller, except for early clock-to-output,
where a later figure is the kinder one.

The views' setup and hold include the 5% OCV derates (0.95 early, 1.05 late),
but their clock-to-output and clock tree delays are nominal. The chip's
timing must therefore apply the same derates to the block's delay arcs, as
the view column below does, and leave the block's setup and hold as they are.

The figures below come from ``make view-against-flat``, which runs after
``make handoff``, among the own checks on the release run's build of commit
039a302 (record ``runs/both-levels-release.rst``). Every row passes:

.. list-table::
   :header-rows: 1

   * - Port group
     - Arc
     - Corner
     - Arcs
     - Kindest port (clock)
     - View (ns)
     - Flat (ns)
     - View minus flat (ns)
     - Result
   * - Site vectors
     - setup
     - slow
     - 136
     - ``site0_vec_mask[10]`` (site0_clk)
     - -2.104
     - -2.104
     - 0.000
     - PASS
   * - Site vectors
     - hold
     - slow
     - 136
     - ``site0_vec_mask[3]`` (site0_clk)
     - 2.636
     - 2.636
     - 0.000
     - PASS
   * - Site status
     - clock-to-output late
     - slow
     - 16
     - ``site0_status[0]`` (site0_clk)
     - 5.969
     - 5.964
     - +0.005
     - PASS
   * - Site status
     - clock-to-output early
     - slow
     - 16
     - ``site3_status[0]`` (site3_clk)
     - 5.537
     - 5.536
     - 0.000
     - PASS
   * - AHB inputs
     - setup
     - slow
     - 56
     - ``ahb_hwdata[18]`` (fab_clk)
     - -1.907
     - -1.907
     - 0.000
     - PASS
   * - AHB inputs
     - hold
     - slow
     - 56
     - ``ahb_haddr[0]`` (fab_clk)
     - 2.469
     - 2.469
     - 0.000
     - PASS
   * - AHB outputs
     - clock-to-output late
     - slow
     - 34
     - ``ahb_hrdata[18]`` (fab_clk)
     - 4.424
     - 4.421
     - +0.003
     - PASS
   * - AHB outputs
     - clock-to-output early
     - slow
     - 34
     - ``ahb_hrdata[1]`` (fab_clk)
     - 3.936
     - 3.936
     - 0.000
     - PASS
   * - Resets
     - setup
     - slow
     - 13
     - ``fab_rst_n`` (site1_clk)
     - -0.769
     - -0.769
     - 0.000
     - PASS
   * - Resets
     - hold
     - slow
     - 1
     - ``fab_rst_n`` (fab_clk)
     - 2.506
     - 2.506
     - 0.000
     - PASS
   * - Clock insertion
     - insertion
     - slow
     - 5
     - ``site3_clk`` (site3_clk)
     - 3.680
     - 3.680
     - 0.000
     - PASS
   * - Site vectors
     - setup
     - fast
     - 136
     - ``site1_vec_fail[6]`` (site1_clk)
     - -0.879
     - -0.879
     - 0.000
     - PASS
   * - Site vectors
     - hold
     - fast
     - 136
     - ``site0_vec_fail[1]`` (site0_clk)
     - 1.069
     - 1.069
     - 0.000
     - PASS
   * - Site status
     - clock-to-output late
     - fast
     - 16
     - ``site0_status[2]`` (site0_clk)
     - 2.451
     - 2.450
     - +0.001
     - PASS
   * - Site status
     - clock-to-output early
     - fast
     - 16
     - ``site1_status[2]`` (site1_clk)
     - 2.183
     - 2.183
     - 0.000
     - PASS
   * - AHB inputs
     - setup
     - fast
     - 56
     - ``ahb_hwdata[19]`` (fab_clk)
     - -0.890
     - -0.890
     - 0.000
     - PASS
   * - AHB inputs
     - hold
     - fast
     - 56
     - ``ahb_hwdata[17]`` (fab_clk)
     - 1.010
     - 1.010
     - 0.000
     - PASS
   * - AHB outputs
     - clock-to-output late
     - fast
     - 34
     - ``ahb_hrdata[31]`` (fab_clk)
     - 1.751
     - 1.750
     - 0.000
     - PASS
   * - AHB outputs
     - clock-to-output early
     - fast
     - 34
     - ``ahb_hrdata[5]`` (fab_clk)
     - 1.583
     - 1.583
     - 0.000
     - PASS
   * - Resets
     - setup
     - fast
     - 13
     - ``site1_rst_n`` (site1_clk)
     - -0.480
     - -0.480
     - 0.000
     - PASS
   * - Resets
     - hold
     - fast
     - 1
     - ``fab_rst_n`` (fab_clk)
     - 1.021
     - 1.021
     - 0.000
     - PASS
   * - Clock insertion
     - insertion
     - fast
     - 5
     - ``fab_clk`` (fab_clk)
     - 1.463
     - 1.463
     - 0.000
     - PASS

The views also give ``fab_rst_n`` a hold check against each site clock, which
flat timing does not have, because the constraints cut those paths for hold
and the view writer keeps no exception that names an endpoint. These checks
only make the views stricter. The scan ports are left out, since they are held
by case analysis in ``func``. The shift mode and the typical view are not
compared. Written from the partitions' views instead, the views of commit
2776bf9 were kinder than flat timing in 13 of these 22 rows, by up to 0.113 ns
(record ``runs/fal_top-views-against-flat.rst``).

Front end
---------

The front end must obey the accept bit, ``siteN_status[0]``, as stated in the
*Nowata-FAL interface*, section Clock stop and restart. It drives a vector in
the cycle after an edge at which it sampled accept high, and none after an
edge at which it sampled it low. Every vector sent that way is taken, across
stops, restarts and resets. Accept is low during a site reset, from a stop
request until after the restart, and for a few cycles after each restart. A
front end that ignores accept loses vectors at every stop, and the window
count of that site is wrong until the next ``vec_first``.

Stopping a site
---------------

The host stops site N by writing 1 to bit N of ``CTRL``, and restarts it by
writing 0. No other step is needed, and the other sites are not disturbed.

.. list-table::
   :header-rows: 1

   * - Step
     - Limit
     - RTL
     - Routed, slow and fast
   * - last gated pulse after the write that sets the bit
     - 9 site cycles
     - 6.43 cycles
     - 6.64 and 6.48 cycles
   * - first full gated pulse after the write that clears it
     - 4 site periods
     - 3.46 periods
     - 3.55 and 3.48 periods
   * - high phase of any gated pulse
     - at least 45% of the period
     - 50%
     - 48.9% and 49.6%

The RTL figures come from the stop and restart simulation, the routed ones
from the same case on both levels' routed netlists with delays back-annotated
at each corner (method in record ``both-levels-timed-stop-restart``), both
from the own checks on the release run's build of commit 039a302 (record
``both-levels-release``). The static check of the partition's routed tree
gives 47.9% at slow and 49.1% at fast in the same run.

The stop can be seen in ``siteN_status[1]`` and in bit 1 of the site's status
word 0. Accept (``siteN_status[0]``) falls as soon as the request is
synchronised and rises a few cycles after the restart, so a front end that
follows accept loses no vector. A stopped site still delivers the records in
its record FIFO to the fail memory, because the FIFO's read side runs on
``fab_clk``.

Resets
------

``fab_rst_n`` is the bus's HRESETn. It may assert at any time and must be
released on a ``fab_clk`` edge by the bus system, together with the master.
The block's fabric side then takes a transfer in the first cycle after the
release. The four site resets may assert and release at any time, and the
block synchronises their release on the ungated site clock. A release that
arrives while the site is stopped waits for the restart. What each reset does
alone is given in the *Nowata-FAL interface*, section Resets.

At power-up, assert all five resets together and keep them asserted while
every clock runs, for at least 8 ``fab_clk`` cycles and 8 cycles of each site
clock (*Nowata-FAL interface*, section Resets). The stop
synchroniser and the clock gate control of each site have no reset of their
own. They take the stop bit's reset value over six edges of the site clock,
and until then a site's gated clock may be on or off. The joint resets of the
record FIFOs and status handshakes have no reset either, and the power-up
reset gives them the time they need (*Nowata-FAL interface*, section
Resets).

In mode ``shift`` the resets act straight from their pins, without
synchronisers, so hold every reset deasserted while shifting. A release in
``shift`` must keep to its budget against ``scan_clk`` (see Clocks).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - site and fabric clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every clock root, clock gates forced open

``scan_mode`` is static and selects ``scan_clk`` on every clock root. There
are 22 chains, shifted on the rising edge of ``scan_clk``. Their order and
which registers they hold are listed in the *Nowata-FAL interface*, section
Scan chains. Chain lengths are set by the stitching in placement and can be
read from the netlist of each build.

In ``func`` the chip must hold ``scan_mode`` and ``scan_en`` at 0 and
``scan_in`` static (tied low is simplest), and may leave ``scan_clk`` stopped.
In ``shift`` it holds ``scan_mode`` at 1, ``scan_en`` at 1 while shifting and
every reset deasserted, and drives ``scan_in`` from the tester against
``scan_clk``. The site and fabric clocks are not used in ``shift``. A change of
``scan_mode`` is made only with every clock stopped.

Power
-----

The block has one supply pair, VDD and VSS, on the top level's TopMetal2
stripes, which the LEF shows as its supply pins. The SRAMs' array supply is
joined to VDD inside the block.

The static IR-drop limit is 3% per rail for the block. It is shared as 1.5%
inside each partition, measured from the partition's own supply pins, and 1.5%
at the top, measured from the block's 32 TopMetal2 supply pins with ideal
supplies there. Sign-off measured 0.026% in the partition and 0.050% at the
top (VDD, the worse rail at both levels, release run). The chip's grid up to the block's
supply pins is outside both shares. A chip that counts it into the block's
3% must hold it within the top's share of 1.5% per rail, less the top's own
0.050%, which leaves 1.45% per rail to the chip.

Sign-off's power figure in the run of release 1.0 (commit 833f738, record
``both-levels-release-1.0``) is 136.0 mW for the whole block in mode ``func`` at
the typical corner, on the testbench's sustained workload (``+test=workload``,
175.0 us, in which every site takes a vector each cycle at 140 MHz until the
fail memory is full, and the host then reads it out in bursts). Of this, the
SRAMs and partitions, which sign-off counts as macros, take 127.4 mW; each
partition counts with the 29.95 mW of its own sign-off on its own workload
run.

The block carries no metal fill, and sign-off checked no layer density. Fill
and density are left to chip assembly, which must fill the block's area with
the kit's fill rules together with the rest of the chip.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, west end
     - ``site0_clk`` to ``site3_clk``
   * - South, under partition N
     - ``siteN_rst_n``, ``siteN_vec_valid``, ``siteN_vec_first``,
       ``siteN_vec_fail``, ``siteN_vec_mask``, ``siteN_status``
   * - West, south end
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - North, centre
     - ``fab_clk``, ``fab_rst_n`` and all AHB-Lite ports

Partition 0 is the westmost. Block signals use every layer up to TopMetal1
and the block's grid covers it in TopMetal2, so chip signals must be routed
around the block.

What was not checked
--------------------

Layer density and metal fill were not checked, because the block carries no
fill (see Power). The README lists the open items of the current release and
the runs that made every figure in these notes.
