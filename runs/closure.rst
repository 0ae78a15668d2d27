.. ==========================================================================
.. closure.rst
.. Closure runs of the partition and the top
.. ==========================================================================

==================================================
Wismar-BSR Closure Runs
==================================================

1. Runs
=======

The closure work starts from the partition's run P4 and the top's run T5
(``runs/route.rst``). Each class of sign-off miss was traced on those
databases first, each fix was tried at the earliest stage that shows it,
and all the fixes went into one new run of each level: P5 for the
partition and T6 for the top. The grid trials of sections 2 and 3 solve
the drop with the ``ir`` check's own settings (layer resistances,
instance power of the last sign-off run, feed points) on a copy of the
routed database whose grid was taken up and built again with
``pdngen``, a few minutes a trial on two threads. Each trial repeated
its run's figure exactly with the grid left as it was (6.98% for T5,
0.451% for P4).

========= ========================================== =======================
Run       Change                                     Record
========= ========================================== =======================
P5        two-clock macros' M5 grid, macro clock     section 10
          buffers past the first strap, abstract
          over the whole outline
T6        new top grid, clock tree of section 6,     section 11
          BIST request register, shift resets,
          ECO stage; on P5's views
========= ========================================== =======================

2. Drop at the top in T5
========================

T5 dropped 48.9 mV (6.98%) on VDD and 45.0 mV (6.43%) on VSS against
the top's 2.0% share. The level draws 391.1 mW on each rail at the
virus workload, 0.559 A: 79.4 mW in each partition (113 mA), 49.7 mW in
the top's own cells and macros and 24.0 mW that the check adds for the
top's eight macros. The bump array has 6 columns and 7 rows at 50 um, so
each rail has 21 bumps and each bump carries about 27 mA.

The worst node was the partitions' supply terminal, 45.4 to 48.9 mV
down, while the top's own cells dropped 10 to 42 mV, the most along the
north and south edges between the bump rows. Every M6 supply pin of
every partition had cuts from the top's M7 straps, 140 to 154 of them
(``scripts/power/partition_pins.tcl``), so no pin was left unfed.

The share of each layer was found by setting one layer's resistance to
nearly zero and solving again; the fall in the worst drop is that
layer's share, which overlap a little. The new grid of section 3 is
shown beside it.

============ ============================ ============================
Layer        T5 worst drop without it     New grid, without it
============ ============================ ============================
none         6.98%                        1.74%
M9           3.03%                        1.13%
V8           6.69%                        1.59%
M8           2.91%                        0.75%
V7           6.86%                        1.65%
M7           4.29%                        (solving)
============ ============================ ============================

Most of T5's drop lay in M9, M8 and M7. Their resistance in the check
is 0.401 ohm a square, so a 1.6 um strap has 0.25 ohm a micron, and a
bump's current travelled up to 50 um along one M9 strap before the next
bump of its rail. M9 covered 15% of the die for each rail, M8 7.4% and
M7 5%. The cuts between them took under 0.3% together.

3. Top grid
===========

M8 and M9 carry power only, so both are now filled with straps of the
layers' largest width, 2 um, at their wide-metal spacing of 1 um, each
rail a third of the layer. M7 straps stand at 5.4 um, the pitch of the
partitions' M6 pins, so that each pin of either rail is crossed every
5.4 um, and take 40% of M7, on which the top's signals used 5.6% in T5.
The bump feed points now cover the whole length of each strap under a
16 um pad, one strap width apart, as the pad's landing would, in place of
three points 4 um apart.

The trials, VDD unless named, all with the new feed points but the
first:

============================================ ========== ==========
Grid                                         Worst drop Change
============================================ ========== ==========
T5 grid, three feed points a strap           6.98%
T5 grid, new feed points                     6.18%      -0.80
M8, M9 2 um at 6 um; M7 0.544 um at 10.8 um  2.23%      -3.95
same, M7 1.088 um at 10.8 um                 2.12%      -0.11
same, M7 0.544 um at 5.4 um                  1.74%      -0.49
same, VSS                                    1.79%
============================================ ========== ==========

The last grid went into T6. The worst node is still the partitions'
supply terminal (12.2 mV), while the top's own cells drop at most
7.8 mV. ``runs/ir_T5_VDD.png`` and ``runs/ir_trial_VDD.png`` are the
drop maps of the top's own cells before and after, on one scale of
50 mV from blue to red; the partitions are grey, since the top sees each
as one terminal.

4. Partition grid
=================

P4 dropped 3.16 mV (0.451%) on VDD at the row reversal macro, a
two-clock macro that draws 10.6 mA through its eighteen M4 bars, and
2.91 mV (0.415%) on VSS at a macro clock buffer, ``clkbuf_macro_13519``.
That buffer stood at the start of a row beside the previous-column
macro, where the rails run 2.25 um from the row's end to the first M5
strap of their rail; 50 uA along that much of the 18 nm M1 and M2 rails
gave most of its drop. Every macro clock buffer was placed 1.5 um from
its macro's clock pin, inside the halo, and so at a row's end.

================================================ ========== ==========
Grid                                             VDD        VSS
================================================ ========== ==========
P4                                               0.451%     0.415%
M5 at 1.35 um over the two-clock macros          0.44%
same, with the M5 offset chosen for row ends     0.21%      0.60%
same, without a halo on the two-clock grid       0.19%      0.42%
two-clock grid without a halo, offset as before  0.44%      0.42%
================================================ ========== ==========

