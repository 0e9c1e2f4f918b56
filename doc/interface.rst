Nowata-FAL interface
====================

Nowata-FAL sits between the pin front end of four device sites and the host.
Each site delivers one 16-bit compare-fail vector and its mask on every cycle
of its own site clock. The block turns every unmasked fail into a 32-bit fail
record, merges the records of the four sites into a fail memory of 4,096
records, and lets the host read them over a 32-bit AHB-Lite slave on the
fabric clock.

The block has two levels. The partition ``fal_site`` is placed four times
(``u_site0`` to ``u_site3``) inside the top ``fal_top``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used in mode
   * - ``site0_clk`` to ``site3_clk``
     - 140 MHz (7.142 ns)
     - tester timing generator, southwest corner
     - ``func``
   * - ``fab_clk``
     - 100 MHz (10 ns)
     - system fabric, north edge
     - ``func``
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - tester, southwest corner
     - ``shift``

The site clocks are asynchronous to each other and to ``fab_clk``. Each site
clock may be stopped and restarted alone (see `Clock stop and restart`_).

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Assertion
     - Release
   * - ``siteN_rst_n``
     - low
     - asynchronous
     - asynchronous at the pin. The partition synchronises it to the ungated
       ``siteN_clk`` with two flops, and a third flop passes the release only
       while the site clock runs (see `Resets`_)
   * - ``fab_rst_n``
     - low
     - asynchronous
     - synchronous to ``fab_clk``, made by the system as HRESETn is

Top ports (``fal_top``)
-----------------------

The input and output delay budgets of these ports in both modes are given in
the *Nowata-FAL integration notes*, section Clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``siteN_clk``
     - in
     - 1
     - own
     - south, west end
     - site N clock (N = 0 to 3)
   * - ``siteN_rst_n``
     - in
     - 1
     - async
     - south, under partition N
     - site N reset
   * - ``siteN_vec_valid``
     - in
     - 1
     - ``siteN_clk``
     - south, under partition N
     - a vector is presented in this cycle
   * - ``siteN_vec_first``
     - in
     - 1
     - ``siteN_clk``
     - south, under partition N
     - this vector is the first cycle of an unload window
   * - ``siteN_vec_fail``
     - in
     - 16
     - ``siteN_clk``
     - south, under partition N
     - compare fail, one bit per scan-out channel, 1 = fail
   * - ``siteN_vec_mask``
     - in
     - 16
     - ``siteN_clk``
     - south, under partition N
     - compare mask, 1 = the channel is not compared in this cycle
   * - ``siteN_status``
     - out
     - 4
     - ``siteN_clk``
     - south, under partition N
     - site status (see `Site status bits`_)
   * - ``fab_clk``
     - in
     - 1
     - own
     - north, centre
     - fabric clock
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - north, centre
     - fabric reset (HRESETn)
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - north, centre
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``fab_clk``
     - north, centre
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - north, centre
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - north, centre
     - 1 = write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - north, centre
     - transfer size, of which only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - north, centre
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - north, centre
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - north, centre
     - this slave ends its data phase, from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - north, centre
     - 0 OKAY, 1 ERROR (two-cycle response), from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - north, centre
     - read data, from flops
   * - ``scan_clk``
     - in
     - 1
     - own
     - west, south end
     - scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - west, south end
     - 1 selects ``scan_clk`` on every clock root and takes the site resets
       from their pins
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west, south end
     - 1 = shift
   * - ``scan_in``
     - in
     - 22
     - ``scan_clk``
     - west, south end
     - chain inputs (see `Scan chains`_)
   * - ``scan_out``
     - out
     - 22
     - ``scan_clk``
     - west, south end
     - chain outputs

Partition ports (``fal_site``)
------------------------------

