Nowata-FAL specification
========================

Nowata-FAL is a scan fail aligner for a tester pin ASIC in IHP SG13G2. It
serves four devices under test (sites). Every site sends a 16-bit
compare-fail vector and its mask on each cycle of its own 140 MHz site clock.
These are 16 compressed scan-out channels, each interleaving several unload
streams. The block works out which stream, shift position and pattern every
failing bit belongs to, turns each fail into a 32-bit fail record, and merges
the records of the four sites into a fail memory that a host reads over a
32-bit AHB-Lite slave on the 100 MHz fabric clock. The pin ASIC carries two of
these blocks.

The ports and registers, with every outcome where requests meet, are
specified in the *Nowata-FAL interface*. Review findings (DR-01 and so on) are
those of the *Nowata-FAL design review*.

Architecture
------------

The block has two levels. One hardened partition, ``fal_site``, is placed
four times (``u_site0`` to ``u_site3``) in the top, ``fal_top``. The partition
holds the whole site pipeline and the record FIFO. The top holds the port
registers, the record merge, the fail memory, the AHB-Lite slave and the
control registers. Every crossing between a site clock and the fabric clock
happens inside the partition, so each signal on the partition boundary belongs
to one clock domain only. Site signals use the south edge and fabric signals
the north edge.

The following names are fixed, because the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``fal_site`` (partition), ``fal_top`` (top)
   * - Modes
     - ``func`` (functional, any set of sites stopped), ``shift`` (scan shift)
   * - Top clocks
     - ``site0_clk`` to ``site3_clk`` (140 MHz), ``fab_clk`` (100 MHz),
       ``scan_clk`` (25 MHz, mode ``shift`` only)
   * - Partition clocks
     - ``site_clk`` and ``fab_clk`` in ``func``, and in ``shift`` one clock
       ``scan_clk`` defined on both clock ports
   * - Sizing parameter
     - ``STREAMS``, the chain map's capacity, 64 planned, 32 to 96 accepted
   * - Bench figures
     - ``FIGURE site_vector_rate_pct`` and ``FIGURE merge_rate_pct``, printed
       by the workload run

Site pipeline
-------------

The pipeline runs on the gated site clock and takes one vector per cycle
without ever stalling. Its units are listed in the order a vector passes them.

Input stage (``site_input``)
   Registers the vector coming from the top's vector port register and keeps
   the window cycle ``t``, the phase ``k = t mod I``, the position
   ``p = t div I`` and the pattern number. ``I`` is the interleave, a
   configuration register from 2 to ``STREAMS/16`` with a reset value of 4.
   A vector is taken only when it is valid, the site is out of reset and the
   clock runs.

Chain map (``chain_map``)
   Holds each stream's 10-bit length and 2-bit scan domain in flops,
   ``STREAMS`` entries. Stream ``s = 16k + c`` sits on channel ``c``, so each
   channel only needs an ``I``-way lookup by ``k``, which is registered.

Attribution (``attribution``)
   Compares ``p`` with the stream length in the cycle the bit arrives. A
   failing, unmasked bit belongs to the pattern being unloaded when ``p`` is
   below the length and to the next pattern otherwise, because the shorter
   streams have already started to unload the next pattern. The result is
   registered.

Bitmap banks (``bitmap_banks``)
   Two 256x64 single-port SRAMs hold the window as fail bitmaps, pattern ``n``
   in bank ``n mod 2``. Window cycle ``t`` maps to word ``t div 4`` and 16-bit
   lane ``t mod 4``, so a bank holds a 1,024-cycle window whatever the
   interleave. The first write to a clean word enables all 64 mask bits and
   writes the lane's fail bits as ones and every other bit as zero. Later
   writes to that word set ones under the lane's fail bits only. We therefore
   need neither a read-modify-write nor a clearing pass. The 64-bit write data,
   mask and address are registered at the SRAM pins. This is the hardest unit
   of the partition.

Drain (``drain``)
   Takes a word of pattern ``n`` once its last lane's write has reached the
   SRAM, reads only dirty words, and clears the word's flag in the cycle its
   read is issued. Writes have priority on the SRAM port. A word that misses
   its deadline (see `Dirty flags and the drain deadline`_) is counted as
   lost and reported in a loss record and a counter. It is never merged with
   a later pattern. The drain reads up to one word per site cycle, the
   window-opening cycles included (see `Drain rate`_).

Tagger (``tagger``)
   Turns each set bit back into stream and position with the interleave in
   force, adds the stream's domain from the chain map and the
   launch-on-capture pulse from the capture table, and builds the 32-bit
   record, one per site cycle. Bits 31:30 are left for the site number. The
   drained words wait in three word slots.

Record FIFO (``record_fifo``)
   An asynchronous FIFO in the 256x32 two-port SRAM, written on the gated site
   clock (port A) and read on ``fab_clk`` (port B), with Gray pointers and an
   eight-entry queue of flops on the read side that feeds ``rec_valid`` and
   ``rec_data``. Its records survive a reset of either domain alone (see
   `Record FIFO across resets`_).

