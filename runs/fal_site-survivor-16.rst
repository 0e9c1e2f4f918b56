Partition: survivor 16 and the joint reset checker
==================================================

Survivor 16 of the partition's mutants check holds stage 2 of
``u_status.u_joint_fab`` at 1. In func the fabric side of the status handshake
(its request synchroniser, ``ack``, ``copy`` and ``fresh``) then never sees the
joint reset. The site side is still cleared, the stale fabric state settles
within about three fabric cycles, and ``site_in_reset`` holds every STAT word
at its reset value until two fresh copies have arrived. No read at the ports
tells the mutant apart, and the testbench could only see it from inside the
partition.

Two things keep such a probe out of sign-off. Its design check refuses a
testbench that reaches inside the design, which we saw when the checker below
was listed in ``designs/fal_site.json`` for a trial (``--only design`` on
commit 817aba3)::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/joint_reset_check.sv:79 bind site_status, ...

The mutants check also simulates the mutated partition as a flattened netlist
with generated register names, so no testbench could name ``u_status``'s
registers there. The checker is therefore one of the project's own checks. It
is bound in by ``make bench`` only, and the design descriptions are unchanged.

The check
---------

``tb/joint_reset_check.sv`` is bound into every ``site_status`` and
``record_fifo``, once for each side of the joint reset, which gives 16
checkers in the top's testbench. The specification says that the joint reset
asserts while both domains are in reset and is released through a reset
synchroniser on each side. Each checker takes the partition's ``site_rst_n``
and ``fab_rst_n`` pins and its side's clock, and at every edge while both pins
are low, and in func up to the third edge after the release, the registers
behind that side's synchroniser must hold their reset values. The third edge
is the first at which they may move, after the two synchroniser stages. In
test mode the window ends at the release, because the joint reset then comes
from the pins.

.. list-table::
   :header-rows: 1

   * - Module
     - Side
     - Registers
   * - ``site_status``
     - fabric
     - ``u_request_sync`` stages, ``ack``, ``fresh``, ``copy``
   * - ``site_status``
     - site
     - ``u_ack_sync`` stages, ``request``, ``snapshot``
   * - ``record_fifo``
     - fabric
     - ``u_write_sync`` stages, ``written_rd``, ``fetch_pointer``,
       ``fetch_valid``, ``sram_data_valid``, ``tail``, ``popped``, the pop
       stages, ``freed_gray``, ``view``, ``rec_data``
   * - ``record_fifo``
     - site
     - ``u_freed_sync`` stages, the push stages, ``write_pointer``,
       ``write_gray``, ``freed_wr``, ``ready`` (reset value 1)

When the pins are low from time zero there is no assertion edge, and a
register may wait for its clock before it clears. A checker then starts only
after the 8 edges in reset that the interface asks for at power-up. Without
that rule a random start state (``+verilator+rand+reset+2``) failed the site
side of the status handshake at 4 ns.

We also added the case that the run lacked. ``+test=site_reset`` took all five
resets together only at power-up and in test mode. It now does so in func as
well, before its test-mode part: interleave 2 is set at every site, 400
vectors are queued for each, and the resets assert at a random point of a
fabric cycle while the vectors arrive. The fabric is released after 8 cycles
with reads of ``ID``, ``FM_COUNT`` and one ``MBOX`` in its first cycle, and
then each site at a random point of its period. Every STAT word must then read
its reset value (interleave 4, counters 0), and two windows of traffic per
site must be merged exactly once.

Results
-------

``make bench-joint-reset-bad`` copies the RTL under ``build/``, applies
``tests/cases/joint_fabric_reset_stuck.patch`` (the fabric side of the status
handshake cut off from its joint reset synchroniser, as in mutant 16), builds
the testbench with the mutants check's simulator options and runs
``+test=site_reset``. It passes only if that run fails on a status checker's
fabric side, which it does at power-up::

    [146000] %Error: joint_reset_check.sv:63: Assertion failed in fal_tb.dut.u_site0.u_status.u_joint_fabric_check: joint reset: fal_tb.dut.u_site0.u_status.u_joint_fabric_check: 4000000000000000000000000000000 differs from the reset value 0000000000000000000000000000000 in bits 4000000000000000000000000000000, before the registers' release

Run on to its end (``+verilator+error+limit+1000``), the same copy fails 24
times: after the power-up release in sites 0, 1 and 3, and at the func joint
reset in all four, while it is asserted and before the release. The
fabric-side checkers of the status handshake report 13, 4, 2 and 5 failures,
and the other 12 checkers none. The testbench itself still
ends in BENCH PASS, and so does sign-off's own run of mutant 16
(``mutants/runs/16.log``), which now includes the func joint reset.

``make bench`` passes all twelve runs, each with 16 checkers and no failure,
and ``make stop-restart`` passes with unchanged figures. The ``--only
design,bench,coverage,mutants`` runs on commit 817aba3, four cores each::

    fal_site  PASS  design       14 of 14 items passed, 1 s
    fal_site  PASS  bench        16 of 16 items passed, 34 s
    fal_site  PASS  coverage     3 of 3 items passed, 35 s
    fal_site  PASS  mutants      2 of 2 items passed, 115 s
                      note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    fal_top   PASS  design       14 of 14 items passed, 1 s
    fal_top   PASS  bench        20 of 20 items passed, 30 s
    fal_top   PASS  coverage     3 of 3 items passed, 42 s
    fal_top   PASS  mutants      2 of 2 items passed, 172 s

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (817aba3)
   * - ``fal_site`` mutants
     - all 29 of 30, control 20 of 20, survivor 16 (4b866ab)
     - all 29 of 30, control 20 of 20, survivor 16
   * - ``fal_top`` mutants
     - all 30 of 30, control 20 of 20 (006d1a0)
     - all 30 of 30, control 20 of 20
   * - ``fal_site`` coverage, lines and branches
     - 99.198 %, 97.746 % (4b866ab)
     - 99.198 %, 97.746 %
   * - ``fal_top`` coverage, lines and branches
     - 99.358 %, 98.157 % (006d1a0)
     - 99.358 %, 98.157 %
   * - ``+test=site_reset``, simulated time
     - 394 us
     - 420 us
   * - Survivor 16 in a faulty copy of the RTL
     - not detected
     - fails ``make bench-joint-reset-bad``

The top's earlier figures are from ``both-levels-test-mode-sites``, since the
testbench and RTL did not change between 006d1a0 and 4b866ab.

Not checked
-----------

Sign-off still lists survivor 16, for the two reasons above. Only the
project's own runs catch it. The gate-level check was not run, because this
branch has no netlists built. The checker is not bound there, as the partition
has no ``site_status`` module in a netlist, but the new func joint reset runs
in every gate-level ``+test=site_reset``. No whole sign-off was run.

From a random start state (``+verilator+rand+reset+2``, seed 4, kit models of
``make bench``) ``+test=site_reset`` fails before the new case is reached
("site 3 never drained", a loss record), and so does the testbench of commit
4b866ab. Seeds 1 to 3, 5 and 6 pass. We have not looked into that failure.