The partition carries only signals of one clock domain on each edge. Every
output is driven by a flop. The parameter ``STREAMS`` is the chain map's
capacity in streams (64 planned, 32 to 96 accepted, a multiple of 16). The
top never overrides it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``site_clk``
     - in
     - 1
     - own
     - south, centre
     - site clock, ungated
   * - ``site_rst_n``
     - in
     - 1
     - async
     - south
     - site reset, raw from the top pin
   * - ``vec_valid``, ``vec_first``
     - in
     - 1 each
     - ``site_clk``
     - south
     - from the top's vector port register
   * - ``vec_fail``, ``vec_mask``
     - in
     - 16 each
     - ``site_clk``
     - south
     - from the top's vector port register
   * - ``status``
     - out
     - 4
     - ``site_clk``
     - south
     - to the top's status port register
   * - ``site_rst_sync_n``
     - out
     - 1
     - ``site_clk``
     - south
     - the synchronised site reset, which clears the top's status port
       register
   * - ``scan_mode``
     - in
     - 1
     - static
     - south, west end
     - reset bypass in ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south, west end
     - shift enable, also the clock gate's test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``scan_clk``
     - chains 0 to 2 south, west end, and chain 3 north
     - chains 0 to 2 on ``site_clk``, chain 3 on ``fab_clk``
   * - ``fab_clk``
     - in
     - 1
     - own
     - north
     - fabric clock
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - north
     - fabric reset
   * - ``clk_stop_req``
     - in
     - 1
     - ``fab_clk``
     - north
     - stop request, a level from the top's control register
   * - ``rec_valid``
     - out
     - 1
     - ``fab_clk``
     - north
     - a fail record is offered
   * - ``rec_data``
     - out
     - 32
     - ``fab_clk``
     - north
     - the record, with bits 31:30 at 0
   * - ``rec_ready``
     - in
     - 1
     - ``fab_clk``
     - north
     - the top takes the record in this cycle
   * - ``cfg_valid``
     - in
     - 1
     - ``fab_clk``
     - north
     - a one-cycle pulse that marks ``cfg_data`` as a mailbox command
   * - ``cfg_data``
     - in
     - 32
     - ``fab_clk``
     - north
     - mailbox command
   * - ``cfg_busy``
     - out
     - 1
     - ``fab_clk``
     - north
     - the mailbox holds a command the site has not taken, or the site is
       in reset. It is set at the first rising edge of ``fab_clk`` after
       ``site_in_reset`` is set, and cleared at the first rising edge after
       ``site_in_reset`` is cleared unless a command has been written by
       then
   * - ``site_in_reset``
     - out
     - 1
     - ``fab_clk``
     - north
     - the site is in reset as the site logic sees it, from a two-flop
       synchroniser on ``fab_clk``. It is set at the second or third rising
       edge of ``fab_clk`` after ``site_rst_n`` falls, and cleared at the
       second rising edge after the synchronised release
       (``site_rst_sync_n`` rising)
   * - ``stat_sel``
     - in
     - 3
     - ``fab_clk``
     - north
     - selects a status word
   * - ``stat_data``
     - out
     - 32
     - ``fab_clk``
     - north
     - the status word that ``stat_sel`` selected one cycle earlier

Vectors and windows
-------------------

A site accepts a vector in a cycle when ``vec_valid`` is high, the site is out
of reset and its clock runs. A site never stalls an accepted vector, so a
front end that obeys the accept bit (see `Clock stop and restart`_) has every
vector accepted.

Vectors are counted in unload windows. A vector with ``vec_first`` high opens
a new window at window cycle ``t = 0`` and moves the site to the next pattern
number. Every further accepted vector adds one to ``t``. The first window after
a site reset is pattern 0. Vectors accepted while no window is open (after a
reset, or after END_OF_TEST, until the next ``vec_first``) are discarded and
counted as unframed. Vectors at ``t`` of 1,024 or more are discarded and
counted as overrun, because a bitmap bank holds 1,024 window cycles.

Channel ``c`` (bit ``c`` of ``vec_fail`` and ``vec_mask``) interleaves ``I``
unload streams, where ``I`` is the interleave register (2 to ``STREAMS/16``,
reset value 4). In window cycle ``t`` the bit of channel ``c`` belongs to

* stream ``s = 16 * (t mod I) + c``
* position ``p = t div I``

A bit is a fail when ``vec_fail[c]`` is 1 and ``vec_mask[c]`` is 0. The chain
map holds each stream's length ``L[s]`` (10 bits) and scan domain ``D[s]`` (2
bits). A fail in the window of pattern ``n`` belongs to pattern ``n`` when
``p < L[s]`` and to pattern ``n + 1`` otherwise, because the streams shorter
than the window have started to unload the next pattern. The record keeps the
window position ``p`` in both cases.

Example: with ``I = 4``, ``L[5] = 3`` and a window of pattern 7, a fail on
channel 5 at ``t = 8`` is stream 5 at position 2 and belongs to pattern 7. The
same fail at ``t = 12`` is position 3, which is not below the length, so it is
recorded as stream 5, position 3, pattern 8.

Each fail is reported exactly once, as one fail record, unless its bitmap word
is lost (see `Drain deadline`_). A fail repeated at the same pattern, stream
and position cannot occur, because each window cycle is seen once.

END_OF_TEST (a mailbox command) closes the open window of pattern ``n``. The
site then counts pattern ``n + 1`` as complete and leaves no window open.
Nothing is dropped, and patterns ``n - 1``, ``n`` and ``n + 1`` all drain. The
next ``vec_first`` opens pattern ``n + 2``, and whatever is still undrained of
patterns ``n - 1`` and ``n`` at that moment is lost and counted. Pattern
``n + 1`` drains on to its own deadline. The command takes effect after every
vector accepted before the command reaches the site. When the vector that the
site takes with the command opens a window, the close moves to the next site
cycle, and again while that cycle's vector opens a window. A vector that does
not open one is taken into the window (``t = 1``) before it closes.
END_OF_TEST with no window open has no effect and is not an error.

Bitmaps and drain
-----------------