Clock control, reset, mailbox and status
   ``site_clock_ctrl`` drives the site clock gate and the accept status (see
   `Clock stop and restart`_). ``site_reset`` holds the reset synchroniser
   (see `Resets`_), and ``joint_reset`` decides the joint reset of the record
   FIFO and the status handshake (see `Record FIFO across resets`_).
   ``cfg_mailbox`` carries configuration commands from the fabric side, and
   ``site_status`` returns counters and state to it.

End of test is the mailbox command END_OF_TEST, which treats the partial
next-pattern bitmap as complete and drains it.

SRAM timing
~~~~~~~~~~~

The SRAM outputs are registered at the pins, and nothing else happens in that
cycle, because their clock-to-output time takes most of the period.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock-to-output, slow corner
     - Period
     - Left for wire, setup, uncertainty and skew
   * - 256x64 bank
     - 5.15 ns
     - 7.142 ns
     - 1.99 ns
   * - 256x32 two-port, read on ``fab_clk``
     - 5.25 ns
     - 10 ns
     - 4.75 ns
   * - 512x64 fail memory
     - 6.42 ns
     - 10 ns
     - 3.58 ns

The figures are the lightest-load entries of the kit's slow-corner Liberty
tables, which are characterised at the slow, typical and fast corners. At
heavier loads they rise by about 0.3 ns. After 0.2 ns of setup uncertainty
and up to 0.6 ns of skew, a bank read leaves under 1 ns, which is enough for a
register beside the pins and nothing more. The two-port SRAM is read on the
fabric clock and has more room, but its output is registered at the pins too,
so that the read queue's selection and the partition's output flop get a
cycle of their own. In the fail memory the access and the 4.5 ns output budget
cannot share a cycle (see `Fail memory read-ahead`_).

Top
---

Port registers (``site_port_regs``)
   One set per site, on the ungated site clock, in the south band under each
   partition. They register every vector input and status output. They are
   needed because port budgets count from the mean clock arrival at the top's
   own registers, and the partition's registers are not visible at the top.
   The partition's synchronised site reset clears the status register, so
   accept falls as soon as a site reset asserts.

Merge (``merge``)
   Takes one record per fabric cycle from the four partitions in round-robin
   order. Each site's records land in a two-entry buffer over its partition,
   and the merge writes from the buffer heads, so changing sites costs no
   cycle. It fills in the site number.

Fail memory (``fail_memory``)
   Packs the merged records two to a 64-bit word over four 512x64 SRAMs,
   striped word by word, 4,096 records as a circular buffer. Each record is
   written on its own, as a half-word under the bit mask, so ``FM_WPTR`` moves
   with every record. When the memory is full the merge waits and the sites'
   FIFOs fill.

AHB-Lite slave and registers (``ahb_slave``, ``control_regs``)
   Give the register map, the fail memory window, the stop bits and the
   mailboxes. HRDATA, HREADYOUT and HRESP come from flops. A mailbox counts as
   busy from the address phase of the write that it accepts.

Fail memory read-ahead
~~~~~~~~~~~~~~~~~~~~~~

The host must be able to empty one record per fabric cycle, which is the merge
rate (review finding DR-01). A read straight from the SRAMs cannot give that,
because 6.42 ns of clock-to-output and the 4.5 ns output budget add up to more
than the 10 ns period. Sequential reads are therefore served from a read-ahead
buffer, and we size it as follows.

At one record per cycle the host uses up a 64-bit word every two cycles, so it
comes back to the same SRAM every eight cycles. A fetch takes two cycles
(address register, then the SRAM output register). A merge write can hold a
fetch off for at most two cycles, because consecutive records fill the two
halves of one word in one SRAM and the merge then moves on to the next SRAM.
A refill therefore needs at most four cycles. With one output register per
SRAM (four words, eight records) a register is refilled while the host reads
the other three words, which gives six cycles, so the buffer covers the
worst case with two cycles to spare. Three words would leave no margin.

A merge write has priority over a fetch from the same SRAM. A merge write that
hits a word held in a read-ahead register also writes the held copy.
Otherwise a host that reads right behind the merge would get the old half of a
word that was fetched before its second record was written (review finding
DR-16). Any other read of the window, NONSEQ or SEQ that does not follow on,
reads all four SRAMs in the cycle after its address phase and takes two wait
states.

Dirty flags and the drain deadline
----------------------------------

In window ``n+1`` the next-pattern bits are pattern ``n+2`` and go to bank
``n mod 2``, the bank that still holds whatever of pattern ``n`` the drain has
not read. One dirty flag per word cannot tell these two patterns apart
(review finding DR-12). Each bank therefore has a dirty flag per word for the
pattern it holds, and one more set of 256 next flags marks the words that the
open window has written with next-pattern bits. Only one bank takes
next-pattern bits at a time, so one set serves both, 768 flags in all.

* A next-pattern write to a word whose pattern ``n`` bits are still undrained
  is that word's deadline. The word is counted as lost and its dirty flag
  dropped, and the write goes ahead as a first write under the next flag.
* When a window opens, whatever remains of the pattern two back in that bank
  is counted as lost and dropped, and the next flags become the bank's dirty
  flags. A word that window ``n+1`` never touched therefore still meets its
  deadline when window ``n+2`` opens.
* END_OF_TEST opens no window, so nothing is dropped. The drain first finishes
  the pattern two back in the bank of the next pattern, and then the next
  flags become that bank's dirty flags and the next pattern drains.