With the straps over the two-clock macros at half the core pitch the
macros left the worst place, and the clock buffers at the row ends
became the worst of both rails. No offset of the M5 straps puts a strap
of each rail within reach of all six row ends beside the macros: the
best offset left 2 um with the cut's enclosure counted. The clock
buffers were therefore moved instead: each now stands 5.5 um from its
macro's clock pin, past the halo and the first strap of each rail. P5
has the two-clock grid without a halo, the M5 offset as before, and the
moved buffers.

5. Layout correctness at the top
================================

The four LVS shorts of T5 and the ``macros`` difference had one cause.
The top reads the partition's abstract once, at floorplan, and keeps it
to the end, so it used the placed view, while sign-off was given the
routed one. ``write_abstract_lef -bloat_occupied_layers`` writes one box
around all shapes onto every occupied layer: in the placed view that box
began 1.063 um above the partition's south edge, in the routed one
0.256 um above it, since the routed partition has 72 M2, 94 M3 and 48
V2 shapes in its die margin. The ``macros`` check reported exactly that
edge on all twelve layers (``{M2 0 1063 116910 170933}`` against
``{M2 0 256 116910 170933}``). The top's router used the open strip:
333 top wires and about 750 vias lay inside the partition outlines, off
the pins, on M2 to M6, all along the edge that faces the middle channel.
The partitions stand on the 0.048 um M4 pitch, not the 0.27 um row
grid, so the top's M2 tracks there lie 0.018 um from the partition's
and the wires abutted:

========================================= =====================================
Short                                     Touching shapes
========================================= =====================================
``net9524``, inside ``u_part3`` and       M2 at y 177.921 to 178.128: ``net9524``
``u_compare2.result_stage[3]``            against partition net ``_19426_``,
                                          ``result_stage[3]`` against ``net3410``
``net10397``, ``u_compare3.res_data[8]``  M3 at x 214.569: ``res_data[8]`` over
                                          ``u_part3``'s own M3 of ``scan_in[3]``
``net10816`` and three top nets           ``u_part1``, M3 at x 60.129 and M2 at
                                          y 178.056 to 178.227
``net10821`` and three top nets           ``u_part0``, M2 at y 188.505 to
                                          188.685
========================================= =====================================

No short came from a via in an obstruction, a pin that differs from the
GDS, fill or the grid. The views now block the whole outline on M1 to
M6, in the placed and the routed view alike (``flow/views.tcl``);
rewritten from P4's databases, the two LEFs came out the same, and the
Liberty views did not change.

The 1,368 M4.W.3 markers are 0.216 by 0.096 um M4 pads of the M4 to M5
vias that the partition's grid puts on its SRAMs' supply bars, every
2.7 um by 0.384 um, 5,766 in each partition (the check looked at 252 of
its 1,258 windows). At the partition's own run the check adds those
SRAMs' LEF pins, so the pads sit on bars and pass. At the top it adds
pins only for the top's own macros, and the partition's SRAMs have no
layout in its GDS, so the pads stood alone. The pad is right on a real
SRAM, and narrowing it to one row of cuts would break the V4 enclosure.
The top's sign-off configuration now names the LEFs of the partition's
three macros. On a clip of the top's GDS (x 36 to 58, y 236 to 249) the
platform deck found 340 M4.W.3 markers as streamed and none with the
SRAM's M4 pins added.

6. Top clock tree and hold
==========================

T5's tree, rebuilt on a copy of its placement, gave the same hold before
repair at FF (-60.1 ps, TNS -47,907 ps). The violating and near endpoints
by class, with the skew as typical capture arrival less launch arrival:

======================================= ========== ======== ======= ===============
Path class                              Below 0 ps Below 15 Worst   Skew (ps)
======================================= ========== ======== ======= ===============
gated write registers to SRAM inputs    866        1,070    -60.1   +20 to +28
scan Q to SI, gated to gated            669        3,433    -47.3   +13, up to +44
scan Q to SI, gated to ungated          251        326      -33.1   +12
scan Q to SI, ungated to gated          71         234      -22.7   +6
input port to register                  416        462      -50.2   see below
register to register, gated to gated    58         353      -7.1    +40
partition pins, either way              0          41       +1.4    balanced
``tck`` and ``clk_reg`` chains          2          35       -10.9   +12
======================================= ========== ======== ======= ===============

The SRAMs hung at leaf level and need 50 ps of hold; the clock-gate
groups ranged from 364 to 435 ps at SS against 398 ps for the ungated
registers, because the old balance compared only the two branch means at
their split (396 and 398 ps) and added nothing; and the ``pt_in``,
``ref_data`` and ``cap_data`` registers sit on leaves 52 ps later than the
port budgets' reference register. Under all of it, a scan Q to SI path at
zero skew has only 6 to 8 ps of hold, so about 3,000 of them lie inside
the 15 ps margin, and with buffers of the BUFx2 class alone the repair
spent about 1.7 buffers an endpoint.

The clock-path slew came from the 185 um wire from the clock port buffer
to the partitions (150.6 ps at ``clkbuf_delay_0``), from the ICGx1 gates
of ``clk_reg`` and ``tck`` driving 45 um to their root buffers (140 and
134 ps), and from long leaf nets in ``u_compare1``.