The fails of a pattern are collected in one of two bitmap banks (pattern
``n`` in bank ``n mod 2``). Window cycle ``t`` is word ``t div 4`` and lane
``t mod 4`` of the bank, and channel ``c`` is bit ``16 * (t mod 4) + c`` of
the 64-bit word. The drain reads a word only once all its lanes are written (the
vector at ``t = 4w + 3`` of the pattern's window has reached the bank write
registers, or the window is closed), turns
every set bit back into stream and position with the interleave in force, and
sends one fail record for each. Within one pattern, a site's records leave in
ascending window cycle and then channel order. Records of two patterns may
interleave. The interleave and the chain map must be changed only while no
window is open (after a reset, or once END_OF_TEST has drained), because a
change applies at once to the attribution and to the decoding of bits already
stored.

Record formats
--------------

Fail record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - site number, 0 in the partition, filled in by the merge
   * - 29
     - 0 (fail record)
   * - 28:22
     - stream ``s``
   * - 21:13
     - position ``p``
   * - 12:11
     - scan domain ``D[s]`` from the chain map
   * - 10:9
     - launch-on-capture pulse of that domain, from the capture table
   * - 8:0
     - pattern number, low 9 bits

Loss record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - site number
   * - 29
     - 1 (event record)
   * - 28:26
     - 0 (words lost)
   * - 25:18
     - 0
   * - 17:9
     - words lost, 1 to 511
   * - 8:0
     - pattern number, low 9 bits

The chain map's domain and the capture table are read when the record is
built.

Record FIFO and merge
---------------------

Each partition holds 256 records in its record FIFO, plus one in the
prefetch register that drives ``rec_data``. The partition offers a record
while ``rec_valid`` is high and drops it at the rising edge of ``fab_clk``
where ``rec_ready`` is also high. ``rec_ready`` may be high without
``rec_valid``. When the FIFO is full the drain waits, and records back up
into the bitmaps.

The merge takes one record per fabric cycle from the four sites in
round-robin order, sets bits 31:30 to the site number and writes the record
into the fail memory. Switching from one site to another costs no cycle. The
order of records of different sites is free, and the records of one site keep
their order. When the fail memory is full the merge waits.

Fail memory
-----------

The fail memory holds 4,096 records as a circular buffer. ``FM_WPTR`` counts
records written and ``FM_RPTR`` records freed by the host, both modulo 8,192,
and slot ``FM_WPTR mod 4096`` is written next. ``FM_COUNT`` is
``(FM_WPTR - FM_RPTR) mod 8192``, from 0 to 4,096. The host reads slot ``i``
at address ``0x4000 + 4 * i`` and frees slots by writing ``FM_RPTR`` (bits 12:0
of the write data are used). A record counts as written from the cycle in
which ``FM_WPTR`` includes it. A read of a slot returns the record written
there when the read's address phase is in that cycle or later and the slot has
not been freed. Otherwise its value is not specified.

Sequential reads (HTRANS SEQ with the address of the previous read plus 4)
of written slots are served from a read-ahead buffer with no wait state, so
the host can read one record per fabric cycle within a burst; the NONSEQ read
that starts each burst at a 1 KB boundary takes its two wait states. Any other read of the window
(NONSEQ, or SEQ that does not follow on) takes two wait states. A sequential
stream survives IDLE and BUSY transfers and cycles in which the slave is not
selected, and ends with any other transfer to the slave. A merge write
has priority over a read-ahead fetch of the same SRAM, and the read-ahead is
deep enough that this never adds a wait state to a sequential burst.

Drain deadline
--------------

A word of pattern ``n`` must be drained before bank ``n mod 2`` takes bits of
pattern ``n + 2`` into the same word (next-pattern fails in window ``n + 1``),
and at the latest when the window of pattern ``n + 2`` opens. A word that is
still undrained at that point is lost. Its fails are never reported, under
their own pattern or any other, and the site adds one to its lost-word counter
(STAT word 4) and sets status bit 3. For each pattern with lost words, a loss
record gives the pattern and the number of words. If a loss record is still
waiting to leave when another is due, the two are sent as one record that
names the later pattern and holds the sum of the counts, saturated at 511.
A loss record waiting in front of a full record FIFO still counts as waiting.
The words lost at one window opening after END_OF_TEST can reach 512 and are
counted as 511, in one loss record that names pattern ``n`` when words of
``n`` are among them and pattern ``n - 1`` otherwise.

Which words are lost follows from the drain below, which can be run from the
vectors, the cycles of END_OF_TEST's closes and ``siteN_status[2]``. Cycles
are cycles of the running site clock, and a vector's cycle is the one in which
it is on ``siteN_vec_valid``.

* A word of pattern ``n`` completes in the cycle after the vector at
  ``t = 4w + 3`` of its window, or in the cycle after its window closes (with
  the vector that opens the next window, or with END_OF_TEST). END_OF_TEST's
  close is in the cycle of the window's last vector, or in a cycle without a
  vector, and the words of pattern ``n + 1`` complete in the cycle after it
  too. The window counts as closed from the cycle after the close.