As an example, take ``I = 4`` and all lengths 256, so that a window is 1,024
cycles and no bit goes to the next pattern. Pattern ``n`` fails in word 200
(``t`` from 800 to 803). The drain may read that word from shortly after
``t = 803`` of window ``n`` until window ``n+2`` opens, which is more than a
whole window of 1,024 cycles. If the record FIFO and the fail memory stay full
for all that time, the word is counted lost when window ``n+2`` opens, and a
fail of pattern ``n+2`` in word 200 is then written as a first write, with no
bits of pattern ``n`` left in it.

Drain rate
~~~~~~~~~~

A word read in cycle ``N`` has its address in the bank's port register in
``N + 1``, its data at the SRAM output in ``N + 2`` and in the read register
in ``N + 3``. When the tagger is free, it picks the word's first bit straight
from the read register in ``N + 3``. A word of one record then leaves the
tagger in that cycle (``word_done``), and ``word_done`` goes straight to the
drain's issue, so the drain may read the next word in the same cycle. To read
one word per cycle the drain must therefore allow three words between the
read and ``word_done``. It counts them, and the tagger can hold three words,
because words in flight cannot stop when the record FIFO is full or a word
holds several records. These are the active word, which is either a word
with records still to write or a whole word that waits for the FIFO, and a
queue of two.

The cursor keeps that pace as follows:

* It moves to the next group that holds a flag in the cycle that reads the
  last word of its group, using the search over the groups registered a
  cycle earlier.
* A window-opening cycle reads the pattern that the open keeps (the current
  one, or the next one after END_OF_TEST). The older pattern is not read in
  that cycle, because the cycle is its deadline.
* When the older pattern runs out, in the cycle of its last read, the cursor
  starts the current pattern at its lowest flagged group within the limit,
  and at an open it goes to the lowest flagged group of the pattern that
  becomes the older one.
* The registered search misses the words that the previous cycle and the
  present one write. Their groups are added, which the limit gives, because
  a vector writes the word at the limit. The cursor therefore reaches a
  word's group by the cycle in which the word completes. After END_OF_TEST's
  close the limit is 256, so the group of the close's own write comes from
  the limit registered with the search instead.
* An open moves the registered groups as it moves the flags. The bank that
  takes the next flags takes their groups, and a bank that the open clears,
  like the next flags, has none. A search a cycle late therefore never sees
  words that an open has dropped, and never sends the cursor past an unread
  word of the pattern that took their bank.

The drain therefore waits only for the bank's writes and for a full tagger,
except where the search, a cycle late, has not yet seen a change: words lost
to next-pattern writes, END_OF_TEST's close and window opens. The
*Nowata-FAL interface*, section Drain deadline, states the drain and its
record stage exactly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Drives
   * - ``site0_clk`` to ``site3_clk``
     - 7.142 ns
     - southwest corner
     - port registers and partition of one site each
   * - ``fab_clk``
     - 10 ns
     - north edge, centre
     - top logic and the fabric side of every partition
   * - ``scan_clk``
     - 40 ns
     - southwest corner
     - every register, mode ``shift`` only

Site clock trunks
~~~~~~~~~~~~~~~~~

Each site clock enters at the southwest corner, passes a clock mux behind a
wrapper (functional clock or ``scan_clk``, selected by ``scan_mode``), and
runs on a trunk of placed buffers along the south band to the clock pin in the
middle of its partition's south edge. The pin of partition 3 lies about
3.3 mm from the corner, and buffers along the trunk keep the delay and the
edge rate of that wire in hand ([CTS]_, on buffers in the clock network). The
trunks are the global part of the distribution and are placed by our own
scripts, while the trees inside each partition and the port register branches
are left to clock tree synthesis ([CTS]_, on global and local clock
distribution).

A symmetric tree from the centre of the die, such as an H-tree, would first
have to carry every clock from the corner to the centre ([CTS]_, on symmetric
H-tree and X-tree distribution). We build all four trunks to the delay of the
far one instead, padding the near ones, so that the four partition pins see
their clocks within 0.3 ns of each other. A clock mesh would reduce skew
further, but at a power and capacitance cost that our 0.6 ns skew limit does
not call for ([CTS]_, on mesh architectures).

Clock budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Top pin to partition pin (mux and trunk)
     - 2.4 ns
   * - Partition pin to any sink
     - 2.7 ns
   * - Top pin to any sink
     - 5.1 ns
   * - Skew between any two registers of one domain, across both levels
     - 0.6 ns
   * - Spread of the four partition pins
     - 0.3 ns

The 5.1 ns limit from the top pin is the sum of the two level budgets,
2.4 ns + 2.7 ns. The routed trunks give 1.60 to 1.67 ns at the partition pins
at slow (record *fal_top-clock-trunks*). In synthesis and in the
partition's constraints these delays are estimated latencies, and after
clock tree synthesis they are propagated ([CTS]_, on insertion delay and
latency).

The four partition pins must agree within 0.3 ns because one partition, with
one timing view, serves all four sites. The top builds every port register
branch and checks every boundary against that one internal latency. In mode
``shift`` all four trees carry ``scan_clk`` as one clock, and the spread
between partitions then counts against the sign-off window.