``flow/cts_top.tcl`` now puts a BUFx16f repeater halfway along the
partitions' trunk, repairs every clock pin over 50 ps at SS that lies more
than 30 um from its driver (ICGx1 gates become ICGx4), moves each SRAM's
clock buffer up the register tree until the SRAM is clocked about 90 ps
ahead of the mean register (the SRAM inputs have 520 to 690 ps of setup
slack), balances every gate group and the ungated tree to within 10 ps of
the latest, and frees the kit's HB delay cells for the hold repair. 50 ps
at SS is used because a wire-limited pin reads almost the same at TT as at
SS on placement estimates (72 and 75 ps in T5) and routing added about
10%. The tree-stage trials on T5's placement:

======================================== ============ ============ ============
Figure                                   T5           trial t4     as committed
======================================== ============ ============ ============
hold buffers, BUFx2 class only           10,844       9,675        (not run)
hold buffers, HB cells freed             (not run)    6,006        6,184
hold at FF before repair, WNS (ps)       -60.1        -46.5        -58.0
clock slew at SS, own script             150.6 ps     61.7 ps      58.0 ps
clock pins over 60 ps at TT              22           3            0
partition registers after top registers  +15.7 ps     +11.7 ps     +14.5 ps
======================================== ============ ============ ============

The committed tree trades some hold before repair for the TT slew limit.
The 15 ps margin at the tree stage, set after T1's 13 ps loss to global
route, keeps about 6,000 hold cells; a smaller margin or chains ordered by
clock arrival would take the count lower and were not tried. The insertion
delay rose to about 481 ps at SS.

7. Electrical repair on the routed top
======================================

T5's four slew misses were two long nets that the global route did not
show as long. ``wire11267/A`` (421.4 ps) is the end of top chain 40: its
last flop, ``u_defect_queue.dfct_data[8]``, stands at the north end of the
spine, and its ``scan_out[40]`` port on the west edge at the middle
channel, so the BUFx16f repeater ``wire11268`` drove about 200 um of wire
through the middle channel. ``place9588/Y`` (343.1 ps) is a BUFx2 that
drives 80 um into ``u_part3``'s ``pix_data[13]``; ``input10814/Y`` and
``place9551/Y`` missed by 4.5 and 2.6 ps.

The top now has a stage on its routed database (``flow/eco.tcl``, make
target ``eco-top``). It extracts in a session of its own, since extraction
drops the router's patches from the database it runs on, counts slew and
load misses in every mode, and if there are any runs ``repair_design``
with 10% margins, legalizes only new and resized cells, removes the wires
of their nets and of every net within 3 um, and routes again. On T5 the
extraction found exactly sign-off's four misses, and the repair inserted
three buffers and resized one cell. A first version, which removed only
the changed nets' wires, stopped after 31 minutes at a neighbour's scan
enable pin that its old wires left without an access point (DRT-1231).

8. BIST request crossing
========================

T5's ``crossings`` check found the TAP's request, ``run & (instruction ==
MBIST)``, decoded ahead of ``u_mbist_ctrl.u_request_sync``: a change of
instruction while ``run`` is set can glitch into the synchronizer. The
request now leaves the TAP from a register clocked by ``tck`` and cleared
by ``trst_n`` (``rtl/bsr_tap.sv``), one ``tck`` later than before. The
interface document gives its timing, and that withdrawing the request
abandons a run. ``test=bist`` now loads IDCODE and BYPASS in the middle of
runs, loads MBIST again with RUN still set, and asserts ``trst_n`` with
``tck`` stopped; a port monitor holds ``ref_ready`` and ``cap_ready`` to
follow each modelled request edge between the third and fifth ``clk``
edge. The bench passes 11 of 11 runs. The same test fails on a copy of the
TAP with the old decoded request and on one without the ``trst_n`` clear.

9. Resets in shift mode
=======================

Flat timing of T5 missed ``shift`` at SS by 266.8 ps: ``rst_n`` through
the top's reset bypass into partition registers, held to the 889 ps bound
of the asynchronous resets. In ``shift`` the tester drives ``rst_n`` and
``rst_reg_n`` as data at the shift clock, so that mode now times them as
inputs on ``clk`` and ``clk_reg`` with the 40% budget of the other test
inputs (4 ns of 10 ns), with hold checked; ``func`` and ``mbist`` keep the
889 ps bound. The partition's timing view is written in the flow's mode
(``test_mode`` at 0), so it carries ``rst_n``'s arc to the retiming
register but not the bypass: sign-off on the views sees the top's part of
those paths, flat timing the whole.

10. Partition run P5
====================

P5 is the partition built from its floorplan on with the flow of commit
``1643d30`` (6 threads): the two-clock macros' M5 grid and the macro
clock buffers of section 4, and the abstract of section 5.

=============================== ==========================================
Step                            Result
=============================== ==========================================
clock tree                      531 tree buffers; flops 220.9 ps mean at SS
                                (198.3 to 251.2), macros 236.4 ps
global route, after repair      setup +5.6 ps
detailed route                  0 markers, no antenna round
final, flow extraction          setup +25.4 ps; hold +36.0 ps at SS and
                                +8.7 ps at FF
cells                           31,809 placed with taps, 53.2%
                                utilization, fillers aside
=============================== ==========================================

