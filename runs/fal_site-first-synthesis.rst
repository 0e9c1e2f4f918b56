fal_site: first synthesis and the choice of STREAMS
===================================================

The partition was synthesized at full size from its first run, at the slow
corner with the partition's functional constraints and registers kept by name.
At the planned ``STREAMS`` = 64 it came to 19,907 cells, and to 21,365 cells
once the partition's in-reset output and the record FIFO's joint-reset
buffering were in (commit f8e7fb0). The other accepted values were
synthesized from the same RTL with ``STREAMS`` set for that run only.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - Cells
     - Registers
     - Area with SRAMs (um\ :sup:`2`)
   * - 32
     - 18,272
     - 3,248
     - 572,645
   * - 48
     - 19,144
     - 3,440
     - 589,826
   * - 64
     - 19,907
     - 3,632
     - 602,349
   * - 80
     - 21,079
     - 3,824
     - 621,031
   * - 96
     - 21,339
     - 4,016
     - 632,273

Every accepted value lies above the specification's estimate of 16,000 cells,
and 32 comes nearest. We keep 64, because the interleave register resets to 4
and must stay within 2 to ``STREAMS/16``: 64 is the smallest value at which the
reset value is legal, and it is the planned one. Going to 32 or 48 would also
take interleave 4 out of the function. The cells above the estimate sit in the
bitmap banks (8,920 cells, with 768 dirty and next-pattern flags and their
update logic), the chain map (3,723) and the record FIFO (1,667, with the
joint-reset push and pop stages and the read queue). The top's own logic came
to 4,718 cells against an estimate of 9,000. Nothing was added or cut to move
either figure.