Skew across the levels
~~~~~~~~~~~~~~~~~~~~~~

The skew we limit is the largest difference in arrival over all registers of a
domain, the global skew ([CTS]_, on clock skew). It is balanced register to
register across both levels, not pin to pin. The branch that clocks a site's
port registers is tapped at the partition pin and given the partition's
internal latency, so that the port registers sit at about 5.1 ns like the
partition's own registers. Clocked straight off the trunk they would sit at
about 2.7 ns, 2.4 ns ahead of the partition's registers, which is four times
the skew limit and a 2 ns hold miss into the partition (review finding DR-10).
The padding on that branch is built from the same clock buffers as the
partition's tree, so that both scale alike between the slow and fast corners.
The internal latency is taken from the partition's Liberty view, which is
written from the routed partition.

The fabric clock enters at the north edge, passes its own scan mux and clocks
the top's logic and the four partitions' fabric pins. The top's fabric tree is
built to the partitions' internal fabric sinks, using the insertion delay that
the partition views give. Inside the partition the fabric tree is built to the
same insertion as the site tree, which matters in mode ``shift`` (review
finding DR-11).

We do not use useful skew. It would relax setup on one side of a register at
the cost of hold on the other ([CTS]_, on useful skew), and our tight paths
sit at the partition boundary, where hold across two levels and two corners is
the harder check.

Scan clock
~~~~~~~~~~

In mode ``shift`` the scan clock enters at the southwest corner. Every root
carries it, through the site muxes next to the corner and through a matched
path to the fabric mux at the north edge. The sign-off window for port
registers is 3% of 40 ns, 1.2 ns around the mean, and the path to the fabric
mux is matched so that every register sees ``scan_clk`` within it. The
project's flat timing script checks each domain's skew across the levels at
both corners and in both modes.

Clock stop and restart
----------------------

Inside the partition the site clock splits into an ungated branch and one
latch-based clock gate (``sg13g2_slgcp_1``, test enable on ``scan_en``). The
ungated branch clocks the synchronisers, the clock control and the reset
synchroniser. The gate feeds everything else, the SRAM port A clocks
included. Because the gate's latch only passes its enable while the clock is
low, it never truncates a pulse. Gating a stopped site's tree at its root also
saves most of its clock power, which is a large share of the active power of a
clock network ([CTS]_, on the power of the clock network).

The stop request is a level from a fabric register (``CTRL`` bit N), passed
through a two-flop synchroniser on the ungated clock. The synchroniser output
drops the accept status at once, and a four-stage shift register on the
ungated clock closes the gate after a fixed delay. The delay covers the round
trip of the accept status and of the vectors that are already on their way.
With S the ungated edge at which the synchroniser output rises, the stop
proceeds as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S-1
     - the first synchroniser flop takes the request
   * - S
     - the synchroniser output rises and accept drops
   * - S+1
     - the partition's status register holds accept = 0
   * - S+2
     - the top's status port register holds 0, while the front end still
       samples 1 and drives one more vector
   * - S+3
     - the front end samples 0, and its last vector enters the top's vector
       port register
   * - S+4
     - that vector enters the partition input register, the last gated edge
   * - S+5
     - the first suppressed edge

The request reaches the first flop a wire delay ``d`` after the ``CTRL`` bit is
set. The flop takes it at the first edge at least its setup time later, which
is at most one period plus ``d`` plus the setup time. The last gated edge then
comes at most six periods plus ``d``, the setup time and the skew after the
request. With ``d`` bounded at 4.0 ns (see below), 0.2 ns of setup and 0.6 ns
of skew between the synchroniser and the gated sinks, that is 6.7 periods,
about seven cycles against the limit of 9. A late resolution of the first flop
cannot add a cycle to the worst case, because it only happens when the request
arrived just before an edge.

On a restart the gate opens straight from the synchroniser output. With R the
edge at which the output falls, the enable rises after R and the latch passes
the edge at R+1. The first full pulse therefore comes at most three periods
plus ``d``, setup and skew after the request, 3.7 periods with the figures
above, against the limit of 4. For the restart to hold, ``d`` + setup + skew
must stay below one period, so ``clk_stop_req`` gets its own bound of 4.0 ns
from the ``CTRL`` register's clock edge to the first synchroniser flop. The
top takes 3.0 ns of it, which is the partition's input budget, and the
partition 1.0 ns (review finding DR-17). The general bound of one site period
for crossings is not enough here.

Accept rises only once the closing shift register has emptied, four edges
after R. The gate can close only at an edge where the request has also been in
the last stage of the shift register, and accept has then been low for all
four edges in between, so every vector sent before accept fell has been taken.
Without this rule a stop request that follows a restart within the closing
delay would find the old request in the last stage and close the gate on
vectors already on their way (review finding DR-15).

The synchroniser and the gate control have no reset at all. A fabric reset
clears the ``CTRL`` bit, and that reset value passes through the synchroniser
and the shift register on the ungated clock like any other request, so no
reset can move the gate enable between edges and cut a pulse short (review
finding DR-14). A fabric reset therefore restarts a stopped site within the
restart bound. A site reset neither starts nor stops the clock (review
finding DR-07). The high phase at every gated sink must stay at 45% of the
period or more, which the rise and fall balance of the tree decides.

