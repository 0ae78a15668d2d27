.. ==========================================================================
.. verification.rst
.. Testbench, model and mutant runs of the trial netlist
.. ==========================================================================

======================================
Wismar-BSR Verification Runs, Trial
======================================

1. Reference model
==================

``make model`` runs ``model/test_model.py``. On commit ``f8ada67`` it gave
``7 passed, 0 failed`` in 36 s: every value of the format table stays in range
on the checkerboard, line-and-space, random and random binary tiles, the
weights of every offset sum to 4096, and the fixed-point result is within
8 LSB of U10.2 of the floating-point model. With the pole constant changed to
4391 the bound check fails on the horizontal-lines tile (2.52 LSB against its
bound of 1.75), which shows the check can fail. The ``--long`` option (every
offset pair on 20 tiles, 5 min 19 s) gave the same seven passes and a worst
error of 7.82 LSB on a tile built from the sign of the error kernel.

2. Testbench
============

The top-level testbench has eleven runs. ``tb/run.sh`` and
``signoff run signoff/bsr_top.toml --only lock,design,bench`` both pass all
eleven; the bench check took 58 s, including the Verilator build. The run
``test=virus`` printed ``FIGURE compared_per_kcycle 2250`` over three tile
sets (12,288 cycles) with ``ref_ready`` never low.

The first run of the bench on the RTL failed every test. Two causes were
found, neither a fault of the design:

==================================== ==========================================
Symptom                              Cause and fix
==================================== ==========================================
"captured set 25 taken while it      The engine's ``cap_ready`` is a register
must wait" (all runs)                behind a two-beat skid buffer, so it takes
                                     the first beats of a set before it can
                                     read C. The interface document now states
                                     this, and the bench allows two held beats.
"tdo is 1 in TAP state RTI"          The bench drove ``trst_n`` low from time
(``test=resets``)                    zero, which gives the simulator no edge for
                                     the asynchronous clear. The bench now
                                     lowers it after time zero.
==================================== ==========================================

3. Mutants
==========

