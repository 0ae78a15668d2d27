.. ==========================================================================
.. placement.rst
.. First placement of both levels at the slow corner
.. ==========================================================================

=======================================
Wismar-BSR First Placement, Both Levels
=======================================

1. Partition
============

The partition was synthesized, floorplanned, stitched and placed with
``make views-part`` on 8 threads. Timing is read at SS (0.63 V, 100 C) with
the flow constraints of the partition, ideal clocks, placement parasitics,
5% OCV, 10% on the macros and 27 ps of setup uncertainty.

The stage times and results are listed below.

=================== ======== ===================================================
Stage               Time     Result
=================== ======== ===================================================
synthesis           1 m 52 s 22,984 cells, 2,666 flops, 7 clock gates, 0% SLVT
floorplan           10 s     111.9 x 168.2 um core, 11 macros legal
power grid, taps    1 m 16 s 3,738 end caps, 194 taps, both nets connected
global placement    2 m 05 s scan stitched, 8 chains of 333 or 334 flops
repair              6 m 25 s WNS -0.03 ps, TNS -0.03 ps
views               30 s     abstract and slow and fast timing models
=================== ======== ===================================================

The CI target ``ci-place`` (synthesis through the stitched global placement)
takes about 5.5 minutes.

After repair the partition holds 27,116 standard cells (31,048 placed
instances with the taps) at 53.1% utilization. SLVT cells are 8.1% of the
standard cells, LVT 35.6% and RVT 56.4%.

1.1 Synthesis settings
----------------------

Both synthesis scripts were run on the same RTL with the stock adder map
off and LVT and RVT cells. The netlist was timed at SS without wires.

=================== ========= ========== ========== ========
Setting             Run time  Cells      WNS (ps)   TNS (ns)
=================== ========= ========== ========== ========
``-noabc``          1 m 52 s  23,025     -176       -16.2
default             3 m 05 s  22,025     -303       -26.0
=================== ========= ========== ========== ========

The flow keeps ``-noabc``. With LVT, RVT and SLVT allowed, synthesis gave
25.6% SLVT, above the 25% cap, so synthesis uses LVT and RVT and repair adds
SLVT where the paths need it.

1.2 Scan enable
---------------

The first placement missed by 965 ps on the ``scan_en`` paths. The
resizer had strung 33 buffers one after another on the 2,673 sinks of the
enable, 1.4 ns from the port to the last flop. The enable is now kept out of
the resizer during global placement and gets a two-level tree by location
after it (132 leaf and 12 branch buffers). Repair then started from
-195 ps on the resampler products and closed to -0.03 ps.

1.3 Worst paths
---------------

The worst paths after repair are the resampler's vertical and horizontal
products and the row recursion, 17 to 24 cells deep in 820 to 840 ps.

======= ======== ===== ======================================================
Slack   Arrival  Depth Path
======= ======== ===== ======================================================
-0.0    825.1    24    ``u_resample.window[34]`` to ``horizontal_high[2][17]``
0.4     832.9    21    ``u_resample.window[54]`` to ``horizontal_high[3][16]``
0.7     833.2    23    ``u_resample.horizontal_pair[0][0]`` to ``horizontal_sum[29]``
1.2     828.1    23    ``u_resample.history[0][77]`` to ``vertical_low[1][21]``
2.6     839.7    23    ``u_row_causal.causal[2]`` to ``causal[13]``
======= ======== ===== ======================================================

The layout picture is ``build/bsr_part/reports/3_place_final.png``.

2. Top level
============

The top was synthesized with the partition as a black box and floorplanned
around the placed partition's abstract and timing models. Its flow
constraints stopped the placement stage twice, as the flow requires:

* ``rst_n``, ``rst_reg_n`` and ``trst_n`` have no input delay, so the first
  stages of both reset synchronizers are unconstrained endpoints.