Resets
------

Each site reset asserts asynchronously and is released by a two-flop
synchroniser on the ungated site clock. A third flop, also on the ungated
clock, passes the release on only while the gated clock runs, so a release
that arrives during a stop waits for the restart. The synchronised reset drives
a buffered tree to about 4,000 flops and must meet recovery within one
period. The release flops are balanced leaves of the tree, never clocked at its
root, so that removal also holds at the fast corner.

.. list-table::
   :header-rows: 1

   * - Recovery at slow (per period)
     - ns
   * - Period
     - 7.142
   * - Setup uncertainty
     - -0.2
   * - Skew, release flop late against a sink early
     - -0.6
   * - Clock-to-output of the release flop
     - -0.4
   * - Recovery time of the sink flop, at a slow reset edge
     - -0.8
   * - Left for the reset tree
     - 5.1

A tree to 4,000 flops at a fanout of about ten needs four levels, plus buffers
on about 1.4 mm of wire. We planned 2 to 2.5 ns for it at slow, which would
leave more than 2.5 ns of recovery margin. Sign-off's slack check times
recovery and removal at every reset flop, in both modes at the slow, typical
and fast corners, and it passed at both levels on the layouts of record
(record *both-levels-delivered*). No record gives the margin of the site
reset tree as a figure of its own.

Removal is the hold check of the same path at the fast corner. The release
must arrive after the capturing edge at the latest sink plus the removal time
(about 0.03 ns) and the hold uncertainty (0.05 ns). With the release flop a
leaf like the sinks, the reset tree and the flop's 0.13 ns clock-to-output
only have to cover the leaf-to-leaf skew, and hold repair can pad the tree out
of the recovery margin. A release flop at the root of the tree would start
about one insertion delay (over 1 ns at fast) ahead of the sinks, and the
short branches of the reset tree would then fail removal.

The fabric reset follows the AHB-Lite convention for HRESETn. It asserts
asynchronously and is released synchronously to ``fab_clk`` by the system, so
the slave and the partitions' fabric side leave reset on the same edge as the
bus master (review finding DR-08). Its release is timed from the pin with the
AHB-Lite input budget of 5.0 ns, which leaves 4.7 ns for the fabric reset tree.

A site reset reaches no flop on ``fab_clk`` directly. The raw pin clears
only the site's own reset synchroniser and release flop, and the joint reset
(below) takes it as data. The fabric side learns of a site reset through a
two-flop synchroniser of the synchronised site reset, whose output is
``site_in_reset``. Every fabric decision that depends on it therefore changes
only at ``fab_clk`` edges: the mailbox's busy bit and handshake, the AHB
slave's ERROR for a mailbox write, and whether the STAT copy is shown. The
mailbox's ready synchroniser has no reset either. Until the fabric has seen
the reset, two or three edges late, it can still launch a request on the
ready that the site had before. The site therefore waits six site cycles after
its release before it raises ready again. By then such a request has reached
its synchroniser, so the site sees it high and waits for it to fall instead of
taking a command that was written before the reset. The first command after
a site reset can therefore wait a little longer than others (the interface
gives the bounds). A snapshot of the status
counters that the reset tore reaches the fabric's copy through a synchroniser
of the same length as ``site_in_reset``, and never earlier than the edge that
hides the copy.

In mode ``shift`` the site resets, and the joint resets described below, are
taken from their pins, bypassing the synchronisers. A site reset then clears
every reset flop of its partition, and through ``site_rst_sync_n`` the top's
port registers of that site, straight from the pin, so its release is timed
against ``scan_clk`` like that of ``fab_rst_n``. The chip releases it no
earlier than the scan clock edge at the block's registers and at most 10.0 ns
after it (*Nowata-FAL integration notes*, section Clocks). At the partition
pin the budget runs from 0.2 ns before the partition's mean clock edge to
11.0 ns after it. The 1.0 ns above the chip's budget is for the top's path to
the pin. The 0.2 ns below it is there because the partition's two clock pins
hang on separate branches of the top's scan clock, which the partition alone
takes as one clock.

Recovery and removal of the site resets are therefore timed in both modes at
every flop that they clear. The partition's own sign-off times them from its
pin against that budget, the joint reset flops of the record FIFO and the
status handshake included. The top's sign-off sees a site reset only as far
as the partition pin, because the partition's timing views are written from
its functional constraints and hold none of the bypass. Flat timing of both
levels in mode ``shift`` therefore times each site reset from the top pin to
every flop that it clears, in the partition and at the top, and holds its
release at the partition pin to the partition's budget. ``fab_rst_n`` acts
from its pin in ``shift`` too, and has the same checks. Its budget at the
partition pin runs from 0.1 ns after the edge, as for the other scan inputs,
because it also reaches a synchroniser of the joint reset as data, to 13.0 ns,
which leaves 3.0 ns for the top's fabric reset tree. The *Nowata-FAL interface*, section Resets, states what
each reset does alone.

Record FIFO across resets
~~~~~~~~~~~~~~~~~~~~~~~~~