``signoff run signoff/bsr_part.toml -j 6`` (14 minutes) passed 28 checks
and failed two. ``rebuilt`` failed because the committed views were
still P4's, and ``ir`` only because the pending list still held its row:
the drop was 2.13 mV (0.30%) on VDD and 1.88 mV (0.27%) on VSS against
0.4%. With P5's views committed and the row removed, ``--only
rebuilt,ir`` passed both, and the full run repeated on commit ``5e90e76``
(``-j 5``, 16 minutes) ended SIGNOFF PASS: 30 checks passed, ``frozen``,
``antenna``, ``levels`` and ``faults`` not applicable. Sign-off figures:
setup +21.3 ps at SS, hold +8.7 ps at FF, 79.4 mW, die 20,107 um2 against
the 20,200 um2 goal. ``runs/signoff_bsr_part.txt`` is the run's summary.

11. Top run T6
==============

T6 is the top built from its synthesis on, on P5's views, with the flow
of commit ``2dd1192``: the new grid, the clock tree of section 6, the
registered BIST request and the ECO stage. Placement, the tree and global
route ran on 8 threads. The first detailed route (8 threads, 68 minutes,
0 markers) was lost when the ECO stage's stamp rule wrote its digest over
``5_route.odb``: the rule sat outside a ``define`` and named its stamp
``$$@``, which the shell read as its own, empty ``$@``. The rule is
mended, ``flow/stamp.sh`` now refuses a path outside a ``.stamp`` folder,
and the route and the stages after it ran again on 14 threads.

=============================== ==========================================
Step                            Result
=============================== ==========================================
placement                       setup +0.9 ps, 80.0% utilization, 42,171
                                cells with taps
clock tree, before repair       setup -65.4 ps; hold -70.8 ps at SS and
                                -58.0 ps at FF (TNS -28,183 ps)
clock tree, after repair        setup +14.0 ps; hold +14.9 ps at SS and
                                +13.2 ps at FF; 238 cells for setup, 6,164
                                for hold (T5: 10,844)
top registers, SS               477.9 ps mean after repair (1,130 tree
                                buffers); the partitions' registers
                                14.5 ps later
global route                    no overflow; before repair setup -23.5 ps,
                                hold +0.9 ps at FF
global route, after repair      setup +5.0 ps, hold +17.3 ps at SS and
                                +8.0 ps at FF
detailed route                  0 markers (14 threads; the 8-thread route
                                before it gave the same counts at every
                                pass); setup +7.1 ps, hold +24.1 ps at SS
                                and -1.3 ps at FF (TNS -3.2 ps) from the
                                ECO stage's extraction
electrical, routed              10 pins over 320 ps at SS, worst
                                ``place9244/Y`` 384.6 ps, all BUFx2 repair
                                buffers and port buffers on long nets
=============================== ==========================================

The ECO stage found the 10 slew misses and 12 hold endpoints at FF,
inserted 2 buffers and resized 7 cells for slew and inserted 12 hold
buffers, and removed the wires of 3,220 nets around the 21 changed cells.
Its first route stopped in the third pass, 35 minutes in, at
``u_capbuf.bist_group[97]$_DFFE_PP_/SI`` (DRT-1231), a pin far from every
change. The second attempt, with the wires of 139 nets around that pin
removed, was killed by the kernel for want of memory 14 minutes in, while
the sign-off run below and the own checks ran beside it. The stage then
went on as written: T6's final database is its routed one, with the 10
slew misses and the 1.3 ps hold miss at FF, and the cells, 49,741 with
taps (46,031 standard cells: 28.7% LVT, 67.7% RVT, 3.6% SLVT), fill 80.7%
of the core. Whether the ECO's route ends cleanly with memory to spare
is not known.

12. Sign-off of T6
==================

So that sign-off could start before the ECO stage ended, it ran on run
T6r: T6's routed database taken through the final stage and the GDS in a
scratch checkout of the same commit, with ``make`` told that the ECO
database was up to date. T6r's netlist and DEF are byte for byte T6's
(``6_final.v`` and ``6_final.def`` have the same MD5), since T6's ECO fell
back to the routed database. ``signoff run signoff/bsr_top.toml -j 12``
on T6r, with P5's views and the partition's run above:

=================== =====================================================
Check               Result
=================== =====================================================
ir                  pass: 1.74% on VDD (12.2 mV), 1.78% on VSS (12.5 mV),
                    against 2.0%; T5 6.98% and 6.43%
lvs                 pass (T5: 4 shorts)
macros              pass (T5: 12 layers' obstructions differed)
clocks              pass (T5: 21 pins over 60 ps at TT)
crossings           pass once its entry names ``u_tap.bist_request``
                    (``--only crossings``); the full run had the old entry
structure, equiv,   pass
gatesim, bench,
coverage, power,
grid, placement,
parasitics, corners,
sdc, constrained,
exceptions, size
slack               fail: hold -1.3 ps at FF in ``func`` and ``mbist``
                    (5 endpoints, ``u_dispatch.class_data[81]`` to
                    ``u_capbuf`` write words); in ``shift`` ``rst_n`` to
                    ``u_rst_sync_core.stage[0]/D`` -27.5 ps at SS, -15.6 ps
                    at FF. Setup is met in every mode
electrical          fail: 10 pins over 320 ps at SS, worst ``place9244/Y``
                    384.6 ps
drc                 fail: 1,557 M4.W.3 markers, the same pads as T5's; the
                    check added the top's macros' LEF pins but not those
                    of the SRAMs inside the partition, although the
                    configuration now names their LEFs (a ``tool:`` row);
                    of the rules the check does not judge, V7.M8.AUX.2
                    rose from 31,796 markers in T5's windows to 282,386,
                    the default M7 to M8 cuts inside the wider M8 straps
levels, goals       pass
record              fail: the recorded figures are T5's
=================== =====================================================

The shift-mode hold miss comes from section 9: ``rst_n`` is now timed as
data in ``shift``, with a minimum input delay of 0, while the flow's own
constraints hold the resets to the 889 ps bound without a hold check, so
the flow never repaired hold on them. The first stage of the reset
synchronizer captures ``rst_n`` 27.5 ps too early. In ``shift`` the
synchronizers are bypassed, so nothing that stage captures is used, but
no proof or assertion of that was written, and no exception was added.
The fix is in the flow: hold repair on the reset inputs to their
synchronizers' first stages (a few delay cells in front of a 889 ps
bound), which needs the top to be built again from its clock tree.

