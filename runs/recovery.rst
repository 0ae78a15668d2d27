.. ==========================================================================
.. recovery.rst
.. Release 1.1 run records of Wismar-BSR
.. ==========================================================================

===============================
Wismar-BSR Release 1.1 Records
===============================

1. Hold cells of the top: T9, and T7's loss to extraction
=========================================================

T9's top carries 7,670 hold cells, 6,333 from the tree stage and 1,337
from global route, 15% of its 51,227 placed cells. They were traced on
T9's databases by path class, and the slack that each class loses from
the tree stage and from global route to extraction was measured on T9
and T7, so that each class can be given a hold margin of its own.

Hold cells are found by name. The resizer names every cell that its hold
repair inserts ``hold`` with a number, and no other cell of the top has
such a name. Between ``3_place_final.odb`` and ``4_cts.odb`` 7,697 cells
were added. These were 6,333 hold cells (6,322 ``HB4xp67_ASAP7_75t_R`` and
11 ``BUFx2_ASAP7_75t_R``), 1,355 clock-tree cells (``clkbuf_*``,
``delaybuf_*``) and 9 setup repair cells (``wire*``, ``rebuffer*``,
``clone*``). Between ``4_cts.odb`` and ``5_groute.odb`` 1,362 cells were
added. These were 1,337 hold cells, all ``BUFx2_ASAP7_75t_R``, and 25
repair buffers. Three hold cells of the tree stage (``hold11883``,
``hold11897``, ``hold17668``) were removed there, so 7,667 remain. From
``5_groute.odb`` to ``6_final.odb`` the only change is the ECO's seven Vt
swaps, and T7's netlist is the same in ``5_groute.odb`` and
``5_route.odb``.

1.1 Method
----------

``scripts/sta/hold_classes.tcl`` times one database in an OpenROAD
session of the flow's own settings: both corners, the flow's SDC, the
partition's timing views and the parasitics of the stage. The SDC is read
where the stage reads it, because the port budgets' reference registers
are chosen at that point (``runs/closure.rst``, section 18). For every hold check at FF
(26,704 in T9) the script writes the class, the worst path's startpoint
and slack, the early launch clock arrival, the late capture clock
arrival, the pessimism removed (CRPR), the data delay and the library hold
time. It also writes each register's clock arrival, the endpoints that
each hold cell delays, and chosen paths pin by pin.
``scripts/sta/hold_loss.tcl`` (plain ``tclsh``) reads these tables and
prints the class table, the losses between two readings and the scan hops.