The first mutant run stopped before drawing: its unmutated bench failed on
every result of the virus run, because the design as Yosys writes it out
differed from the RTL. Bisection by unit, with the partition test on each
Yosys-written unit in turn, found ``bsr_part_ctrl``. Its variable part-select
``offset_bits[3 * pixel_column[1:0] +: 3]`` became a shifted mask
(``3'h7 << -x``) that Verilator evaluated differently, so every tile after the
first used a wrong offset. Four explicit field writes replaced it.

The second run (``signoff run signoff/bsr_top.toml --only mutants``, 5 min
8 s on the whole machine) passed both bars with five survivors. The bench was
then extended for them, and the third run (287 s) passed with 96.7% of all
mutants and 90.0% of the control mutants caught:

=== ======================================== ==================================
No. Mutant                                   Outcome
=== ======================================== ==================================
2   ``drain_count == DRAIN_LAST`` stuck at 1 caught by ``test=bist``, which now
    in ``bsr_mbist_ctrl``                    samples STATE near the end of 14
                                             runs and finds BUSY and DONE both 0
108 collar reset of partition 0 inverted     caught by ``test=bist``, which now
                                             compares two sets with
                                             ``test_mode`` at 1
98  a constant bit of ``capture_tile`` in    equivalent, proved by
    ``bsr_dispatch``                         ``tests/formal/run.sh``: where the
                                             mutant's term differs, the slot
                                             of partition 0 is never
                                             allocated, the only state in
                                             which the dispatcher reads it
107 ``assemble`` stuck at 1 in partition 3's caught by ``test=resets``, which now
    transpose                                resets the engine at the end of a
                                             tile and requires the next set's
                                             first records as after an idle
                                             reset
26  clock of one transpose macro inverted    survives; a half-cycle shift that a
                                             zero-delay simulation cannot show
=== ======================================== ==================================

The proof of 98 is a k-induction of depth 4 (SBY, smtbmc with z3) on the
dispatcher alone, with free inputs and a reset in the first cycle, so it
holds in every surrounding design. It took 58 s. The same check written
for the term of partition 3, a mutant that the bench catches, is not proved
(the induction fails on the mutant's assertion), and the script fails.

Mutant 107 is not equivalent cycle for cycle. The row pass delivers
columns 63 down to 7 of a row on consecutive cycles and then holds column
6, so the extra shifts never reach a written word, and the extra writes at
columns 63 and 59 go to words 15 and 14, which are never read. A reset
stops the reversed read one column below the one it finds. When a reset
finds partition 3 reading column 8 of row 63, the mutant raises
``tile_written`` in every cycle until the next row starts, which marks that
buffer full, and the column pass of the next tile in that buffer starts up
to about 70 cycles early. The results are the same and only come earlier,
within the merge order that the interface document leaves free.

A reset clears the engine completely, so the same set must leave in the
same cycles after any reset. ``test=resets`` now ends by measuring, for each
partition, the cycles from a set's last reference beat to its first defect
record after a reset of the idle engine, and then drops ``rst_n`` 53 to 57
edges after the last reference beat of a set in flight (the partitions then
read row 63 at columns 10 to 7, or have just finished), sends the same set
again and requires the same latencies. It checks at the ports only, since
the mutant and gate-level runs simulate a flattened netlist. On a copy of
the RTL with the mutant in partition 3 alone the run fails with ``reset at
lag 55: partition 3's first record after 600 cycles, not 665``; on the RTL
all eleven runs pass, ``test=resets`` with seeds 2 to 7 too, and the run's
simulated time grows from 92 to 158 us. ``signoff run signoff/bsr_top.toml
--only bench,coverage,mutants,gatesim`` on commit ``7b76ffb`` passed all
four checks. The survivors left then were 26 (the inverted clock of one
transpose macro, a half-cycle shift that a zero-delay simulation cannot
show) and 98 (proved equivalent above).

Mutant 26 is now caught. Each macro model in ``tb/macros`` checks the
zero-delay form of its setup and hold windows: its inputs come from
registers on its own rising clock edge, so they change only in the time
step of that edge, and an input that changes strictly between two edges
while the port is enabled is an error. On copies of the RTL with the clock
inverted at the 256x64 macros, at the 64x64 register file's read clock, at
its write clock and at the captured-image macros, every one of the eleven
runs fails on that error; on the RTL all eleven pass. With the 128x64
register file's read clock inverted, all eleven fail too (its check first
fires at 5,339 ns in the column pass's reversal buffer); its write clock
was not tried. ``signoff run
signoff/bsr_top.toml --only design,bench,coverage,mutants`` on the changed
models passed all four checks, with 26 caught by ``test=overflow`` and 98
the only survivor (proved equivalent above). The check needs the models'
process that waits on the inputs to be an ``initial forever`` loop: as an
``always`` block with a sensitivity list Verilator never ran it, and the
check first passed the mutant. The sweep of 53 to 57 edges follows
the present pipeline depth: a change of more than two cycles in the
partition's latency would let the reset miss column 8, and the mutant would
survive again.

4. Coverage
===========

``signoff run --only coverage`` over the eleven bench runs reached 98.9% of
the RTL's lines (1,309 of 1,324) and 95.4% of its branches (566 of 593) at
the top, and 98.3% of lines and 94.8% of branches within the partition. The
uncovered lines are listed in the run's ``coverage/uncovered.txt``; most are
the saturation arms of the column recursions, which the format table keeps
from ever being reached. Coverage is part of CI from this commit on.

5. After the carry-save rewrite
===============================

On commit ``a657782`` (the RTL that is frozen) ``tests/part/run.sh`` gave
5 passed, ``tb/run.sh`` 11 passed and ``model/test_model.py`` 7 passed.
``signoff run signoff/bsr_top.toml --only lock,design,bench,coverage,mutants``
passed every check on the RTL before the array rewrite of that commit:
lines 99.06%, branches 95.62%, mutants 96.67% and 90.0%, 2250 compared
pixels per 1000 cycles. The array rewrite changes no logic; the full
sign-off runs of ``runs/route.rst`` passed the bench and coverage checks on
it again.

6. Own sign-off scripts
=======================

The scripts that ``make signoff`` runs after the command were each run on
a bad input and on a sound one. The inputs named here are the placed
databases of the RTL before ``a657782``, not final ones.

=============================== ============================================
Test                            Result
=============================== ============================================
``tests/signoff_checks/run.sh`` 30 passed, 0 failed (about 3 minutes): SLVT
                                share 37.44% fails after a third of the
                                cells are swapped to SLVT; utilization
                                44.65% fails after two logic cells in five
                                are removed; a 12.72 um middle channel fails;
                                a moved clock pin, an M5 supply pin and two
                                swapped ``pt_out`` bits fail; a rotated
                                transpose macro and ``u_part3`` in R0 fail;
                                a partition drop of 0.52%, a summed drop of
                                2.44%, a missing rail, an early run and a
                                missing report fail the IR budget
scan shift, placed databases    passed at both levels: 8 partition chains of
                                385 or 386 flops, 46 top chains through the
                                partitions (12 top chains of 683 or 684, 59
                                flops on ``clk_reg``, 63 on ``tck``); a
                                database with two flops swapped between
                                chains 1 and 2 and chain 5 cut fails in
                                exactly those chains
four-state Icarus run           failed to compile on the RTL before
                                ``a657782`` (whole-array copies, stage-0
                                tags by ``assign``); passes on ``a657782``:
                                1,158 samples of ``ref_ready``,
                                ``cap_ready``, ``dfct_valid``, ``reg_ack``
                                and ``tdo`` with none unknown; an RTL copy
                                without the reset of ``dfct_valid``'s
                                register fails
flat timing, routed netlists    the partition with a buffer replaced by
                                80 buffers, each new net annotated, fails
                                on setup (WNS -1,870.5 ps at SS in
                                ``func``); T5 and P4 as routed pass in
                                ``func`` at SS (setup +1.5 ps, hold
                                +16.3 ps). ``tests/sim_checks/run.sh``
                                ends with no failure of its own
=============================== ============================================

The scan shift run on the routed partition of ``runs/route.rst`` (P3)
passed on all 8 chains of 470 flops.

7. Own checks on the routed top (run T5)
========================================

``tests/sim_checks/run.sh`` with the sign-off outputs of P4 and T5: scan
on good and bad databases, four-state on good and bad RTL, and flat
timing on the project's netlists behaved as expected. The flat case with a
slow chain added to the partition's netlist failed, as it should, but on
the unannotated nets of the added buffers rather than on setup, so the
test's assertion on negative setup read no figure and the script ends
``TESTS FAIL: 1``. This is a listed miss of the test, not of the design.
