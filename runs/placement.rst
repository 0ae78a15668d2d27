.. ==========================================================================
.. placement.rst
.. Trial placement of both levels at the slow corner
.. ==========================================================================

========================================
Wismar-BSR Trial Placement, Both Levels
========================================

1. Conditions
=============

Both levels were synthesized, floorplanned, scan-swapped, stitched and placed
with ``make views-part`` and ``make place-top`` on 8 threads. Timing is read at
SS (0.63 V, 100 C) with each level's flow constraints
(``constraints/<level>/flow.sdc``): ideal clocks, placement parasitics, 5% OCV,
10% on the macros, 27 ps of setup uncertainty, scan flip-flops (SDFH) and the
RTL's clock gates. The flow holds ``test_mode`` at 0 and gives ``scan_en`` the
10 ns shift period. Hold is not judged before the clock tree.

2. Partition
============

The stage times and results of the final partition run are listed below.

=================== ======== ===================================================
Stage               Time     Result
=================== ======== ===================================================
synthesis           1 m 12 s 25,233 cells, 3,084 flip-flops, 8 clock gates
floorplan, grid     1 m 30 s 115.9 x 168.2 um core, 11 macros legal, taps
global placement    2 m      scan stitched, 8 chains of 385 or 386 flip-flops
repair              5 m      WNS +1.1 ps, TNS 0
views               30 s     abstract, slow, fast and typical timing models
=================== ======== ===================================================

After repair the partition holds 27,851 standard cells (32,157 placed
instances with the taps) at 52.2% utilization. SLVT cells are 4.7% of the
standard cells, LVT 30.5% and RVT 64.7%. The CI target ``ci-place``
(synthesis through the stitched global placement) took about 4 minutes.

2.1 Synthesis settings
----------------------

Both Yosys scripts were run on the same RTL with the stock adder map off and
LVT and RVT cells, and the netlist was timed at SS without wires.

=================== ========= ========== ========== ========
Setting             Run time  Cells      WNS (ps)   TNS (ns)
=================== ========= ========== ========== ========
``-noabc``          1 m 52 s  23,025     -176       -16.2
default             3 m 05 s  22,025     -303       -26.0
=================== ========= ========== ========== ========

The flow keeps ``-noabc``. With SLVT allowed in synthesis it gave 25.6% SLVT,
above the 25% cap, so synthesis uses LVT and RVT and repair adds SLVT where
the paths need it.

2.2 Scan enable
---------------

The first placement missed by 965 ps on the ``scan_en`` paths. The resizer had
strung 33 buffers one after another on the 2,673 sinks of the enable, 1.4 ns
from the port to the last flip-flop. The enable is now kept out of the
resizer during global placement and gets a two-level tree by location after
it (132 leaf and 12 branch buffers).

2.3 Worst paths
---------------

The worst paths after repair are the resampler's products, 20 to 27 cells
deep, arriving at 828 to 836 ps. They close with no margin for the clock tree
and routing, so the resampler's product stages are the first candidates for a
deeper pipeline before RTL freeze.

======= ======== ===== ======================================================
Slack   Arrival  Depth Path
======= ======== ===== ======================================================
1.1     830.3    22    ``u_resample.window[36]`` to ``horizontal_high[2][18]``
1.3     828.5    27    ``u_col_anticausal.coefficient[1]`` to
                       ``u_resample.vertical_middle[0][19]``
1.5     832.0    20    ``u_resample.horizontal_weight[35]`` to
                       ``horizontal_high[1][16]``
1.7     836.1    21    ``u_resample.vertical_middle[1][5]`` to
                       ``vertical_term[1][29]``
======= ======== ===== ======================================================

3. Top
======

The top was placed with the partitions as blocks, timed through the
partition's slow model written from its placed database.

The die is 340.2 x 363.4 um. The four partitions stand in two columns with
plain middle channels of 9.72 um, and the eight captured-image macros stand
in the spine beside their partitions. The results are listed below.

=================== ======== ===================================================
Stage               Time     Result
=================== ======== ===================================================
synthesis           41 s     35,131 cells, 8,349 flip-flops, 91 clock gates
floorplan, grid     3 m      four partitions and eight macros legal, M1 to M9
global placement    4 m      scan stitched: 12 chains of 683 or 684 flip-flops
                             on ``clk``, 59 on ``clk_reg``, 63 on ``tck``
repair              3 m      WNS +1.4 ps, TNS 0
=================== ======== ===================================================

After repair the top's own logic holds 37,564 standard cells (41,236 placed
instances with the taps), with 0.8% SLVT, 34.8% LVT and 64.4% RVT. The
utilization over the whole core, partitions included, is 79.9%. The worst
paths are the defect queue's read side and the comparators' difference
stages, 14 to 19 cells deep.

An earlier run on the same floorplan with a provisional SDC failed by
4,207 ps on ``rst_reg_n`` to ``reg_ack`` and by up to 375 ps on ``scan_en``
and ``test_mode`` paths. All of them were paths that exist only in scan
test: the 889 ps reset bound applied to a port-to-port path through the
reset bypass, and ``scan_en`` was timed at the core period. The flow SDC now
holds ``test_mode`` at 0 and gives ``scan_en`` the shift period, and the shift
mode cuts the reset-to-ready port paths with a written reason.

The partition's model from placement is an estimate, so the top's
boundary paths are estimates too.

4. Not checked
==============

No clock tree, routing or extraction has been run, so hold at FF, the clock
skew and latency budgets (250 ps in the partition, the same at the top), the
IR drop and every layout check remain open. The partition's timing models are
estimates from placement.