13. Drop results
================

The drop of each level at the power-virus workload, at TT (0.7 V), with
the ``ir`` check's feed points and resistances; at 1.25 times the power
the drop is 1.25 times as large. Power is the check's: each level's own
cells at the virus activity, each macro's Liberty power and the
specification's macro power on top of it (R21), each partition at its own
run's 79.4 mW. The figures are estimates, since they rest on the
specification's macro power and on typical-only macro models.

=========== ====== ============== ================= ================== =================
Level       Rail   Drop           At 1.25 times     Worst place        Power, macros
=========== ====== ============== ================= ================== =================
bsr_part    VDD    0.30% 2.13 mV  0.38%             a row's start at   79.4 mW, 78% in
                                                    a transpose stack  macros
bsr_part    VSS    0.27% 1.88 mV  0.34%             tree buffer
                                                    ``clkbuf_5_5_0``
bsr_top     VDD    1.74% 12.2 mV  2.18%             ``u_part3``'s      391.1 mW, partitions
                                                    terminal           included; 73.7 mW
                                                                       own, 67% in macros
bsr_top     VSS    1.78% 12.5 mV  2.23%             ``u_part3``'s
                                                    terminal
both        VDD    2.04%          2.55% (3% limit)
both        VSS    2.05%          2.56% (3% limit)
=========== ====== ============== ================= ================== =================

The top's own cells drop at most 7.8 mV on VDD and 7.9 mV on VSS, along
the south edge; the partitions, each taken as one terminal, are the
worst nodes. ``runs/ir_T6_VDD.png`` and ``runs/ir_T6_VSS.png`` map the
top's own cells on a scale of 15 mV, ``runs/ir_P5_VDD.png`` and
``runs/ir_P5_VSS.png`` the partition's cells on 3 mV; macros and
partitions are grey. The sums are the two levels' worst drops added,
as ``scripts/signoff/ir_budget.py`` adds them.

14. Own checks on T6
====================

Run on T6r's databases in the scratch checkout: scan shift through all 46
chains passes (after the ICGx4 gates got a model in ``tb/cells``; the
first try stopped at Verilator for the missing module), the four-state
run passes, and SLVT share, pin sides, macro orientation and channel
widths pass. Flat timing of both netlists with their extracted
parasitics:

====== ====== ============ ============
Corner Mode   Setup WNS    Hold WNS
====== ====== ============ ============
SS     func   +7.1 ps      +24.1 ps
SS     shift  +50.8 ps     -27.0 ps
SS     mbist  +7.1 ps      +24.1 ps
FF     func   +185.7 ps    -5.5 ps
FF     shift  +432.1 ps    -34.2 ps
====== ====== ============ ============

``shift`` setup at SS, 266.8 ps short in T5, now passes; the hold misses
are those of section 12, read 4 ps worse flat at FF, as the partition's
hold inside the top reads worse than alone. The own clock-path slew
script and the summed drop script were not run on T6 (the summed drop
above is the two sign-off figures added by hand); a first attempt at the
slew script started to rebuild the partition in the scratch checkout and
was stopped.

15. Clean rebuild: runs P6 and T7
=================================

P6 and T7 are both levels built by ``make -j2 signoff`` in a clean clone
of the repository (empty build folder), with ``THREADS_bsr_part=6``,
``THREADS_bsr_top=8``, 14 threads for the top's detailed route and ECO
stage, and ``SIGNOFF_ARGS=--record``. Three fixes from T6's sign-off went
in first (commit ``9f57694``):

=================================== =======================================
Fix                                 Cause in T6
=================================== =======================================
``rst_n`` and ``rst_reg_n`` timed   the flow held them to the 889 ps bound
as data in the flow's constraints,  without a hold check, while ``shift``
setup and hold                      times them with a minimum input delay
                                    of 0, so hold into the synchronizers'
                                    first stages was never repaired
                                    (-27.5 ps at SS)
global-route hold margin 12 ps at   T6 lost 9.3 ps of hold at FF from
the top (was 8)                     global route to extraction
small buffers whose nets span more  the rule measured spans between cell
than 100 um sized up to BUFx6f,     origins, which for a partition pin is
spans between pin shapes            the partition's corner, and sized none;
                                    8 repair buffers driving 160 to 220 um
                                    to the partitions' ``pix_data`` pins and
                                    2 scan input buffers were over 320 ps
=================================== =======================================