* Its deadline is the cycle of the vector that drops it as described above,
  which writes a fail of pattern ``n + 2`` into it or opens the window that
  ends its time. The word can no longer be read in that cycle.
* A word is unread from the cycle after its first fail is written to the end
  of the cycle in which it is read or lost. A word lost in a cycle is thus
  still unread in it, though it can no longer be read.
* The limit of the open window in a cycle is ``t div 4`` of the window's last
  vector below ``t = 1,024`` before that cycle, plus 1 if its ``t mod 4`` is
  3: the words below it are complete. Once END_OF_TEST has closed the window
  it is 256. Where the search below adds the group of the limit, a limit of
  256 counts as 0.

The drain reads from one group of 16 words (words ``16k`` to ``16k + 15``) of
one pattern, its place. It drains the older pattern, then the current one, and
once END_OF_TEST has closed the window, the next one.

#. In each cycle the drain reads the lowest unread complete word of its place
   (of the current pattern, a word below the limit), unless a vector writes
   fails of any pattern into that word's bank in that cycle (the write goes
   first), or three words read earlier still have records to write after that
   cycle, or the cycle opens a window and the place's pattern is not the one
   that the open keeps (the current one, or the next one after END_OF_TEST).
#. It finds groups with a search that is one cycle late. In the older and the
   current pattern the search finds the groups in which the pattern's bank
   held unread words of its older or current pattern in the cycle before,
   whichever of the two the bank held then. When the cycle before opened a
   window, the bank counts as that open left it: the bank that took the next
   pattern with the groups of the next pattern's unread words in that cycle,
   and the bank that an open after END_OF_TEST cleared with none. In the next
   pattern the search finds the groups of its unread words in the cycle
   before (none when that cycle opened a window), and it adds the group of
   the word into which a vector wrote a next-pattern fail in the cycle
   before, after an open too. In the current pattern, when a vector wrote the
   bank in the cycle before, it adds the groups of the limit and of the word
   below it while the window is open, and once END_OF_TEST has closed the
   window the group of the word that vector wrote. Except in a cycle that
   opens a window, it also adds the group of the limit when a vector writes
   the bank in that cycle.
#. In a cycle that opens a window, if the place's pattern is the one that the
   open keeps, the drain stays, or, when no unread word is left in its group
   after the cycle's read, goes to the lowest group above it that the search
   finds in that pattern, if any. Otherwise it goes to the lowest group that
   the search finds in the pattern that the open keeps, or to group 0.
#. Else, in a cycle in which the drain reads the last unread word of its
   pattern, or the pattern has none, the older pattern, and the current one
   once END_OF_TEST has closed the window, give way to the next pattern. The
   drain goes to the lowest group that the search finds in it (for the current
   pattern, up to the group of the limit), or to group 0 when there is none or
   when the cycle before opened a window.
#. Else, when no unread word is left in its group after the cycle's read, the
   drain goes to the lowest group above it that the search finds, in the
   current pattern up to the group of the limit of the cycle before, besides
   the groups that the search adds, and stays if there is none. In the
   current pattern it stays in the group of the cycle's limit and above.

A word read in cycle ``N`` reaches the record stage in cycle ``N + 3``, and
its records follow those of the words read before it. In each cycle the stage
writes the next record into the first of two registers when that register is
empty or passes its record on in that cycle. The first register passes its
record to the second when the second is empty or the record FIFO takes the
second's record in that cycle, and the FIFO takes it in every cycle in which
the FIFO is not full. The FIFO is full in a cycle when ``siteN_status[2]``
reads 1 six cycles later (while the clock runs; the section Site status bits
gives the bit around a stop). A loss record falls due in the cycle after an
open that drops words or finds words lost to fails of pattern ``n + 2`` not
yet sent. Otherwise, for a pattern with words lost to such fails, it falls
due two cycles after the last unread word of that pattern is read or lost,
including a word that the vector of an open loses in the pattern that the
open keeps. From the cycle after it falls due, it waits ahead of the first
register, which keeps its record meanwhile, and passes to the second register
as a record would. A loss record that falls due while another waits in the
second register for the FIFO is added to that one, and otherwise to one that
waits ahead, or passes from there to the second register, in that cycle.

As an example, take ``I = 4`` and a fail at ``t = 7`` of pattern 0, in lane 3
of word 1. The word completes in the cycle after that vector. When the next
vector opens pattern 1 and the one after it opens pattern 2, the word has one
site cycle for its one record, and it is read in the cycle that opens
pattern 1.

In a second example, window ``n`` leaves 26 next-pattern fails of one stream,
each in its own word and beyond the end of window ``n + 1``. The 26 words of
pattern ``n + 1`` complete when window ``n + 1`` closes and are due when
window ``n + 3`` opens. With a window ``n + 2`` of 27 vectors that write no
fail into their bank, they have 26 site cycles and none is lost. With 26
vectors one word is lost.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) to the addresses
below. The following transfers are refused with an ERROR response and have no
effect:

* a size other than 32 bits, an address that is not a multiple of 4, or an
  unmapped address,
* a write to the fail memory window,
* a write to a busy mailbox or to the mailbox of a site in reset,
* a write to ``FM_RPTR`` that would free more slots than ``FM_COUNT`` holds.

Writes to read-only registers are ignored with OKAY. ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` come from flops, and ``ahb_hreadyout`` is
high in reset. The slave takes a transfer in the first cycle after
``fab_rst_n`` is released. The data phase of each kind of transfer is as
follows.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Cycles with ``ahb_hreadyout`` low
     - Response
   * - IDLE or BUSY
     - 0
     - OKAY
   * - read of ``ID``, ``CTRL``, ``FM_WPTR``, ``FM_RPTR``, ``FM_COUNT`` or
       ``MBOX``
     - 0
     - OKAY
   * - sequential read of the fail memory window (see `Fail memory`_)
     - 0
     - OKAY
   * - any other read of the window, and every ``STAT`` read
     - 2
     - OKAY
   * - write to ``CTRL``, ``MBOX`` or a read-only register
     - 0
     - OKAY
   * - write to ``FM_RPTR`` that frees at most ``FM_COUNT`` slots
     - 2
     - OKAY
   * - write to ``FM_RPTR`` that frees more
     - 3
     - ERROR, with ``ahb_hresp`` high in the third cycle and the one after
   * - every other refused transfer
     - 1
     - ERROR, with ``ahb_hresp`` high in that cycle and the one after

A write takes effect at the rising edge of ``fab_clk`` that ends its data
phase. The exception is ``FM_RPTR``, whose write data is registered and
checked against ``FM_COUNT`` in the second of its two wait states. An
accepted ``FM_RPTR`` write takes effect at the edge that ends that wait state,
and a refused one gets its ERROR response only after both. A register read in
the next transfer returns the new value, so a ``CTRL`` read whose address
phase is the data phase of a ``CTRL`` write returns the value written.
``ahb_hrdata`` is not specified in the data phase of a write or of an ERROR
response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - R
     - 0x46414C01
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit N is the stop request for site N (1 = stop), and bits 31:4 read 0
   * - 0x0010
     - ``FM_WPTR``
     - R
     - 0
     - bits 12:0, records written modulo 8,192
   * - 0x0014
     - ``FM_RPTR``
     - RW
     - 0
     - bits 12:0, records freed modulo 8,192
   * - 0x0018
     - ``FM_COUNT``
     - R
     - 0
     - bits 12:0, records held, 0 to 4,096
   * - 0x0100 + 0x40 N
     - ``MBOX`` N
     - RW
     - 0x3 while site N is in reset, power-up included, then 0
     - A write passes a command to site N's mailbox. A read gives bit 0 busy
       and bit 1 site N in reset (``site_in_reset`` of partition N).
   * - 0x0120 + 0x40 N + 4 k
     - ``STAT`` N k
     - R
     - see `STAT words`_
     - status word ``k`` (0 to 7) of site N
   * - 0x4000 to 0x7FFC
     - fail memory window
     - R
     - not specified
     - slot ``(address - 0x4000) / 4``

Mailbox
-------

A write to ``MBOX`` N passes one 32-bit command to site N. The mailbox is busy
from the address phase of the write that it accepts until the site has taken
the command, so a second write in the next transfer gets ERROR, and the first
command takes effect. Bits 31:28 give the operation:

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Operand bits
     - Effect
   * - 0x1
     - SET_STREAM
     - 22:16 stream ``s``, 13:12 domain, 9:0 length
     - writes chain map entry ``s``
   * - 0x2
     - SET_INTERLEAVE
     - 2:0 interleave ``I``
     - sets the interleave
   * - 0x3
     - SET_CAPTURE
     - 5:4 domain ``d``, 1:0 pulse
     - writes capture table entry ``d``
   * - 0x4
     - END_OF_TEST
     - none
     - closes the open window and drains every bitmap
   * - 0x5
     - CLEAR_COUNTERS
     - none
     - restarts the counters of STAT words 1 to 5 and status bit 3 from the
       events of the site cycle in which it takes effect (see `STAT words`_)

A command with another operation, a stream ``s`` not below ``STREAMS`` or an
interleave outside 2 to ``STREAMS/16`` changes nothing and sets the
command-error bit of STAT word 0, which only a site reset clears. SET_CAPTURE
applies to the records built after the site takes it.

While the site clock runs, the busy bit falls within 4 ``fab_clk`` cycles
plus 4 site clock cycles after the end of the write's data phase, and the site
has taken the command by then. This bound holds when the data phase ends at
least 4 ``fab_clk`` cycles after the busy bit fell for the previous command,
because the site must first signal that it is ready again. A write that comes
sooner is still accepted, and its busy bit falls within 4 ``fab_clk`` cycles
plus 6 site clock cycles after its data phase ends. A command takes effect at
the site edge at which the site takes it, and END_OF_TEST's close waits as
section `Vectors and windows`_ says. A stopped site takes the
command when it restarts. After a fabric reset the mailbox holds its first
command for 7 fabric cycles before passing it on, so these bounds hold from
the eighth cycle after the release. After a site reset the site signals that
it is ready only six site clock cycles after ``site_rst_sync_n`` rises. The
first bound then holds when the data phase ends at least 5 ``fab_clk`` cycles
after the busy bit fell at the release. A write that comes sooner is still
accepted, and its busy bit falls within that bound or within 10 site clock
cycles plus 8 ``fab_clk`` cycles after ``site_rst_sync_n`` rises, whichever is
later.

Chain map reset values are length 0x3FF and domain 0 for every stream. The
capture table resets to pulse 0 for every domain.

Site status bits
----------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - accept
     - the site takes vectors. It is 0 in reset, and from a stop request
       until edge R+5 of the restart (see `Clock stop and restart`_).
   * - 1
     - stopped
     - the gated site clock is stopped. ``siteN_status[1]`` rises at edge
       S+6 of a stop and falls at edge R+2 of a restart (the partition's
       status register takes it at S+5 and R+1).
   * - 2
     - backlog
     - the record FIFO is full. While the site is stopped the bit keeps its
       value, and ``siteN_status[2]`` follows the FIFO again from edge R+4 of
       the restart. Before that edge it can read 1 for one edge although the
       FIFO is not full.
   * - 3
     - loss
     - a bitmap word has been lost since the last site reset, or since the
       last CLEAR_COUNTERS with its own site cycle included

``siteN_status`` shows the partition's status one site cycle later, through
the top's status port register, which the partition's synchronised reset
clears. All four bits are 0 while the site is in reset.

STAT words
----------

.. list-table::
   :header-rows: 1

   * - k
     - Contents
     - Reset
   * - 0
     - bit 0 accept, bit 1 stopped, bit 2 in reset, bit 3 window open, bit 4
       drained (no undrained word, nothing waiting in the tagger or for the
       FIFO), bit 5 command error (sticky), bits 31:16 pattern number
     - 0x00000014 (bits 2 and 4 set)
   * - 1
     - vectors accepted (framed, unframed and overrun), 16 bits, wrapping
     - 0
   * - 2
     - fails seen (unmasked fail bits of framed vectors below ``t`` = 1,024),
       16 bits, wrapping
     - 0
   * - 3
     - fail records written to the record FIFO (loss records not counted),
       16 bits, wrapping
     - 0
   * - 4
     - words lost, 16 bits, saturating
     - 0
   * - 5
     - bits 15:0 unframed vectors, bits 31:16 overrun vectors, each wrapping
     - 0
   * - 6
     - bits 2:0 interleave, bits 15:8 ``STREAMS``
     - 0x00004004 (interleave 4, ``STREAMS`` = 64)
   * - 7
     - 0
     - 0

The fabric side holds a copy of these words that the site refreshes through
a handshake while its clock runs. A new copy arrives every 4 or 5 ``fab_clk``
cycles, and a read returns a value that the counter held no more than 24
fabric cycles before the read. While the site is stopped its counters do not
move, and the copy keeps their last values. Bits 0 and 1 of word 0 pass a
two-flop synchroniser and show the status register as it stood one or two
``fab_clk`` cycles before the end of the read's address phase, and bit 2 is
``site_in_reset``.

From the edge that sets ``site_in_reset`` until two copies have arrived
after it fell, which is 5 to 10 ``fab_clk`` cycles after it falls, the words
read the values of the Reset column, except that bits 0 to 2 of word 0 stay
live. A STAT read whose address phase ends at the third rising edge of
``fab_clk`` after ``siteN_rst_n`` falls, or later, returns them. The pattern
number reads 0 until the first window opens, and ``n + 1`` after END_OF_TEST
has closed the window of pattern ``n``.

CLEAR_COUNTERS restarts words 1 to 5 at one rising edge of the site clock,
which we call C. At C each counter is loaded with the events of the site cycle
that ends at C instead of 0, so every event is counted either before the clear
or after it. Word 4 restarts from the words lost in that cycle even when it
had saturated. Status bit 3 is set at C when a word is lost in that cycle and
cleared otherwise.

C comes after the site takes the command and before the mailbox's busy bit
falls, so a STAT read whose address phase is 24 fabric cycles or more after
the busy bit fell returns counts from C. At the ports, an event counts after
the clear when the vector that causes it enters the top's vector port register
at the edge below or later, and before the clear otherwise.

.. list-table::
   :header-rows: 1

   * - Counter
     - First vector counted after the clear
   * - word 1
     - C-2
   * - word 5 (unframed and overrun)
     - C-3
   * - word 2
     - C-4
   * - word 4 and status bit 3
     - C-5, with the words that this vector loses

``siteN_status[3]`` shows the value that bit 3 takes at C from edge C+2 on. A
testbench can therefore find C by letting a lost word set bit 3 and then
clearing while no word is lost, because ``siteN_status[3]`` falls at edge C+2.

Word 3 counts fail records in the order in which they are written into the
record FIFO, from C on, and no port shows that write. Records written before C
can still wait in the FIFO or the merge and reach the fail memory after the
clear, and word 3 does not count them. Word 3 therefore equals the number of
the site's fail records (bit 29 = 0) that the fail memory takes after the
clear, modulo 65,536, only when the clear finds the site idle:

* the last vector before the clear enters the top's vector port register at
  least 4 site cycles plus 24 fabric cycles before a read of STAT word 0 that
  shows drained (bit 4), and the next vector enters it after the busy bit of
  the clear has fallen,
* every record that the site wrote before has reached the fail memory when
  the host reads ``FM_WPTR`` ahead of the command, which needs the record
  FIFO empty and a fail memory that is not full.

The margin covers the age of the copy and the 4 site cycles in which a
vector's fails have not yet reached a bitmap, where bit 4 does not see them.
The host compares word 3 with the site's fail records from slot ``FM_WPTR``
on, once the site is drained again and its FIFO is empty. Word 4 cannot be
compared with the loss records in this way, because a loss record leaves only
when its pattern settles and can carry words lost before the clear.

Clock stop and restart
----------------------

Writing 1 to ``CTRL`` bit N requests a stop of site N. The partition
synchronises the request on the ungated site clock, drops the accept bit at
once and closes the clock gate a fixed number of cycles later, so that every
vector that the front end sent before it saw accept fall is still taken in.
The *Nowata-FAL specification*, section Clock stop and restart, gives the
stop edge by edge. Writing 0 restarts the site. The gate opens straight from
the synchroniser, and accept rises four edges later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - last gated pulse after the stop request (``CTRL`` bit set)
     - 9 site cycles
   * - first full gated pulse after the restart request (``CTRL`` bit cleared)
     - 4 site periods
   * - high phase of any gated pulse
     - at least 45% of the period

The front end may drive a vector in the cycle after any rising
edge of ``siteN_clk`` at which it samples ``siteN_status[0]`` high, and no
vector after an edge at which it samples it low. Every vector so driven is
accepted. The window count stops with the clock and continues after the
restart. State, configuration and SRAM contents hold through a stop. A
stopped site still delivers the records already in its record FIFO, since
the FIFO's read side runs on ``fab_clk``.

A restart runs as below, counting rising edges of ``siteN_clk`` with R the
edge at which the synchroniser output falls. The first synchroniser flop takes
the cleared ``CTRL`` bit at R-1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - R
     - the synchroniser output falls, and the gate opens after this edge
   * - R+1
     - the first full gated pulse
   * - R+4
     - the closing shift register has emptied, and accept rises after this
       edge
   * - R+5
     - the partition's status register holds accept = 1
   * - R+6
     - the top's status port register holds 1 on ``siteN_status[0]``
   * - R+7
     - the front end samples 1 and drives its first vector after this edge
   * - R+8
     - that vector enters the top's vector port register
   * - R+9
     - that vector enters the partition input register and is the first
       taken

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``siteN_rst_n``
     - Site N only. ``siteN_status`` falls to 0 at once. The window, pattern
       number, bitmaps (their fails are discarded), tagger, counters, chain
       map, interleave and capture table return to their reset values.
       Records already in the record FIFO survive and are merged exactly once,
       and a record being written into the FIFO is either written whole or
       not at all. ``MBOX`` N reads busy and in reset, and writes to it get
       ERROR, a few ``fab_clk`` cycles after the assertion (see below). A
       command not yet taken is discarded. The clock stop state does not
       change. A release while the site is stopped waits for the restart.
       After the release the site takes vectors as soon as accept rises, and
       the first ``vec_first`` opens pattern 0.
   * - ``fab_rst_n``
     - Fabric side only. ``CTRL`` returns to 0, so every stopped site restarts.
       The fail memory is emptied (``FM_WPTR``, ``FM_RPTR`` and ``FM_COUNT``
       read 0) and at most two records of each site that the merge had taken
       from the partition are discarded with it. Records in the record FIFOs,
       the prefetch registers included, survive and are merged after the
       release, from the sixth rising edge of ``fab_clk`` after it at the
       earliest. A mailbox command not yet taken by its site is discarded.
       The sites go on taking vectors throughout.
   * - ``siteN_rst_n`` and ``fab_rst_n`` overlapping
     - Both rows above, and record FIFO N may be emptied, with every record in
       it lost (see below). The STAT copy of site N then returns to its reset
       values.

Record FIFO N and the status handshake of site N are cleared by a joint
reset. The partition decides it on ``siteN_clk`` from synchronised copies of
both reset pins. It then clears the fabric side, and the site side once the
fabric side is cleared, through a handshake between the two clocks. Neither
side leaves the joint reset before both have been cleared, so the two sides of
FIFO N are always emptied together or not at all.

An overlap of ``siteN_rst_n`` and ``fab_rst_n`` of 20 ns or more empties FIFO
N, whichever reset came first. That is one site period, in which the
synchronisers sample both pins low, plus 10 ns for the largest difference
between the pins' delays to them. A shorter overlap either empties FIFO N or
leaves it whole as the rows above say. The fabric side is cleared within 65 ns
of the start of the overlap and the site side within 95 ns.

The joint reset loses nothing written or offered after a release. The site
holds its fail records from the decision until its own side has been cleared,
and the decision comes before the site's first record after its release can
reach the FIFO. After ``fab_rst_n`` is released, FIFO N waits before it offers
a record (see the row above), and a joint reset decided from an overlap that
ended with that release has cleared the fabric side by then. No record of an
emptied FIFO therefore reaches the merge after either release.

``siteN_rst_n`` and ``fab_rst_n`` may assert at any time. The fabric side
sees a site reset only through the mailbox's synchroniser on ``fab_clk``, so
``site_in_reset`` is set at the second or third rising edge of ``fab_clk``
after ``siteN_rst_n`` falls. A transfer to ``MBOX`` N whose address phase ends
at the fourth edge after the fall, or later, finds it busy and in reset, so a
read returns 0x3 and a write gets ERROR. A write whose address phase ends
earlier can still get OKAY, and the site then discards its command. The
partition releases site N at the third rising edge of ``siteN_clk`` after
``siteN_rst_n`` rises, which is when ``site_rst_sync_n`` rises.
``siteN_status[0]`` rises at the second edge after that, unless the site is
stopping or stopped. A release
that would come at edge S+1 of a stop or later, up to edge R+4 of its restart
(see `Clock stop and restart`_), waits until edge R+5.
``site_in_reset`` (bit 1 of ``MBOX`` N and bit 2 of STAT word 0) falls at
the second rising edge of ``fab_clk`` after that, and the mailbox's busy bit
one ``fab_clk`` cycle later. The first vector, AHB read and AHB write
after each release are served normally.

At power-up all five resets must be asserted together while every clock runs
for at least 8 ``fab_clk`` cycles and 8 cycles of each site clock, with every
``CTRL`` stop bit at its reset value. The clock gate control has no reset of
its own (so that no reset can cut a gated pulse short), and it takes its state
from the stop bits through the synchroniser within those cycles. The joint
resets have no reset of their own either. They clear the fabric side of every
record FIFO and status handshake within those cycles, and the site side, which
holds its records until then, within the time given above.

Scan chains
-----------

In mode ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) every clock root
carries ``scan_clk``, the clock gates are forced open, and each chain shifts
from its ``scan_in`` bit to its ``scan_out`` bit on the rising edge.

In capture (``scan_mode`` = 1, ``scan_en`` = 0) every clock root still carries
``scan_clk``, and each register takes its functional input at the rising
edge. The site resets and the joint resets come straight from their pins,
bypassing the synchronisers. Each clock gate follows its functional enable,
which comes from the clock control's flops as the chains loaded them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 4N to 4N + 2
     - partition N, site clock root (partition chains 0 to 2)
   * - 4N + 3
     - partition N, fabric clock root (partition chain 3)
   * - 16 + N
     - the top's port registers of site N
   * - 20, 21
     - the top's fabric clock registers

The chains are stitched in placement, so in the RTL ``scan_out`` is tied to 0
at both levels and scan can only be verified on the placed netlists. Chain
lengths come from that stitching. ``make dft`` prints them for every chain,
read from the stitch reports and the placed netlists
(``tests/scan/chain_lengths.py``), and then simulates a shift through every
chain of both levels.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two writes to one ``MBOX`` in consecutive transfers
     - the first is taken, the second gets ERROR
   * - a write to ``MBOX`` N while site N is in reset
     - ERROR, no effect
   * - drain read and bitmap write to one bank in one cycle
     - the write goes first and the read waits
   * - merge write and read-ahead fetch to one fail memory SRAM
     - the write goes first and the fetch waits, with no added wait state on
       a sequential burst
   * - non-sequential window read and merge write in one cycle
     - the read goes first and the merge waits one cycle
   * - records of several sites ready in one cycle
     - round robin, and the order between sites is free
   * - record FIFO full
     - the drain waits, vectors are still accepted, and words may be lost
   * - fail memory full
     - the merge waits and the record FIFOs fill
   * - drain deadline missed
     - the word is lost and counted, never merged with a later pattern
   * - ``FM_RPTR`` write and a merge write in one cycle
     - both take effect, and ``FM_COUNT`` counts both
   * - a STAT read while its counter moves
     - either the old or the new value
   * - CLEAR_COUNTERS and a counter event in one site cycle
     - the event is counted after the clear, as the first of its counter, and
       a word lost in that cycle leaves status bit 3 set (see `STAT words`_)
   * - stop request and site reset
     - independent, since neither changes the other