Records already in the FIFO must survive a reset of either domain alone. The
pointers and the read queue are cleared only by a joint reset, and a reset of
one domain alone resets only its own producer or consumer (review findings
DR-09 and DR-13). A fabric reset alone clears ``rec_valid`` and then offers
the head of the queue again, because a pop that met the reset may have left
``rec_data`` half loaded. The status handshake that carries the STAT words to
the fabric side shares the joint reset.

Both sides must agree on the joint reset for an overlap of the two resets of
any length. A reset made by combining the two pins and synchronising it on
each side does not do that. A short overlap gives a runt pulse that can clear
one side's synchroniser and not the other's, and a write side cleared alone
lets the read side fetch stale slots all the way round the pointer space. We
therefore decide it in one place, ``joint_reset``, on the ungated site clock,
which runs during every reset:

#. Two-flop synchronisers sample both pins, and a request flop rises at the
   first edge at which both read low.
#. The request passes a synchroniser to ``fab_clk``, whose output clears the
   fabric side and goes back through another synchroniser as the acknowledge.
#. The site side is cleared once the acknowledge is high and the request has
   stood for six site cycles. The request stands until then, however short the
   overlap was, and falls once the pins no longer both read low.
#. The site side is released one site cycle after the request falls, and the
   fabric side when it sees the request fall.

A new request can rise as soon as the previous one has fallen, while the
acknowledge of the previous round may still be high. The six cycles cover that
case, because by then the fabric side has taken the new request, two fabric
edges and at most 7.0 ns of wire after it rose. No flop of the decision has a
reset, because a reset of one side alone must not move them. With both pins
low each of them takes a known value within a few cycles, whatever its start,
so the power-up reset settles them, and so does a four-state simulation.

The fabric side is cleared first because each side reads the other's pointer.
A read pointer cleared first only makes the write side overstate the FIFO's
fill, and the write side holds its records from the request on anyway. A
write pointer cleared first would show the read side fewer records than it
has already fetched, and it would fetch stale slots. Neither side leaves the
joint reset before both have been cleared, so each then sees the other's
pointer at 0 or counting up from it.

The decision needs both pins low at one site clock edge with their setup and
hold. One site period plus the largest difference of the two pins' delays to
the synchronisers, which the constraints bound at 10 ns, always gives that,
and the interface states 20 ns. The fabric side is cleared at most three site
edges and three fabric edges after the overlap begins, and the site side six
site edges after the decision or once the acknowledge is back, whichever is
later. Since the decision can come up to three site edges
after the fabric reset's release, the read side waits until the fifth fabric
edge after that release before it offers a record, so nothing of a FIFO that
is about to be emptied reaches the merge. The decision falls at most one site
edge after the site's own release, long before the site's first record after
it can reach the FIFO, and that record waits until the site side has been
cleared, so no record written after the release is lost.

Pushes and pops reach the pointers only through two flops that are reset with
the pointers alone. The records travel beside the push bits in flops without
reset. An asynchronous reset of one side can then make one push or pop land a
cycle early or late, but it cannot change a pointer between edges, so no
pointer is torn and no record is split from its push. The two cycles of delay
are covered by counting pushes in flight when the write side computes full,
and by the eight-entry read queue, which keeps one record per fabric cycle
flowing while pops pass the two flops. The FIFO holds 256 records plus the one
on offer.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched in placement
order after the first global placement. Each partition has three chains on its
site clock root and one on its fabric root. The top adds one chain per site
for its port registers and two for its fabric registers, 22 chains in all (see
the *Nowata-FAL interface*, section Scan chains). A chain never crosses from
one clock root to another and never ends on the first stage of a
synchroniser. ``scan_en`` gets a buffer tree of its own. In mode ``shift`` the
gates are forced open by ``scan_en`` and every root carries ``scan_clk``.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 1.6 tall to 1 wide at 53% utilisation, and its outline is
computed from the synthesized area by the floorplan script. We plan it from
the estimate of 16,000 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - About 4,000 flops at 49 um\ :sup:`2` (``sg13g2_dfrbpq_1``)
     - 196,000
   * - About 12,000 other cells at 7.5 um\ :sup:`2` on average
     - 90,000
   * - Scan flops, 14.5 um\ :sup:`2` more per flop
     - 58,000
   * - Repair and clock buffers, 17%
     - 58,000
   * - Cells placed
     - about 400,000
   * - Two 256x64 banks, 784.48 x 118.78 um each
     - 186,361
   * - One 256x32 two-port SRAM, 702.83 x 136.97 um
     - 96,267
   * - SRAMs
     - 282,628
   * - Core at 53%, (400,000 + 282,600) / 0.53
     - 1,288,000

With the core 1.6 times as tall as it is wide, the width is
``sqrt(1,288,000 / 1.6)`` = 897 um and the height 1,436 um (380 rows of
3.78 um). A margin of ten sites and two rows brings the outline to about
907 um by 1,452 um on the cell estimate.