A hold cell is counted for the endpoints that it reaches forward through
at most six combinational cells. Where these fall in several classes the
cell is shared among them equally. Hold slack before repair was read on
``4_cts.odb`` with all 6,333 hold cells taken out in the session (each
cell's loads moved back onto its input net), with placement estimates and
the SDC read before and again after them, as ``flow/cts.tcl`` does. The
database files were only read.

Every reading repeats its stage's own figure, or comes within 1.6 ps of
it at the tree stage, as the table below shows. The reconstruction before
repair keeps the 9 setup cells, the sizing and the last detailed
placement of the stage. After repair the worst endpoint is the same in
both (``pt_in[230]``), and the stage's reference register, chosen before
its repair, reads 0.7 ps earlier.

================================================ ================= =================
Reading at FF                                    Hold WNS (ps)     Stage's report
================================================ ================= =================
T9 ``4_cts``, hold cells out, placement          -62.2 (TNS        -60.6 (TNS
                                                 -35,012.6)        -35,008.4)
T9 ``4_cts``, placement                          +11.1             +10.5
T9 ``5_groute``, global route                    +15.9             +15.9
T9 ``6_final``, its SPEF                         +8.1              +8.1
T9 ``6_final``, placement, read as the tree      +15.1             none
stage reads
T7 ``5_groute``, global route                    +12.0             +12.0
T7 ``5_route``, T7r's SPEF                       -2.9              -2.9
================================================ ================= =================

T9's extracted reading was also compared endpoint by endpoint with
sign-off's table for ``func`` at FF. All 18,008 endpoints are in both, and
every register, SRAM and scan endpoint agrees within 0.01 ps. Input ports
read 4.2 ps better in the flow, because the flow counts the port budgets
from the register that sign-off chooses at SS (``u_dispatch.capture_word[4]``)
and sign-off at FF takes ``u_dispatch.class_data[338]`` (``runs/closure.rst``, section 18).
T7's extracted reading uses T7r's final database, which is byte for byte
T7's ``5_route.odb``, and T7r's SPEF. The clone's current ``6_final`` files
are T7e's, after its ECO.

1.2 Classes before repair at FF (T9)
------------------------------------

The table gives each class's endpoints, its hold slack before repair, the
hold cells spent on it by stage, the skew seen by the hold check (late
capture arrival less early launch arrival less CRPR) and the difference of
the mean arrivals of the two registers. All figures are in ps.

========================================= ========= ======= ======== ===== ====== ========== =========== ========= ============== ==================
Class                                     Endpoints Below 0 Below 15 Worst Mean   Tree cells Route cells Skew mean Skew range     Arrival difference
========================================= ========= ======= ======== ===== ====== ========== =========== ========= ============== ==================
scan Q to SI, one leaf                    2,075     0       15       +13.6 +21.6  12         580         +0.2      -1.2 to +2.4   0.0
scan Q to SI, ungated to ungated          971       24      301      -10.2 +17.6  292        229         +4.9      -16.6 to +31.9 -0.2
scan Q to SI, ungated to gated            381       340     376      -46.6 -14.4  354        29          +36.9     +8.1 to +67.8  +9.0
scan Q to SI, gated to ungated            375       161     343      -22.4 +2.4   301        14          +19.2     -9.5 to +41.0  -8.8
scan Q to SI, gated to gated              4,354     1,362   3,860    -35.0 +3.6   3,765      205         +14.6     -8.0 to +51.7  0.0
input port to register                    467       408     456      -62.2 -24.8  548        65          +45.5     +25.9 to +64.1 -
register to SRAM inputs                   1,104     373     532      -52.9 +11.2  493        29          +5.3      -48.9 to +56.5 -19.9
register to register, ungated             2,026     0       3        +0.5  +40.9  13         9           +1.4      -16.5 to +30.3 -0.1
register to register, gated               5,452     36      494      -19.1 +58.2  377        75          +20.6     -17.1 to +51.7 +0.7
partition pins                            443       15      126      -9.5  +73.2  138        49          -         -              -
``clk_reg`` and ``tck``                   303       12      40       -7.7  +101.7 39         53          +1.8      -81.6 to +41.4 +0.2
other (gate enables, outputs, scan ports) 8,753     0       0        +69.5 -      0          0           -         -              -
all                                       26,704    2,731   6,546    -62.2 -      6,333      1,337       -         -              -
========================================= ========= ======= ======== ===== ====== ========== =========== ========= ============== ==================

"Gated" means that the register's clock passes a clock gate. A scan hop
is "one leaf" when both registers hang on the same leaf net. The skew of
partition pins is left out, because the partition model's check includes
its internal insertion delay.

The scan class is set by the clock branches, not by the data. A Q to SI
hop within one leaf has 21.6 ps of hold on average before repair (a data
delay of 34.5 ps, clock to QN and wire, less 4.8 ps of hold time and 8 ps
of uncertainty), and only 15 of 2,075 lie under 15 ps. A hop across leaves
has no mean skew (the mean arrivals differ by 0.0 ps at the median, 90%
within 6.1 ps), but the hold check sees 14.5 ps of skew at the median and
up to 67.8 ps. The 5% derating acts on both branches below the point
where the two clock paths part, and CRPR removes it only above that
point. This is the "6 to 8 ps at near-zero skew" of ``runs/closure.rst``, section 6. Of 8,276
Q to SI hops, 6,117 cross leaves, and those on ``clk`` took 4,712 of the
tree stage's cells. Global route, with its 18 ps margin, put 580 of its 1,337 cells on
one-leaf hops, which lose at most 2.5 ps from global route to extraction
(section 1.4).

The input ports are counted from a reference register that the tree
reaches early. At the tree stage the flow took
``u_capbuf.g_read_data[3].read_word[121]``, 286.3 ps early at FF, while the
``pt_in``, ``ref_data`` and ``cap_data`` registers are clocked at about
350 ps late. The port paths have 14.6 ps of data delay and more
(32.8 ps on average), so 408 of 467 endpoints were below zero (all 256
``pt_in`` bits, 80 of 128 ``ref_data``, 63 of 64 ``cap_data``, 7 of 12
``cap_set``) and took 548 tree cells.

The SRAM inputs have a library hold time of 50.0 ps, and the macro clocks
were meant to cover it. ``advance_macro_clocks`` reached its goal (314.7 ps
at SS) for two macros of eight, ``g_macro[2]`` and ``g_macro[6]``. The
others stopped at 338.9 to 419.2 ps (``4_cts_balance.txt``, round 3),
where ``raise_clock_input`` moved them no further. Its stops are a driver
over 60 um away, the port buffer and a driver that is not a buffer, and
which of them held each macro was not checked. Macros 4 and 5 are
clocked later than their write registers (323 and 337 ps against 272 ps
at FF), and 130 and 126 of their 138 inputs were below zero, macro 1 had
61, macro 7 33 and macro 3 23.

1.3 T7's loss of 14.9 ps from global route to extraction
--------------------------------------------------------

T7's hold WNS at FF went from +12.0 ps at global route to -2.9 ps
extracted. The two figures belong to different endpoints. The worst at
global route, ``pt_in`` into ``u_passthru.south_stage[250]``, gained 1.2 ps.
The worst extracted, ``u_defect_queue.g_queue[3].g_entry[15].entry[5]``/SI,
read +14.7 ps at global route, above the 12 ps margin, so the repair left
it, and lost 17.6 ps. Only two endpoints went below zero, both Q to SI
hops from an ungated register into a gated ``u_defect_queue`` entry. The
path of the worst is split below by segment, each time in ps at FF.

======================================================= ===== ============ ========= ===========
Segment                                                 Cells Global route Extracted Slack taken
======================================================= ===== ============ ========= ===========
common trunk, early (late: 90.2 to 79.6, CRPR 1.0 less) 4     79.8         70.2      0.0
launch branch to ``clkbuf_leaf_39_clk_regs``            12    210.4        196.2     14.2
capture branch to the gated register                    11    258.4        260.5     2.1
data, ``count[8]`` QN and ``hold12059``                 2     77.5         76.0      1.5
library hold time                                                                    -0.2
total                                                                                17.6
======================================================= ===== ============ ========= ===========

The loss is clock skew. Every wire and cell of the launch branch got
faster, by up to 1.4 ps a stage (wires 7.2 ps, cells 7.0 ps), while the
wires into the three slew repeaters of the capture branch
(``clkbuf_repeater_8_11108``, ``clkbuf_repeater_0_11118``,
``clkbuf_repeater_0_11119``) got slower by 1.6, 2.6 and 1.1 ps and the
wire into ``clkbuf_leaf_17_clk`` by 1.7 ps. The repeater nets move the same
way on T7's 340 compared paths and on T9's 331. Most nets of the ungated
register tree got faster in both runs, a few slower
(``clknet_1_1_0_clk_regs``, +2.6 ps in T9). The drivers and loads of these
clock nets stand 30 to 50 um apart, and on the T9 nets below the
global-route estimate of their wire capacitance was off by -37% to +30%
of the extracted figure.

=========================== =========================== ================= ============== ======
Net                         Into, on the compared paths Global route (fF) Extracted (fF) Change
=========================== =========================== ================= ============== ======
``clknet_1_0_0_clk``        ``clkbuf_repeater_8_11108`` 8.86              9.13           +3%
``clknet_repeater_8_11062`` ``clkbuf_repeater_0_11118`` 7.99              10.42          +30%
``clknet_repeater_0_11072`` ``clkbuf_repeater_0_11119`` 7.49              9.19           +23%
``clknet_0_clk``            ``clkbuf_1_0_0_clk``        9.35              5.93           -37%
``clknet_0_clk_regs``       ``clkbuf_1_1_0_clk_regs``   10.21             7.15           -30%
``clknet_1_1_1_clk_regs``   ``clkbuf_2_3_0_clk_regs``   8.56              5.69           -34%
=========================== =========================== ================= ============== ======

The errors do not cancel along a branch of 11 or 12 stages, so a register
of the deep ungated tree (reached through the gate-balance buffers) and a
gated register behind the repeaters can move apart by 10 to 14 ps. T9's
endpoints lost less (at most 11.7 ps among those under 30 ps, against
18.8 ps in T7) from a margin of 18 ps, not 12, so its WNS fell only from
+15.9 to +8.1 ps. Its worst extracted endpoint,
``u_compare2.stage_captured[16]``/D, read 18.35 ps at global route and lost
10.3 ps: 4.4 ps of skew (launch branch 5.5 ps faster, capture repeaters'
wires 5.6 ps slower, other capture cells faster) and 5.0 ps of data, most
of it the wire from ``place7125`` to the D pin (9.70 ps estimated,
6.23 ps extracted).

1.4 Loss by class
-----------------

The tables give, for each class, the slack lost from one reading to the
other over the endpoints under 30 ps at the first reading, in ps. A
positive loss is slack lost. Clock is the change of skew less CRPR and
data the change of data delay, both as slack taken, where the worst path
keeps its startpoint. Classes are those of section 1.2 (T7's are those
of its global-route reading).

T7, global route to extraction:

================================ ===== ===== ===== ===== ===== =====
Class                            Ends  Mean  Worst p95   Clock Data
================================ ===== ===== ===== ===== ===== =====
scan Q to SI, one leaf           1,878 +0.5  +2.5  +1.3  -0.1  +0.7
scan Q to SI, ungated to ungated 616   +0.3  +5.4  +2.1  -0.2  +0.6
scan Q to SI, ungated to gated   176   +10.1 +18.6 +16.5 +8.6  +1.6
scan Q to SI, gated to ungated   58    -8.2  -1.0  -3.9  -9.4  +1.3
scan Q to SI, gated to gated     505   +1.6  +13.5 +10.9 +1.0  +0.8
input port to register           141   -1.6  +3.6  +1.9  -4.9  +3.3
register to SRAM inputs          218   -10.6 +5.2  -1.4  -8.3  -2.4
register to register, ungated    306   +1.2  +7.8  +2.8  -0.1  +1.4
register to register, gated      365   +4.4  +18.8 +12.9 +2.9  +1.6
partition pins                   89    +3.8  +10.0 +9.1  +5.3  -1.0
``clk_reg`` and ``tck``          140   +0.4  +2.7  +1.8  -0.5  +1.1
================================ ===== ===== ===== ===== ===== =====

T9, global route to extraction:

================================ ===== ===== ===== ===== ===== =====
Class                            Ends  Mean  Worst p95   Clock Data
================================ ===== ===== ===== ===== ===== =====
scan Q to SI, one leaf           1,405 +0.5  +2.5  +1.4  -0.1  +0.7
scan Q to SI, ungated to ungated 434   +0.4  +5.9  +1.9  -0.2  +0.7
scan Q to SI, ungated to gated   175   +5.0  +11.6 +8.2  +3.6  +1.5
scan Q to SI, gated to ungated   49    -3.1  +3.0  +1.4  -4.6  +1.6
scan Q to SI, gated to gated     368   +2.0  +11.7 +9.2  +1.1  +1.0
input port to register           144   -7.6  -2.5  -4.2  -11.1 +4.0
register to SRAM inputs          235   -7.5  +10.1 +5.2  -4.9  -2.6
register to register, ungated    317   +1.1  +4.6  +2.6  -0.1  +1.3
register to register, gated      330   +2.5  +10.6 +8.2  +1.1  +1.5
partition pins                   83    +0.9  +8.4  +6.5  +2.0  -0.7
``clk_reg`` and ``tck``          97    +0.5  +2.7  +2.0  -0.5  +1.3
================================ ===== ===== ===== ===== ===== =====

T9, tree stage to extraction. The final netlist was read as the tree
stage reads it (placement estimates, SDC at load and after the
estimates), so that the loss holds the parasitics and the port
references alone and no repair of global route:

================================ ===== ===== ===== ===== ===== =====
Class                            Ends  Mean  Worst p95   Clock Data
================================ ===== ===== ===== ===== ===== =====
scan Q to SI, one leaf           1,652 +0.0  +2.8  +0.8  +0.1  -0.1
scan Q to SI, ungated to ungated 438   -0.4  +9.3  +2.3  -0.3  -0.1
scan Q to SI, ungated to gated   157   +5.7  +12.8 +8.6  +5.7  -0.1
scan Q to SI, gated to ungated   52    -4.0  +2.6  +0.3  -4.2  +0.2
scan Q to SI, gated to gated     392   +1.3  +12.7 +8.9  +1.3  -0.1
input port to register           120   -7.1  +0.6  -0.8  -9.0  +1.9
register to SRAM inputs          186   -5.4  +12.3 -0.7  -4.4  -1.0
register to register, ungated    446   +0.1  +5.9  +1.8  +0.0  +0.0
register to register, gated      354   +1.4  +11.8 +7.9  +1.7  -0.4
partition pins                   21    +7.9  +14.5 +12.7 +7.3  +0.5
``clk_reg`` and ``tck``          117   -0.0  +2.6  +1.1  -0.0  -0.1
================================ ===== ===== ===== ===== ===== =====

With placement estimates the loss of the gated captures lies in the
capture wires (7.2 to 11.5 ps on the compared paths), on the same
repeater nets as above, 1.5 to 3.3 ps each.

T9, ``4_cts.odb`` as it is to extraction. This loss also holds the
global-route cells, which add delay, so the mean data part is a gain:

================================ ===== ===== ===== ===== ===== =====
Class                            Ends  Mean  Worst p95   Clock Data
================================ ===== ===== ===== ===== ===== =====
scan Q to SI, one leaf           1,893 -4.0  +6.5  +0.9  +0.1  -4.3
scan Q to SI, ungated to ungated 620   -5.4  +5.2  +1.3  +0.1  -5.7
scan Q to SI, ungated to gated   160   +4.6  +11.7 +9.5  +7.2  -2.9
scan Q to SI, gated to ungated   58    -7.8  +2.0  +0.4  -4.6  -3.4
scan Q to SI, gated to gated     513   -4.8  +12.3 +8.3  +1.2  -6.2
input port to register           184   -11.7 +1.3  -3.1  -9.1  -2.1
register to SRAM inputs          219   -7.2  +10.0 -2.3  -5.4  -1.7
register to register, ungated    435   +0.4  +7.1  +2.4  +0.1  +0.2
register to register, gated      384   -0.9  +13.4 +8.5  +1.9  -2.9
partition pins                   45    -2.7  +8.5  +2.5  +9.7  -13.6
``clk_reg`` and ``tck``          139   -5.2  +4.9  +1.2  +0.0  -5.4
================================ ===== ===== ===== ===== ===== =====

The classes fall into two groups. Where both registers share a leaf the
worst loss is 2.5 to 2.8 ps (6.5 ps from ``4_cts.odb`` as it is), and
where both hang on the ungated tree it is 4.6 to 9.3 ps. Where the
capture register is gated and the launch register is not, or sits behind
another gate, the worst loss is 10.6 to 18.8 ps, nearly all of it skew.
Input ports and SRAM inputs gain on average (a clock part of -4.4 to
-11.1 ps, which for the ports includes the change of reference register),
but single SRAM inputs still lose 10.0 to 12.3 ps in T9 (5.2 ps in T7).

1.5 Scan hops on T9's tree
--------------------------

Each chain's Q to SI hops were followed from its scan input on
``4_cts.odb``. Chains 0 to 31 each end in one top register behind their
partition's ``scan_out`` and have no top hop. The table gives the others.

=============== ===== ===== ====== ======= ========== ========== ======== ==========
Chain           Flops Hops  One    Across  Ungated to Gated to   Gated to Ungated to
                            leaf   leaves  gated      ungated    gated    ungated
=============== ===== ===== ====== ======= ========== ========== ======== ==========
``scan_in[32]`` 680   679   232    447     46         45         270      86
``scan_in[33]`` 681   680   155    525     30         30         405      60
``scan_in[34]`` 681   680   153    527     18         17         420      72
``scan_in[35]`` 680   679   163    516     33         32         367      84
``scan_in[36]`` 681   680   168    512     39         38         364      71
``scan_in[37]`` 681   680   174    506     30         29         351      96
``scan_in[38]`` 680   679   168    511     26         25         344      116
``scan_in[39]`` 681   680   165    515     27         27         328      133
``scan_in[40]`` 681   680   164    516     44         44         319      109
``scan_in[41]`` 680   679   151    528     36         36         379      77
``scan_in[42]`` 681   680   181    499     29         29         396      45
``scan_in[43]`` 681   680   201    479     23         23         411      22
``scan_in[44]`` 59    58    45     13      2          3          2        6
``scan_in[45]`` 63    62    39     23      3          3          14       3
all             8,290 8,276 2,159  6,117   386        381        4,370    980
=============== ===== ===== ====== ======= ========== ========== ======== ==========

The arrival differences at FF (capture less launch, ps) are distributed as
follows, once for the mean arrivals and once as the hold check sees them.

================================ ===== ===== ===== ====== ===== ===== ===== ===========
Hops                             Count Min   p10   Median p90   Max   Mean  Mean slack
                                                                            before
                                                                            repair
================================ ===== ===== ===== ====== ===== ===== ===== ===========
one leaf, mean arrivals          2,159 -1.6  -0.2  0.0    +0.2  +4.4  0.0   +21.6
across leaves, mean arrivals     6,117 -38.6 -6.1  0.0    +6.1  +38.6 0.0   +4.7
one leaf, as the check sees it   2,159 -1.2  -0.1  +0.1   +0.5  +5.2  +0.2  +21.6
across leaves, as the check      6,117 -16.6 +2.9  +14.5  +27.0 +67.8 +14.7 +4.7
sees it
================================ ===== ===== ===== ====== ===== ===== ===== ===========

The chains are ordered by location in 5.4 um bands, so three hops in four
cross leaves. Ordering each chain by leaf within its band was not tried.

1.6 Not measured
----------------

- Hold before global route's own repair, by class. Taking its 1,337
  cells out leaves merged nets without a global route, so the estimate
  of the stage cannot be made again in a session. The stage's own figure
  is +2.1 ps at FF.
- T7's classes before repair and its tree stage. T7's classes are those
  of its global-route reading.
- The clock and data split of input ports where the reference register
  changes between the readings (global route ``u_capbuf.macro_ce[6]``,
  extraction ``u_dispatch.capture_word[4]``). Their loss includes that
  change, and their pin-by-pin comparison does not apply.
- Why the router gave these clock nets more or less capacitance than the
  estimate (layers or detours). Only their total wire capacitance was
  compared.
- Hold at SS, and the ``shift`` and ``mbist`` modes. Every figure above is
  the flow's reading at FF with ``flow.sdc``.
- The hold cells are shared among classes by structure (six levels
  forward). A cell on a path that is no longer the worst of its endpoint
  is still counted for that endpoint's class.

The tables came from the following runs, with the clone of T9
(``rel10``) or of T7 as the working folder and one thread each:

::

  HOLD_DB=build/bsr_top/4_cts.odb HOLD_PARASITICS=placement HOLD_SDC=both \
    HOLD_BYPASS=<6,333 tree-stage hold cells> HOLD_OUT=<folder> HOLD_TAG=T9_tree_bypass \
    openroad -exit scripts/sta/hold_classes.tcl
  (likewise 4_cts as it is, 5_groute with global_routing and before,
   6_final with its SPEF and after, 6_final with placement and both;
   T7's 5_groute with global_routing and before, T7r's final with its
   SPEF and before, as T7's final stage read it)
  tclsh scripts/sta/hold_loss.tcl classes T9_tree_bypass T9_tree T9_groute
  tclsh scripts/sta/hold_loss.tcl loss T9_groute T9_final 30 T9_tree_bypass
  tclsh scripts/sta/hold_loss.tcl paths T9_groute T9_final T9_tree_bypass
  tclsh scripts/sta/hold_loss.tcl scan T9_tree

2. The ECO route's DRT-1231 stops
=================================

The ECO routes of T5 (a trial), T6, T7 and T8e stopped with DRT-1231 (a pin
without an access point) at scan, data and enable pins of SDFH flip-flops
that the ECO had not changed. The cause was found on T8's routed database
and on T8e's ECO input with ``scripts/eco/pin_access_probe.tcl`` and small
crops of the routed database, at four threads, and not by a full route.

The detailed router works in windows of 7 x 7 gcells (0.57 um each) and
cuts a wire where it leaves a window, so a full route leaves wire ends on
gcell lines. The D, SI and SE pins of SDFH flip-flops are M2 shapes, often
reached by an M2 wire running along the pin, and where a window edge
crosses such a pin the routed database keeps a wire end on the gcell line
inside the pin, with every access point of the pin on one side of the
line. The ECO route keeps these wires. When a window whose edge lies on
that line routes the net again, the wire end takes the pin into that
window, which holds none of the pin's access points, and the router stops.
The pins keep their access points throughout (a fresh ``pin_access`` on
T8e's input gives the routed database's points, and every ECO log reports
no standard-cell pin without one), no neighbour of the two T8e pins moved,
and their own nets' wires were kept, so the earlier reading that the
neighbours' wires took the access away (``runs/closure.rst``, sections 11,
15 and 17) was wrong.

Every recorded stop falls on such an end, in the iteration whose windows
have an edge on the end's line. The probe gives the following counts.

=================== ============ ======================================= =========
Run                 Wire ends in Pin where the route stopped             Iteration
                    pins
=================== ============ ======================================= =========
T5 trial            36           ``g_entry[0].entry[18]/SE``             0
T6                  42           ``u_capbuf.bist_group[97]/SI``          2
T7                  56           ``g_read_data[1].read_word[5]/SI``,     2
                                 ``g_entry[9].entry[11]/SI``
T8 (T8e)            45           ``g_entry[9].entry[11]/SI``, then       2
                                 ``g_entry[2].entry[31]/D``
=================== ============ ======================================= =========

On crops of about 13 um around each T8e pin, with the wires as routed and
no ECO change, a pass that routes every net again on the iteration-2 window
grid stopped with DRT-1231 at exactly those pins. The same pass on another
grid completed, as did the pass with the pin's net unrouted and the pass
with the fix below, on every grid offset tried. The iteration schedule of
windows (lines at 7k, 7k+5 and 7k+2 gcells) was inferred from where the
ends lie and where the stops happened, not read from the router.

The ECO stage (``flow/eco.tcl``) now removes, before its route, the wires
of every kept net with a wire end on a gcell line inside one of its own
standard-cell pins (45 nets on T8, 43 on T8e's second input, about 20 s).
Macro pins are left out, since their access points lie on the ends.

Run T8e2 repeated T8e's case with the fix: the ECO stage of ``79d8cdf``
with ``flow/eco.tcl`` patched, on T8's routed database, at 6 threads beside
other runs. It changed the same 139 cells and removed the wires of the
same 2,225 nets, and of 44 more with such ends. The first route attempt
ended with no marker, and no DRT-1231, in 1 hour 38 minutes.

The router's markers after each iteration were as follows.

=============== ================= ================= =================
After iteration T8e, attempt 1    T8e, attempt 2    T8e2
=============== ================= ================= =================
0               2,534             3,035             2,644
1               750               755               759
2               stopped, SI pin   stopped, D pin    720
3               -                 -                 6
4               -                 -                 0
=============== ================= ================= =================

Its extraction then read setup +9.4 ps at SS and hold +7.0 ps at FF. The
routing stage's own reroute after antenna repair works on a routed
database too and could meet the same stop, which no run has done so far.

3. Insertion delay of the top and its trunk
===========================================

``scripts/sta/clock_path.tcl`` walked T9's clock paths from the ``clk``
pin to the partitions' pins and to the port budgets' reference register
(``u_dispatch.capture_word[4]``) on the final database with its SPEF. The
partitions' registers lie at 495 ps at SS, their pins at 272 ps plus the
partition's own insertion, and the top's registers at 478 to 481 ps. The
stages of the two paths are summed below, in ps at SS.

========================================================= =========== ============
Stage                                                     To the      To the
                                                          partitions' reference
                                                          pins        register
========================================================= =========== ============
pin buffer ``clkbuf_port``                                4.5         4.5
delay buffers of the partition balance (3 BUFx4, RVT)     107.4       -
partition trunk, repeaters and north or south buffer      160.5       -
buffers from the placement's repair on the root net       -           87.6
(``wire11084`` to ``wire11086``)
gate balance buffers ahead of the register tree (3)       -           70.1
the tree builder's delay buffer (``delaybuf_13_clk``)     -           32.7
register tree, 7 levels and the leaf                      -           270.8
total                                                     272.4       465.7
========================================================= =========== ============

The partition branch's delay buffers balance the partitions against the
top's registers, and the gate balance buffers balance the register tree
against the latest clock gate group, so both balance something. The
latest group was ``u_compare3.u_stage_gate`` (136 registers three levels
below the gate, where most groups have two), and 86 of the other 88
groups and the ungated registers took one to four buffers to meet it.
Two ways of cutting that delay were tried on T10's placement (trials B
and C of section 4), and both made the tree later. The delay therefore
stays, and the insertion is reported with this split.

4. Tree and global-route trials on T10's placement
==================================================

Each trial ran the top's tree stage, and where it was worth it global
route, of the flow as it then stood on T10's placed database (the same
``3_place_final.odb`` as T8's), at 8 threads, in a checkout of its own.
The partition's views are P7's throughout. The table gives the hold cells
that each stage inserted and its hold at FF, with T10 as the baseline.

======= ============================================ ========== ========= ========== =========
Trial   Change                                       Tree hold  Hold at   Global     Setup at
                                                     cells      FF before route      SS after
                                                                repair    hold cells global
                                                                (ps)                 route (ps)
======= ============================================ ========== ========= ========== =========
T10     release 1.0                                  6,333      -60.6     1,337      +2.5
A       chains stitched again by leaf, leaves in     stopped    n/r       n/r        n/r
        order of falling arrival
B       leaves south to north, late gates moved up   2,064      -57.1     n/r        n/r
C       the tree builder without its delay buffers   stopped    n/r       n/r        n/r
D       leaves south to north                        2,023      -54.9     n/r        n/r
E       D, with margins by capture class and hold    1,777      -54.9     88         +12.2
        repair held to 10 ps of setup
F       E, with the pass-through branch on RVT       1,618      -75.5     n/r        n/r
        delay buffers
F2      E, with the pass-through branch on SLVT      1,747      -54.1     see T11    see T11
        delay buffers (commit ``79d68c6``)
======= ============================================ ========== ========= ========== =========

Trial A's setup repair found 1,169 shift paths short by up to 349 ps,
because leaves taken in order of arrival sit anywhere in a chain's strip
and the hops between them ran up to a strip's length. It was stopped, and
the leaves are now taken from south to north. Trial B also moved the clock
input of every gate group more than 15 ps later than the median group one
level up the tree; most gates had no driver within 60 um, the target rose
from 484.2 to 492.9 ps, and the change was dropped. B's stage then stopped
at its reports, because its script file had been edited while it ran
(OpenROAD reads a script as it executes it), so its hold figures come from
its log. Trial C built the tree without the builder's delay buffers
(``-no_insertion_delay``), and the gate balance then diverged (groups from
332 to 555 ps in three rounds), so it was stopped.

Trial D's global route was stopped after its repair at the blanket 18 ps
margin found 2,073 hold endpoints, most of them scan hops within a leaf,
which lose at most 2.5 ps to extraction. Trial E gave each capture class
its own margin (``flow/hold_margins.tcl``) and kept 10 ps of setup in the
hold repair. Its global route needed 88 hold cells, and its setup after
global route was +12.2 ps against T10's +2.5 ps. Hold at FF after the
tree stage stayed at +1.9 ps on ``cap_set[1]`` into
``u_dispatch.cap_skid_data[33]``, where the setup guard stopped the
repair.

Trial F hung both pass-through stages on their own branch. With RVT delay
buffers the branch lay 35.9 ps before the mean at SS but 49.5 to 62.0 ps
at FF, past the 44.5 ps that sign-off allows registers on port paths, so
it was stopped; its ``pt_in`` hold at FF before repair was +5.2 ps at
worst (T9: -62.2 ps). With SLVT delay buffers (F2), which scale like the
register tree, the branch lies 30.1 ps early at SS and 16.6 ps at FF,
within the bound, and saves fewer hold cells. A mix of about five RVT and
eight SLVT delay buffers would place it near 32 ps at SS and 34 ps at FF
by the per-buffer steps of F and F2 (30.5 and 19.6 ps at SS, 16.0 and
12.6 ps at FF); that was not tried.

The tree stage of F2 was run twice from the same placed database at 8
threads, side by side (``tf`` and ``tg``), and the two ``4_cts.odb`` files
are identical byte for byte (MD5 ``964a2e44c425342cc1f75f6457e45fa3``),
with 17,320 cells mirrored in each. T8 and T10 had differed by one
mirrored cell, because the placer orders its cells by address inside a
session; the mirroring now runs on one thread in a session of its own on
the written database, and three such runs on one database at 1 and at 8
threads flipped the same 17,601 cells.

5. Run T11
==========

Run T11 took trial F2's global-route database (commit ``79d68c6``) through
detailed route, the ECO stage, the final stage and the GDS with make's
default thread counts, and then ``signoff run --record`` at the top, with
the partition's views and sign-off record of P8 (byte for byte those of
P7).

