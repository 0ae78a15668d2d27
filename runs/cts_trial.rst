.. ==========================================================================
.. cts_trial.rst
.. Partition clock tree and global route trial
.. ==========================================================================

===================================================
Wismar-BSR Partition Clock Tree and Global Route
===================================================

1. Run
======

The placed partition (``3_place_final.odb``, 27,851 standard cells, setup
met at SS with ideal clocks) was copied into a scratch folder and taken
through the two new stages once, on 4 threads, with the stage scripts run
directly rather than through make:

.. code-block:: sh

   export FLOW_LEVEL=bsr_part FLOW_SDC=constraints/bsr_part/flow.sdc FLOW_THREADS=4
   openroad -no_init -no_splash -exit -threads 4 flow/cts.tcl
   openroad -no_init -no_splash -exit -threads 4 flow/groute.tcl
   xvfb-run -a openroad -no_init -no_splash -threads 4 -gui flow/congestion.tcl

Both stages read SS and FF in one session (``flow/corners.tcl``), with the
flow constraints, 5% OCV, 10% on the macros and the clock wires estimated on
M5. Both logs passed ``flow/check_log.sh``. The clock tree stage took
2 m 38 s and global routing 3 m 10 s, of which pin access was about 2 minutes.
The make targets ``cts-part`` and ``groute-part`` run the same scripts;
they were only listed with ``make -n``. After the run the comments of
``flow/cts.tcl`` were corrected and the failure path of
``flow/groute.tcl`` was moved ahead of its database, and global routing was
run again with the final script.

2. Clock tree
=============

The SRAMs' 14 clock pins are taken off the root net before the tree is
built. The tree builder then makes one register tree of SLVT BUFx8 and
BUFx12 and a second tree that feeds the eight clock gates. A BUFx12 is put at
the ``clk`` pin, and each macro gets a BUFx12 of its own beside its clock
pins, driven from the branch net above the nearest ungated leaf. The SDC is
then read again with ``::clock_tree_built`` set, and setup is repaired at SS
and hold at SS and FF with 10 ps of hold margin.

The insertion delay is the mean latency from the ``clk`` pin, with the
sign-off driver (BUFx2) on it, to the registers' clock pins, midway between
early and late. It was measured as follows after repair.

======== ====== ======= ========= ======== ======== ========
Sinks    Corner Count   Mean (ps) Min (ps) Max (ps) Spread
======== ====== ======= ========= ======== ======== ========
flops    SS     3,095   240.6     224.1    272.5    48.4
macros   SS     14      254.3     243.0    264.2    21.3
flops    FF     3,095   159.0     144.7    175.9    31.1
macros   FF     14      167.2     158.8    175.0    16.1
======== ====== ======= ========= ======== ======== ========

The tree meets the 250 ps budget at SS by 9 ps. Every register that a port
reaches lies within +31.9 ps of the mean at SS and +16.9 ps at FF. The
macros are clocked about 14 ps after the flops' mean at SS.
``report_clock_skew`` gives 186.7 ps of setup skew at SS, which is the clock
gate ``u_resample.u_settings_gate`` (clocked at 107.6 ps) against a flop at
271.9 ps, and -66.5 ps of hold skew at FF against the row reversal macro.

The development runs were made on an earlier placement of the partition,
with the tree builder alone and no repair. They show where the insertion
delay went.

=========================================== ========= ======== ==========
Tree                                        Mean (ps) Spread   Macros
=========================================== ========= ======== ==========
LVT, macros on the nearest leaf             306.1     62.3     334.5
SLVT, macros on the nearest leaf            286.2     59.0     312.0
LVT, pin buffer, macro buffers              263.2     53.8     281.5
SLVT, pin buffer, macro buffers             241.9     46.4     258.4
=========================================== ========= ======== ==========

Without the pin buffer, the BUFx2 driver at ``clk`` drives about 110 um of
wire to the two tree roots (20.7 fF), which took 85 ps with a 168 ps slew,
and the root buffer behind it another 56 ps. With the buffer the pin takes
6 ps and the buffer 27 ps. A macro clock pin is 25 fF, as much as 50 flops,
so a macro hung directly on a leaf was clocked about 30 ps late and slowed
that leaf's flops too.