The floorplan script makes the same computation on the synthesized netlist.
At ``STREAMS`` = 64 synthesis gives 352,990 um\ :sup:`2` of standard cells
with 3,776 flops. Scan adds 14.52 um\ :sup:`2` a flop (54,828 um\ :sup:`2`)
and repair and the clock tree 11.4%, so the placed cells are estimated at
454,308 um\ :sup:`2`. With the SRAMs' 282,628 um\ :sup:`2` the core at 53%
is 1,390,445 um\ :sup:`2`, or 932.2 um by 1,491.6 um, which snaps to 932.64
um (1,943 sites) by 1,493.10 um (395 rows). The margins of 4.80 um and 7.56
um bring the outline to 942.24 um by 1,508.22 um, 1.60 to 1 and 1,421,105
um\ :sup:`2`. The outline goal of the partition is 1,390,000 um\ :sup:`2`,
which this outline misses by 2.2%. The tagger's two queued words, which the
drain needs to read one word per site cycle (section Drain rate), cost about
14,600 um\ :sup:`2` at synthesis, and no design that keeps the drain's rule
was found without them (record *fal_site-drain-rate* in ``runs/``). Routed,
the partition holds 462,073 um\ :sup:`2` of cells, which with the SRAMs
fills 53.5% of the core.

The banks fix the minimum width. A bank is 784.5 um wide, it needs a 10 um
halo on each side, and the wiring between the south band and the bank band
has to pass it in a column of about 8 um on each side, on Metal2 and Metal4,
because the SRAMs block Metal1 to Metal4. The core can therefore be no
narrower than about 820 um, 830 um with its margins. A core of 820 um by
1,312 um is 1.08 mm\ :sup:`2`, which at 53% holds 570,000 um\ :sup:`2`, so
the cells must come to about 290,000 um\ :sup:`2` placed or more for the
outline to keep its aspect. If the first synthesis gives much less,
``STREAMS`` is raised first within its accepted range, and the banks are
turned upright only if the outline still does not fit.

From south to north the partition holds:

#. bank 1 against the south edge, turned MX so that its pins face north,
#. a band with the input stage, the chain map, the attribution, the bank
   write and read registers, the dirty flags and the drain,
#. bank 0 in R0 with its pins facing south into that band,
#. the tagger and the FIFO write side,
#. the two-port SRAM against the north edge in R0 with its pins facing south,
   and the fabric-side logic and north-edge pins in the column beside it.

The site pins on the south edge reach the band through the columns of about
75 um on each side of bank 1. The logic shares the height that the SRAMs leave
as 55% for the band between the banks and 45% for the tagger band. The plan
first put the input stage, chain map and attribution in a band of their own
under bank 1. That layout overflowed in global routing, because the dirty
flag and drain logic then split across bank 1 and about 635 nets had to pass
the two narrow channels beside it, where 334 tracks exist (DR-18 in the
*Nowata-FAL design review*). With the input logic between the banks, every
bank-related net stays in one band.

All SRAM
pins are on Metal2 along one long edge, so the macros stay in R0 or MX, where
Metal2 meets them in its preferred direction. Signals use Metal1 to Metal5.
The grid uses Metal5 stripes, which also cross the SRAMs' Metal4 supply pins,
and TopMetal1, which carries the partition's supply pins.

Top die
~~~~~~~

The top places the four partitions in R0 in one row, west to east, with plain
channels of at most 30 um (29.76 um as placed) between them, above a south
band for the port registers, the trunks and the port buffers. Above the
partitions a logic band holds each site's record buffer over its partition,
the merge and the registers. The four 512x64 SRAMs sit along the north edge in
R0 with their pins facing south into that band, two on each side of a gap of
about 540 um that holds the AHB pins and the slave.

.. list-table::
   :header-rows: 1

   * - Direction
     - Items
     - Size
   * - Width
     - 4 partitions of 907.2 um and 3 channels of 29.8 um
     - 3,718 um
   * - Height
     - south band 79.4 um, partition 1,451.5 um, logic band 170.1 um, SRAM
       row 191.3 um
     - 1,894 um (501 rows)

With a margin of about 20 um on each side the die comes to about 3.76 mm by
1.93 mm on the estimated partition outline. The south band (21 rows) takes
the four trunks and 38 port registers per site with their hold buffers. The
logic band (45 rows) and the SRAM row gap have far more area than the top's
own cells need. Their height is set by the wiring from the partitions' north
pins to the merge and from the merge to the four SRAMs. Top signals reach up
to TopMetal1, and TopMetal2 stripes join the partitions' TopMetal1 supply
pins.

The floorplan script derives the die from the partition and SRAM abstracts.
Four partitions of 942.24 um and three channels of 29.76 um make a core
3,858.24 um wide. The south band of 79.38 um, the partition's 1,508.22 um,
the logic band of 170.10 um and the SRAM's 191.34 um add up to 1,949.04 um,
which rounds up to 516 rows (1,950.48 um). Margins of 20.16 um and 18.90 um
bring the die to 3,898.56 um by 1,988.28 um, 7,751,429 um\ :sup:`2`, which
misses the top's outline goal of 7,600,000 um\ :sup:`2` by 2.0% because each
partition misses its own.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail applies to the block as a whole. The
drops of the two levels add, so the limit is shared as 1.5% in the partition,
measured from its TopMetal1 supply pins, and 1.5% at the top, measured from
the block's supply pins to the partition pins.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - SRAMs
   * - ``fal_site``
     - 16,000 each, 64,000 for four
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist, 1 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``fal_top`` own logic
     - 9,000
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - Total placed
     - 73,000
     - 16