The build did not go through in one invocation. The first stopped at
once on the top's side: the top's clock-tree stamp names the partition's
clock report, which no rule made, so make gave up on the top while the
partition was built. The report is now a product of the partition's final
stage (``e322bdb``). The partition, P6, was complete by then, and the
second invocation went on from its stages. The third and fourth went on
from the top's routed database after changes to the ECO stage, below.

P6 is not P5 bit for bit, although both ran the same partition flow at 6
threads: the clock-tree stage numbers the macro clock buffers in the
order of the macros' database handles, which sort by address, so buffer
names and then the detailed route differ. Placement and the tree's
timing reports are identical. The views differ by up to 0.2 ps in their
arcs, and P6's views are committed. The stage now sorts the macros by
instance name; that change came after the run, and no run has shown yet
that the partition then repeats.

=============================== ==========================================
P6 step                         Result
=============================== ==========================================
clock tree                      flops 206.3 ps mean at SS, 137.7 ps at FF
detailed route                  0 markers, 19 minutes
final, flow extraction          setup +27.5 ps; hold +35.8 ps at SS and
                                +8.8 ps at FF
cells                           31,809 placed with taps, 53.2%
                                utilization, fillers aside
sign-off                        SIGNOFF PASS, and with ``--release`` too
                                (30 checks passed)
=============================== ==========================================

The top's stages of T7:

=============================== ==========================================
T7 step                         Result
=============================== ==========================================
placement                       setup +0.92 ps, 38,461 standard cells
clock tree, before repair       hold -471.9 ps at SS and -300.3 ps at FF,
                                the reset inputs now among the endpoints
clock tree, after repair        setup +15.4 ps; hold +15.3 ps at SS and
                                +10.5 ps at FF; 235 cells for setup,
                                6,344 for hold (T6: 6,164)
top registers, SS               477.8 ps mean after repair; the
                                partitions' registers 14.5 ps later
global route                    no overflow; 7 buffers sized up for
                                spans of 100 to 107 um; before repair
                                setup -24.6 ps, hold +2.5 ps at FF
global route, after repair      setup +5.0 ps, hold +16.3 ps at SS and
                                +12.0 ps at FF (57 hold cells)
detailed route                  0 markers (14 threads)
routed, extracted               setup -13.0 ps at SS (3 endpoints, worst
                                ``u_compare3.emit_mask[0]``), hold
                                -2.9 ps at FF (20 endpoints), no slew or
                                load miss
=============================== ==========================================

Global route to extraction took 18 ps of setup at SS and 15 ps of hold at
FF, twice T6's loss. The ECO stage had repaired only slew, load and hold,
so the second invocation was stopped in its ECO stage, and the stage now
repairs setup too (``a8eb935``): 7 endpoints, 22 cells resized, 20 hold
buffers. Its route then stopped 30 minutes in with DRT-1231 at two scan
inputs, ``u_capbuf.g_read_data[1].read_word[5]`` and
``u_defect_queue.g_queue[1].g_entry[9].entry[11]``, whose nets lost their
wires as neighbours of a changed cell. Both are fed by HB4xp67 hold cells
that the tree stage placed beside them, not by cells of the ECO. The
retry cleared the wires around the first named pin only, so it would have
stopped at the second. The third invocation was stopped, the retry now
clears around every pin that the router names, and the stage removes the
wires around every cell on a net whose pins changed as well
(``c93c3a1``). The comment in ``flow/eco.tcl`` that tied the stops to new
hold buffers was wrong, as the check of the database above shows, and is
corrected after the run.

The fourth invocation, on ``c93c3a1``, repaired the same 7 setup and 20
hold endpoints and removed the wires of 12,826 nets (792 cells counted as
changed). Its first route stopped again with DRT-1231 at the same two scan
inputs in the same pass, about 50 minutes into the route, so the new
clearing rule did not reach them. The second attempt, with the wires of
466 nets around both pins removed as well, routed clean in about 55 minutes
(0 markers), and the extraction after it gave setup +6.9 ps at SS, hold
+21.4 ps at SS and +2.8 ps at FF, and no slew or load miss. The stage's
log check then failed on one warning of the timer, STA-0349 (instance
``u_compare0.result\[50\]$_DFF_P_`` not found), printed in the ECO
session, and make deleted ``5_eco.odb``; the cause of the warning was not
found. Run T7e takes the ECO's routed database from the stage's scratch
folder instead (below).
Both pins are driven by hold cells that stood in the routed database
before the ECO. Both flops stand at x = 152.172 um, with the same
neighbours as in the routed database, so the cause lies in how the router
treats these pins once their wires are gone, and was not found.

16. Sign-off of T7r
===================

So that T7 could be judged while its ECO route ran, run T7r takes T7's
routed database through the final stage and the GDS in a scratch clone
of commit ``c93c3a1``, with make told that the ECO database is the routed
one, which is what the ECO stage writes when its route fails.
``signoff run signoff/bsr_top.toml --only
slack,electrical,clocks,crossings,sdc,constrained,exceptions,corners,parasitics
-j 4`` gave the following; ``ir``, ``lvs``, ``drc`` and the function
checks were not run on T7r.

=================== =====================================================
Check               Result
=================== =====================================================
electrical          every item passes (T6: 10 pins over 320 ps); the
                    check fails only because the pending row is stale
crossings           pass
clocks              pass, 33 items; clock-path slew 50.8 ps, port skew
                    66.9 ps