3. Timing repair
================

The worst slacks before and after repair, with placement parasitics, are
listed below.

=================== ================= =================
Check               Before (WNS, TNS) After (WNS, TNS)
=================== ================= =================
setup at SS         -45.7, -2,126.2   +0.6, 0
hold at SS          -54.3, -2,619.5   +23.1, 0
hold at FF          -51.5, -8,828.0   +9.2, 0
=================== ================= =================

All figures are in ps. The stage added 1,912 cells, 34,069 placed instances
with the taps and 29,763 standard cells in all:

* 466 by the tree step (447 tree buffers, 6 delay buffers, the pin buffer,
  11 macro buffers and one more cell);
* 8 by setup repair (22 buffers inserted, 15 removed, one clone, 496
  resized, 309 of them to another Vt);
* 1,438 by hold repair, for 656 endpoints (the tool reports 957 insertions).

The worst hold endpoints before repair were the macros' write data and the
scan inputs of neighbouring flops. SLVT cells are 6.7% of the standard cells,
LVT 28.3% and RVT 65.0%.

4. Global route
===============

Global routing ran on M2 to M6 (M4 to M6 for clocks) with the platform's
capacity reduction of 0.25 on every layer. No gcell overflowed. The usage by
layer is given below.

===== ========= ======== ======= ========
Layer Resource  Demand   Usage   Overflow
===== ========= ======== ======= ========
M2    355,569   64,299   18.1%   0
M3    469,576   148,980  31.7%   0
M4    360,710   16,070   4.5%    0
M5    414,610   38,928   9.4%    0
M6    326,520   18,501   5.7%    0
===== ========= ======== ======= ========

The wire length is 212,769 um over 30,506 nets. The congestion picture
(``reports/5_groute_congestion.png``) shows the densest routing in the
central channel between the transpose stacks, with no hot spot elsewhere.

With global-route parasitics the setup WNS at SS is -37.6 ps and the TNS
-1,225 ps, with at least 100 failing endpoints. The worst are the
resampler's products (``u_resample.vertical_weight[45]`` to
``vertical_middle[0][19]``, -37.6 ps), the column gain adders (-28 ps) and
the row recursion (-21.9 ps). Hold stays met: +16.8 ps at SS and +1.1 ps at
FF.

5. Faults and open items
========================

The following were seen in these runs and are not fixed:

* Clock pin slew. At TT, with placement parasitics, 48 of the 3,109 clock
  pins are over sign-off's 60 ps, up to 82.5 ps. All are on leaves of the
  gated branch ``u_resample.settings_clock`` (10 to 19 flops each). Upsizing
  those leaf buffers to BUFx16f did not help in a development run (one pin
  reached 133 ps), so the cause appears to be the leaves' wire rather than
  their drive.
* Setup at global route misses by 37.6 ps. The stage repairs nothing, so a
  repair at global route, or more setup margin after the tree, is needed.
* The clock gates are clocked about 133 ps before the flops' mean, because
  the tree builder puts them on a tree of their own. The gates' enable
  checks carry that skew; they are met after repair.
* The results ``res_data`` leave registers behind a clock gate
  (``u_resample.u_result_gate``), so their latency follows a gated branch.
  They are within the port skew here, but a later tree can move them.
* One TIEHIx1 drives the 128 write-mask pins of two register-file macros
  (net of 129 pins, DRT-0120).
* With SS and FF loaded together, the kit's FF views of some RVT XOR, XNOR
  and half-adder cells carry arcs that the SS views lack (STA-1111); those
  arcs are not timed at FF in these sessions. The flow suppresses the
  message.
* The tree builder's dummy loads stop with CTS-0118 when two corners are
  loaded, so the tree is built without them. ``-balance_levels`` is
  obsolete in this OpenROAD and was not used.

Not checked: detailed routing, extracted parasitics, the ``shift`` and
``mbist`` modes, clock slew at SS and FF against the Liberty limits, the
stage's reading of the router's congestion report (no gcell overflowed), and
the make targets themselves.