=============================== ==========================================
Stage                           Result
=============================== ==========================================
global route, after repair      setup +19.6 ps at SS, hold +6.3 ps at FF,
                                104 hold cells, no overflow
detailed route                  0 markers (14 threads)
routed, extracted               setup +1.6 ps at SS, hold +1.6 ps at FF
                                (``u_passthru.south_stage[72]``/SI),
                                19 slew misses
ECO                             3 slew buffers and 15 Vt swaps; the wires
                                of 7,053 nets removed, and of 34 more with
                                a wire end in their own pin; 0 markers
                                after 3 iterations, no DRT-1231
after the ECO, extracted        setup -1.2 ps at SS (3 endpoints), hold
                                +2.6 ps at FF
=============================== ==========================================

This was the first ECO of a 1.1 build that inserted cells, and its route
ended clean on its first attempt, as T8e2's did (section 2).

Sign-off failed two checks. ``structure`` found 1,615 scan inputs
undriven: the scan order of the tree stage took the scan inputs off one
chain at a time, so a flip-flop that moved from a chain joined later to a
chain joined earlier lost its input again. Trials B to F2 carried the
same fault, so their hold cell counts leave out the hops into those
flip-flops. The tree stage now takes every scan input of a clock's chains
off before it joins any, and stops if any scan input is left undriven
(commit ``ce626f0``). On T10's tree the fixed order left no scan input
undriven, the five chains walked again afterwards (32, 33, 43, 44 and 45)
had their stitched lengths, and the check failed as it must once one scan
input was taken off. ``slack``
found setup at SS short by 1.2 ps in ``func`` and ``mbist``
(``u_dispatch.ref_head_data[44]`` into ``u_dispatch.class_data[64]``, 3
endpoints), as the ECO's own extraction read it; the ECO's repair of the
routed top had stopped there. Hold passed in every mode at SS and FF.