sdc, constrained,   pass (11 exceptions, 1,710 excepted endpoints)
exceptions,
parasitics, corners
slack               setup misses by 156.0 ps at SS in ``func`` and
                    ``mbist`` on ``rst_n`` to
                    ``u_rst_sync_core.stage[0]``; hold misses by 2.9 ps
                    at FF in every mode, 2 endpoints (scan inputs in
                    ``u_defect_queue``). ``shift`` hold at SS passes (T6:
                    -27.5 ps)
=================== =====================================================

The setup miss is new, and the fix of section 15 made it. The flow now
repairs hold on ``rst_n`` into the synchronizer's first stage, and against
a clock that arrives 478 ps after the pin at SS and 306 ps at FF it put 7
HB4xp67 delay cells on the input, 920 ps at SS. ``func`` and ``mbist``
bound the same path to 889 ps without clock latency, so the path that
``shift``'s hold wants long is one that ``func`` wants short, and no delay
meets both at SS and FF. In ``shift`` the synchronizers are bypassed
(``test_mode`` selects ``rst_n`` itself) and their flops are not scan
flops, so nothing the first stage captures in test mode is used or
observed. The fix that follows from this is to take the resets out of the
flow's hold repair again (as in T6) and to exclude hold into the
synchronizers' first stages in ``shift`` with that reason, backed by a
proof that the synchronizer's output equals its input whenever
``test_mode`` is 1. Both were written after T7r: ``flow.sdc`` no longer
times the resets as data, ``shift.sdc`` excludes hold into the two first
stages with that reason, and ``tests/formal/rst_sync_bypass.sby`` proves
the bypass by k-induction (it fails on a copy whose output is the last
stage alone). The early sign-off check on the synthesized top reads the
new constraints (``sdc``, ``exceptions``, ``constrained`` pass, 12
exceptions). The top must be built again from its floorplan for it, and
that run has not been made.

The hold misses at FF are the extraction's loss from global route that
the ECO stage repairs (section 15). With the ECO's route stopped, they
stay.

On T7r the own DRC check over the 52 SRAM copies passes with the SRAM
pins drawn in and fails without them, as on T6. ``make handoff`` in the
same clone wrote every view and the manifest from T7r's databases.

Run T7e is T7 after its ECO stage: the stage's routed database, taken from
its scratch folder, through the final stage and the GDS in the same
scratch clone. ``signoff run signoff/bsr_top.toml --only slack,electrical
-j 12``:

=================== =====================================================
Check               Result
=================== =====================================================
electrical          every item passes; the check fails only because the
                    clone's pending list still held the T6 row
slack               hold passes in every mode (+2.8 ps at FF); setup
                    passes everywhere but on ``rst_n`` to
                    ``u_rst_sync_core.stage[0]``, -153.1 ps at SS in
                    ``func`` and ``mbist``, the one endpoint
=================== =====================================================

The other checks were not run on T7e. ``runs/signoff_bsr_top_T7.txt``
holds both runs' summaries (lines cut at 400 characters, notes left out). With the reset fix above, the top's
timing, as far as it was judged, would be met; that needs the top built
again, which has not been done.

17. Clean rebuild: runs P7 and T8
=================================