Flops dominate the site. At 64 streams there are about 770 in the chain map,
768 bitmap flags, 280 bank write registers, about 400 in the record FIFO and
its read queue, and 250 in counters and snapshots. ``STREAMS`` is set at the
first synthesis to come nearest 16,000 cells per site. The SRAMs' BIST pins
are tied off and their ``A_DLY`` and ``B_DLY`` pins tied high.

The ``cells`` setting of each level's sign-off limits is a ceiling, not a
restatement of the estimate. It is set at twice the estimate (32,000 for the
partition and 18,000 for the top's own logic), because synthesis settings
alone move a count by half, and sign-off's size check bounds the synthesized
count at 1.5 times that setting.

Synthesis gives more partition cells than estimated at every accepted
``STREAMS`` value (18,272 at 32, 21,339 at 96, record
*fal_site-first-synthesis*). We keep 64, because the interleave register
resets to 4 and must lie within 2 to ``STREAMS/16``, and 64 is the smallest
value at which that reset value is legal. In the first synthesis the cells
above the estimate sat in the bitmap banks (8,920 cells, with 768 dirty and
next-pattern flags and their update logic), the chain map (3,723) and the
record FIFO (1,667, with the joint-reset push and pop stages and the read
queue). The planned sizes are therefore the synthesized ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
   * - ``fal_site``
     - 22,845 (``STREAMS`` = 64)
     - 28,821
   * - ``fal_top`` own logic
     - 4,410
     - 8,252
   * - Whole block, flat
     - 95,790
     - 123,536

Placed cells include scan, the clock tree, repair buffers and tap cells. Sign-off
counts 21,422 logic cells in the partition, with buffers and ties aside. The figures are those of sign-off on the layouts of both levels in
record *both-levels-drain-search*.

Release 1.1 ECO
---------------

Release 1.1 changes one rule of the site counters: a CLEAR_COUNTERS loads
each counter of STAT words 1 to 5 with the event of its own site cycle, and
sets status bit 3 when a word is lost in that cycle. Release 1.0 cleared them
to 0 and so lost that cycle's event (*Nowata-FAL interface*, section STAT
words). Release 1.1 is built at commit 3dc327a, where the change is a patch in
``eco/`` that the build applies to a copy of the project in
``build/eco/tree``, and the layout change is an ECO on the routed release 1.0
partition. The RTL of later commits holds the counter rule, and both levels
are laid out from it, so ``eco/`` and the ECO stage (``tools/eco.mk``) stand
outside their build and run at that commit only. Release 1.0 has no spare
cells, so the ECO places new cells in free sites and routes on all layers. It
moves no cell of release 1.0.

At commit 3dc327a we find and replace the changed logic in four steps, each a
stage of ``make eco``:

1. The patched RTL is synthesized with the settings of release 1.0.
2. An equivalence check compares the release 1.0 netlist with the new one,
   register by register. Every point that differs must be a register's data
   input. It finds 19 registers: bit 0 of the vector, fail-record,
   unframed and overrun counters, bits 4:0 of the fail counter, bits 8:0 of
   the lost-word counter, and the loss bit. The higher counter bits keep
   their function, because a one-bit event changes only bit 0 of what a
   clear loads.
3. The next-state cone of each changed register is taken from the new
   netlist, back to register outputs and ports. The cones hold 123 cells and
   123 new nets and reach 47 nets of the release design. The same script
   reads the routed release netlist and predicts what the ECO removes, which
   is the 41 cells of the old cones that drive nothing once the 19 registers
   take their new cones, and the 211 nets whose pins change.
4. The layout stage loads the routed release database, holds every cell
   still, copies the cones in with new names, reconnects the 19 data pins,
   deletes the dead cells, and places the new cells by legalization from the
   centre of the pins that they connect to. Fillers stand again wherever no
   new cell went, the gaps are filled, and the changed nets are routed
   incrementally. The removed cells must equal the prediction, or the stage
   fails.

The patch's figures are fixed before the layout stage runs, from steps 2 and
3, and stand as goals in the ECO's sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - at most 123
     - the cells of the 19 cones, with no buffer or repair added
   * - cells removed
     - at most 41
     - the dead cells of the old cones, listed by name as the only
       exceptions to the frozen placement
   * - cells resized, cells moved
     - 0
     - every release 1.0 cell stays as it was
   * - nets rerouted
     - at most 422
     - the 211 nets whose pins change, and as many neighbouring nets again
       for the detailed router's repair, which can rip up a neighbour to clear
       a spacing conflict

The top keeps every cell, wire and via of its own. Its ECO level is the
release 1.0 top database with the partition's ECO views and GDS, and its
goals are 0 for each of the five figures. The ECO's results are in record
*both-levels-release-1.1*.

Planned figures and results
---------------------------

The cell estimates, and the partition outline and top die that we derived
from them, were the plan before the first synthesis. The floorplan scripts
repeat those computations on the synthesized netlist and the abstracts, and
give the figures of the runs. The results are in the records in ``runs/`` and
in the README's table of targets against results.

.. [CTS] *Clock Tree Synthesis (CTS)*, a lecture of a course on the VLSI
   design flow.
