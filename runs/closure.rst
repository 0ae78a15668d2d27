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
