Both levels: whole sign-off passes, and tests for the surviving mutants
=======================================================================

The layouts are those of commit 50105d7, unchanged since. This run confirms
the verdict that the last whole run of the top could not give, adds
testbench cases for the mutants that survived it, and closes the two checks
that record ``both-levels-capture-hold`` left out: corner scaling in the flat
timing and the kit's stricter antenna deck.

Whole sign-off
--------------

Partition, ``signoff run signoff/fal_site.toml --record`` on commit 847aa9e,
22 min::

    PASS  mutants      2 of 2 items passed, 91 s
            note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    PASS  ir           2 of 2 items passed, 261 s
    PASS  lvs          11 of 11 items passed, 337 s
    PASS  drc          3 of 3 items passed, 1300 s
    SIGNOFF PASS fal_site: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/fal_top.toml --record`` on the same commit, started
once the partition's run had passed, 3 h 36 min. Its drc again ran the kit's
extra rules, since the top counts 8,170 cells of its own::

    PASS  slack        48 of 48 items passed, 72 s
    PASS  clocks       22 of 22 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  lvs          11 of 11 items passed, 525 s
    PASS  drc          3 of 3 items passed, 12934 s
            note: decks.extra_rules = false holds only over 10,000 cells, and this design has 8,170: the extra rules were run
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fal_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels are signed off on the layouts of commit 50105d7. The figures of
both runs in ``runs/signoff.csv`` equal those of the previous runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cell area (um2)
   * - ``fal_site``
     - +0.220
     - +0.081
     - 30.55
     - 438,479
   * - ``fal_top``
     - +0.294
     - +0.071
     - 138.3
     - 120,277

Surviving mutants
-----------------

Both runs drew the same mutants as before, so the partition kept survivor 16
and the top kept survivors 1, 90, 96 and 108. Two cases were then added to
the testbench (commits 79cbcb1 to 5d5019b), without a change to the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - New case
     - Kills
   * - ``+test=site_reset``
     - test mode at the end of the run: ``scan_mode`` high, ``scan_en`` low,
       every root on ``scan_clk`` at 40 ns. All five resets assert together
       and the status pins must read 0 at once. The fabric reset is released
       with an ID read in its first cycle, each site reset at a random point
       of the scan period, with accept required at the second ``scan_clk``
       edge. The sites are then configured and run with traffic, one of them
       reset alone in mid-traffic, and every record and STAT word is checked
       against the model.
     - 1, 96
   * - ``+test=directed``
     - on every site, stream 0 has length 0 and fails in lane 0 of all 256
       words for two windows, so each bank in turn holds 256 words of the
       next pattern when a window opens, and the dirty-word count reaches
       256.
     - 108

Survivor 108 was reachable after all. The mutated mux also carries the
plain ``count0 <= next_count`` load, which reaches 256. The earlier record
had assumed that only the decrement was affected.

The bench needs ``scan_clk`` to have a period in ``designs/fal_top.json``
once a run toggles it, so its entry now reads 40 ns, the target it already
had. Each new case was seen to fail on a hand-made fault in a scratch copy
of the RTL: both reset selections of ``site_status.v`` forced, the site
reset's test-mode bypass removed, and bit 8 of either bank's count dropped.
The mutants check on the merged commit (``--only``, see below, and again in
CI) then reads::

    fal_site  PASS  mutants  (all 29 of 30, control 20 of 20)
        note: survivor 16 (all): rtl/common/reset_sync.v:12: u_status.u_joint_fab.stage2 stuck at 1
    fal_top   PASS  mutants  (all 30 of 30, control 19 of 20)
        note: survivor 90 (control): rtl/site/site_status.v:145: u_site0.u_record_fifo.scan_mode stuck at 0 as the condition of 'scan_mode ? joint_rst_n : joint_fab_sync_n', in the logic of u_site1.u_status.joint_fab_rst_n

Two survivors stay listed as weaknesses of the testbench. Survivor 90 makes
only the fabric side of site 1's status handshake leave the joint reset two
``scan_clk`` edges later in test mode. Nothing else reads that reset, and the
first valid STAT copy after the reset then comes about one cycle later, which
the interface's bounds (a copy about every 16 fabric cycles, never more than
24 cycles old) allow. Only a capture check on the scan netlist could see it.
Survivor 16 leaves the fabric side of the handshake out of reset in
functional mode. The joint reset clears the site side, and the stale fabric
state settles within about three fabric cycles while ``site_in_reset`` holds
the STAT words at their reset values, so no specified read tells it apart.

Flat timing at scaled corners
-----------------------------

The extraction rules hold one nominal model, and sign-off derives its corners
from it with 1.12 (slow) and 0.88 (fast) times the capacitance. Flat timing
now reads copies of both levels' parasitics scaled the same way
(``scripts/scale_spef.py``) and still passes in every mode and corner
(``make fal_top-flat-all``, layouts of commit 50105d7):

.. list-table::
   :header-rows: 1

   * - Figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - Result
     - pass
     - pass
     - pass
     - pass
   * - Worst register hold (ns), nominal before
     - +0.186 (+0.170)
     - +0.084 (+0.090)
     - +0.186 (+0.170)
     - +0.084 (+0.090)
   * - Worst hold into a partition (ns)
     - +0.599
     - +0.200
     - +0.326
     - +0.072
   * - Skew per domain over both levels (ns)
     - 0.122 to 0.169
     - 0.060 to 0.061
     - 0.280
     - 0.128
   * - Insertion from the top pin (ns), nominal before
     - 3.43 (3.32)
     - 1.39 (1.44)
     - 4.74 (4.62)
     - 1.94 (1.99)
   * - Partition pin spread, site / fabric (ns)
     - 0.148 / 0.141
     - 0.066 / 0.049
     - 0.149 / 0.141
     - 0.067 / 0.049

The spoilt top of ``make fal_top-flat-bad`` still fails, on its partition pin
spread. The worst port hold in ``shift`` at the fast corner,
``ahb_hrdata[7]``, reads -0.005 ns here against the ``shift`` port budget.
The flat script lists port paths without judging them, because sign-off
times the top's ports with its own loads and reads +0.071 ns for the top's
worst hold.

Strict antenna deck
-------------------

``make fal_top-antenna`` runs the kit's antenna deck on the top's merged GDS,
with three edits made at run time so that a gate counts as protected only by
a diode that joins it at or below the layer being summed. The kit's deck
passes a net whose driver only a higher metal joins. The top passed with no
marker over 31 rules in 14 minutes at 4 threads (run on commit a0d8a52). The same script on a bad
input (``make antenna-bad``: one inverter whose input carries a 3,600 um2
Metal1 plate and no diode) fails with 14 markers.

Merged commit
-------------

The whole runs above used the bench of commit 847aa9e. On the merged commit
97e999a, whose layouts, constraints and RTL are the same, we ran the
partition's whole sign-off again (SIGNOFF PASS, 28 checks, figures unchanged)
and, at the top, every check but drc in two ``--only`` runs. The first ran
while the partition's run was emptying its report folder, so its lvs stopped
with ``nothing shows that this macro is clean`` and its power counted no
partition power. Run again once the partition had passed, lvs, power and
levels passed (138.34 mW). The other 26 checks passed in the first run.

Not checked
-----------

The top's drc was not repeated on the merged commit, whose GDS is the one
that drc passed. Survivors 16 and 90 stay open, as above.