The other checks passed but ``drc``, which stays open on its ``tool:`` row
(1,557 M4.W.3 markers in the 252 windows that this run drew), so the
verdict was SIGNOFF FAIL with 25 checks passed (``runs/signoff_bsr_top_T11.txt``).
The figures that release 1.1 names are given below against T9's record.

====================================================== ============== ==============
Figure                                                 T9             T11
====================================================== ============== ==============
hold cells at the top (tree stage, global route)       7,670 (6,333,  1,851 (1,747,
                                                       1,337)         104), with the
                                                                      fault above
standard cells at the top, taps and fillers aside      47,517         41,722
standard-cell area with taps (um2)                     7,064.3        6,510.6
sign-off power at the virus workload, whole block      391.57 mW      391.59 mW
top's own power (less four times P7's 79.36 mW)        74.13 mW       74.15 mW
mean clock latency at SS (sign-off)                    465.7 ps       463.3 ps
setup at SS, worst mode (sign-off)                     +5.1 ps        -1.2 ps
hold, worst mode and corner (sign-off)                 +8.1 ps (FF)   +1.4 ps (FF)
port skew of ``clk`` registers, worst corner           24.4 ps (SS)   33.0 ps (SS)
drop on VDD and VSS at the virus power (sign-off)      1.74%, 1.78%   1.74%, 1.78%
====================================================== ============== ==============