* ``scan_en`` carries input delays on ``clk``, ``clk_reg`` and ``tck``, and
  the 889 ps crossing bound then applies from ``tck`` to the partitions'
  ``scan_en`` pins (-8.3 ns). ``test_mode`` to ``reg_ack`` meets the same
  bound (-4.7 ns).

For the first placement these were answered in a private wrapper of the
top's flow constraints (input delays on the three resets, the crossing bound
cut where ``scan_en`` and ``test_mode`` are timed on another clock). The
constraints themselves were left unchanged.

=================== ======== ===================================================
Stage               Time     Result
=================== ======== ===================================================
synthesis           1 m 07 s 42,528 cells, 9,273 flops, 67 clock gates, 0% SLVT
floorplan           1 m      337.9 x 363.4 um die, spine 96.8 um, 12 macros legal
power grid, taps    6 m 20 s 2,676 end caps, 1,634 taps, both nets connected
global placement    5 m 30 s 10 chains stitched, scan enable tree of 9,317 sinks
=================== ======== ===================================================

The eight ``clk`` chains hold 1,140 or 1,141 flops each, over the limit of
1,000. With 9,120 scan flops on ``clk`` the top needs ten chains, or fewer
flops. The ``clk_reg`` chain holds 59 flops and the ``tck`` chain 63.

The top holds 42,528 cells against the plan's 16,000, above the limit of
32,000 cells in the top's sign-off limits.

At global placement the worst register-to-register path of the top is the
defect queue's record count into the output register, 18 to 19 cells deep:

======= ======== ===== ======================================================
Slack   Arrival  Depth Path
======= ======== ===== ======================================================
-92.4   930.8    19    ``u_defect_queue.count[15]`` to ``dfct_data[36]``
-92.0   929.8    18    ``u_defect_queue.count[15]`` to ``dfct_data[32]``
44.8    807.5    10    ``u_regs.hold_address[7]`` to ``core_read_data[15]``
======= ======== ===== ======================================================

Repair of the top took 8 minutes. It leaves 44,036 standard cells (48,346
placed instances with the taps) at 79.0% utilization of the core, which the
partitions fill, and 0.7% SLVT. Every register-to-register path of the top
now meets at SS (worst +47 ps, ``u_regs.hold_address[7]`` to
``core_read_data[5]``, 10 cells). The top's WNS of -4,207 ps and TNS of
-11.1 ns come from port paths only:

========= ===================================== ===============================
Slack     Path                                  Cause
========= ===================================== ===============================
-4,207    ``rst_reg_n`` to ``reg_ack``          889 ps reset bound against a
                                                5 ns output delay
-375      ``scan_en`` to ``u_part1/scan_en``    partition's enable tree, 465 ps
                                                setup in its timing model
-305      ``test_mode`` to ``cap_ready``        reset bypass timed at 889 ps
-289      ``test_mode`` to ``u_part3/rst_n``    reset bypass timed at 889 ps
========= ===================================== ===============================

The enable tree now adds branch levels until at most 12 buffers hang on
the port; that change has not been run at the top. The picture is
``build/bsr_top/reports/3_place_final.png``.

3. Partition on the later RTL
=============================

The partition was run again on the RTL as it stands at the end of these
runs (``make views-part``, 4 m 12 s through global placement, repair 4 m).

========================== ==================================================
Item                       Result
========================== ==================================================
synthesis                  25,233 cells, 3,084 flops, 8 clock gates
core                       115.9 x 168.2 um, 52.3% utilization
after repair               27,888 standard cells, 4.9% SLVT
setup at SS                WNS -0.21 ps, TNS -0.21 ps
scan                       8 chains of 385 or 386 flops
worst path                 ``u_col_anticausal.coefficient[0]`` to
                           ``u_resample.vertical_middle[0][19]``, 27 cells,
                           830.6 ps
========================== ==================================================

4. Not checked
==============

Sections 1 and 2 used the RTL as it stood at the first partition
synthesis. The top has not been run on the later RTL, whose scan ports
(46 chains) the chain plan now follows. Hold, clock trees and routing are later
stages.