P7 and T8 are both levels built by ``make -j2 signoff`` in a clean clone
of commit ``f9268ad`` (empty build folder), with ``THREADS_bsr_part=6``,
``THREADS_bsr_top=8`` and 14 threads for the top's detailed route and ECO
stage. Into this run went, besides the fixes of section 16 (resets out of
the flow's hold repair, shift's hold into the bypassed synchronizers
excluded, macros ordered by name in the partition's tree stage):

=================================== =======================================
Change                              Cause
=================================== =======================================
the ECO stage finds the cells it    ``get_cells`` read a database name such
pads by ``sta::find_instance``, and as ``result\[50\]`` as a pattern and
stops if one is not found           found nothing: the STA-0349 warning
                                    that failed T7's ECO stage; that cell
                                    went unpadded
global-route margins at the top:    T7 lost 18.0 ps of setup at SS and
setup 20 ps (was 5), hold 18 ps     14.9 ps of hold at FF from global route
(was 12)                            to extraction, and each loss took an
                                    ECO route of about an hour
=================================== =======================================

Changed during the run, in files that no stage of the flow reads (the
clone was brought to each commit before the step that reads it):

=================================== =======================================
Change                              Cause
=================================== =======================================
flat timing reads the parasitics    on T7e the flat run chose the port
before the constraints, as the      budgets' reference register on
sign-off command does (``7257537``) unannotated clock arrivals, and read
                                    hold at FF 9.2 ps short on ``pt_in``
                                    into ``u_passthru``; read in this order
                                    T7e passes hold at FF in every mode
                                    (+1.2 ps) and misses only the setup of
                                    ``rst_n`` (-153.1 ps), as sign-off does
the macro models check that their   mutant 26 (an inverted macro clock)
inputs change only with their own   survived every zero-delay run
clock edge (``f21cd6a``)            (``runs/verification.rst``)
P7's partition views committed      the rebuilt check of P7 against P6's
(``f21cd6a``)                       views failed on 95 Liberty entries
                                    over 1% (pin capacitances of the
                                    ``mbist_*`` inputs, for one): the tree
                                    stage's new macro order changes the
                                    layout
=================================== =======================================

``SIGNOFF_ARGS`` was given as ``--release --record``, which the command
refuses (SIGNOFF ERROR: a release compares figures with the record and
may not write it), so make's sign-off steps ended at once on both levels.
Sign-off was run again in the same clone from the databases that make had
built: ``signoff run signoff/bsr_part.toml -j 6 --record``, then with
``--release`` into a folder of its own.

=============================== ==========================================
P7 step                         Result
=============================== ==========================================
final, flow extraction          setup +26.5 ps; hold +35.8 ps at SS and
                                +9.0 ps at FF
sign-off                        SIGNOFF PASS, 29 checks passed (``lock``
                                and ``rebuilt`` on P7's committed views):
                                setup +22.1 ps, hold +9.0 ps at FF, power
                                79.36 mW
=============================== ==========================================

=============================== ==========================================
T8 step                         Result
=============================== ==========================================
clock tree, after repair        setup +15.4 ps; hold +15.3 ps at SS and
                                +10.5 ps at FF; 235 cells for setup,
                                6,333 for hold (T7: 6,344); flops 477.8 ps
                                mean at SS, as in T7
global route, before repair     setup -22.2 ps, hold +2.1 ps at FF
global route, after repair      setup +2.5 ps, hold +21.0 ps at SS and
                                +15.9 ps at FF; 1,337 hold cells for
                                1,320 endpoints under 18 ps (T7: 57 under
                                12 ps)
=============================== ==========================================

The hold repair at global route took about an hour, where T7's took under
one: every hold cell makes the global router update its dirty nets and
their congestion neighbourhood (a stack sample of the stage showed
``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``),
and the 18 ps margin raised the endpoints from 57 to 1,320. The setup
repair ended at +19.9 ps, and the stage's report after the hold repair
and the antenna diodes reads +2.5 ps; which of the two took the margin
was not measured. If it was the hold repair, that repair needs the setup
margin as well (``-setup_margin``); that change is not in this run.

=============================== ==========================================
T8 step                         Result
=============================== ==========================================
detailed route                  0 markers, 46 minutes at 14 threads
routed, flow extraction         setup +0.1 ps at SS, hold +24.7 ps at SS
                                and +8.1 ps at FF, no slew or load miss;
                                the ECO stage found nothing to repair
cells                           51,227 placed with taps (47,517 standard
                                cells, 4.0% SLVT), 80.9% utilization
=============================== ==========================================

``signoff run signoff/bsr_top.toml -j 12 --record`` on T8 (the clone at
``e7a017b``; ``runs/signoff_bsr_top.txt``): SIGNOFF FAIL, 27 checks
passed, among them ``lvs``, ``ir`` (1.74% on VDD, 1.78% on VSS against
2.0%), ``clocks`` (port skew of ``clk`` 24.4 ps at SS against 44.5 ps,
clock-pin slew 52.9 ps at TT against 60 ps), ``electrical``,
``crossings``, ``gatesim``, ``mutants``, ``equiv`` and ``levels``. Three
failed:

=================== =====================================================
Check               Result
=================== =====================================================
slack               setup in ``func`` at SS 2.1 ps short on one endpoint,
                    ``cap_data[16]`` to ``u_dispatch.cap_skid_data[16]``,
                    whose input path holds two HB4xp67 hold cells of the
                    tree stage (234 ps); hold passes in every mode
                    (+8.1 ps at FF). The flow's extraction read this path
                    2.2 ps better, so the ECO stage left it
drc                 1,440 M4.W.3 markers from (40.15, 242.64), the
                    partition's M4 pads on its SRAMs' supply bars, read
                    without the SRAMs' pins (``tool:`` row, as in T6)
record              the pending row ``bsr_top:record`` had nothing left to
                    hold once T8's figures were recorded; it is removed
=================== =====================================================

The own scripts on P7 and T8 (make's ``own-checks`` in the same clone,
and the top's clock-path slew, summed drop, bump currents and flat timing
again after the top's sign-off had written its outputs):

=================== =====================================================
Script              Result
=================== =====================================================
scan shift          pass at both levels (top: 46 chains, each the length
                    its report gives)
four-state run      pass
SLVT, pins, macro   pass
orientation,
utilization,
channels
clock-path slew     pass at both levels in every mode at SS and FF (top:
                    0 of 4,854 limited clock-tree pins over the limit)
nested SRAM DRC     0 judged markers with the SRAMs' pins drawn, 6,216
                    M4.W.3 without them
summed drop         2.05% on VDD and VSS at the virus power (2.4%
                    allowed), 2.56% and 2.57% at 1.25 times (3% allowed)
bump currents       largest 39.6 mA (VDD) and 37.7 mA (VSS), mean
                    26.6 mA; each rail's bumps add up to its 559.4 mA
flat timing         fails ``func`` at SS: setup -11.9 ps on the same
                    input path, ``cap_data[16]`` into
                    ``u_dispatch.cap_skid_data[16]`` (TNS -31.7 ps, three
                    endpoints); every other mode and corner passes (hold
                    +8.1 ps at FF, ``mbist`` setup +0.1 ps at SS)
=================== =====================================================

Flat timing reads this path 9.8 ps worse than sign-off because the two
count the input budget from different registers. Sign-off measures the
mean clock arrival over the top's own registers, where the partitions
are timing models; the flat run measures it over every register, the
partitions' 15,072 among them, whose mean lies later, and so picks a
reference register that the clock reaches at 505.5 ps, against the
capture register's 456.4 ps. The flat check should take its reference
registers from sign-off's constraints; that change has not been made,
and the flat miss stays listed.