The top's own power did not fall. The combinational power fell by 0.40 mW
with the hold cells, and the clock power rose by 0.32 mW (6.48 to
6.80 mW), with the pass-through branch's 49 buffers added to the tree;
how the rise splits between them and the rest of the tree was not
measured.
``scripts/power/bump_currents.py``, the own scripts and the summed drop at
1.25 times the power were not run on T11, whose scan chains are broken.

6. Run T12 to global route
==========================

Run T12 is the tree stage and global route of ``ce626f0`` (the fixed scan
order) on T10's placement, at 8 threads. With every scan hop now timed,
the tree stage inserted 1,813 hold cells (F2, with 1,615 hops untimed:
1,747) and global route 93. Hold at FF before the tree's repair was
-53.3 ps (TNS -14,593 ps); after global route's repair setup was
+20.0 ps at SS and hold +6.4 ps at FF, with no overflow, 1,906 hold cells
in all, 41,780 standard cells and 6,516.3 um2 of cell area with taps.
Its detailed route (14 threads) ended with no marker; its ECO, final
stage and sign-off were not run in this session.

A second round of the ECO stage was tried on T11's ECO output, with that
database given to the stage as its routed input (trial T11b, in a copy of
the run). Setup was then the only miss, so the stage took its Vt path:
one buffer on the failing paths (``place7685``, BUFx5 LVT to SLVT) was
swapped, every wire was kept, and the flow's extraction read setup
+14.9 ps at SS and hold +2.6 ps at FF. T11b was not signed off, since T11's
scan chains are broken. The ECO stage's general path can therefore leave
setup that its own Vt path closes in a second round on the routed result.
