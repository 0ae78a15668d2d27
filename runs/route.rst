.. ==========================================================================
.. route.rst
.. First routed runs of the partition and the top
.. ==========================================================================

==================================================
Wismar-BSR First Routed Runs of Both Levels
==================================================

1. Runs
=======

The partition was taken from synthesis to GDS four times and the top once,
on the RTL of commit ``a657782``: P2 and P3 with the flow of the working
tree that commit ``b788f38`` records, P4 with that commit's flow, and T1
with the flow of commit ``6327191``. Each run used 6, 8 or 14 threads; the
stages of a run are the make targets ``gds-part``, ``views-part`` and
``gds-top``. Two top runs before T1 were stopped at their clock tree, one
for a balance that went back and forth between the branches, one for the
431 ps slew at the partitions' clock pins (section 7).
The sign-off runs are ``signoff run signoff/bsr_part.toml`` in full. The
runs in order:

========= ================================ ===================================
Run       Change                           Outcome
========= ================================ ===================================
P1        first route, RTL before the      detailed route stopped at 6 M4
          carry-save rewrite               spacing markers
P2        carry-save RTL, two rows between route clean; sign-off run 1
          stacked macros
P3        port buffers, taps before the    route clean; sign-off run 2
          grid, M5 at 2.7 um, hold margin
          20 ps at global route
ECO       hold repair on the routed P3     stopped: 549,791 router markers
P4        scan lead buffers, partition     sign-off run 3, section 6
          straps about twice as wide
T1        top from the P4 views            section 7
========= ================================ ===================================

2. Detailed route of P1
=======================

The router ended its 64 passes with 6 markers, all ``Metal Spacing`` on M4
between the ``read_data[0]`` pin of one transpose macro and the obstruction
of the macro below it in the same stack, for example::

   violation type: Metal Spacing
     srcs: inst:u_transpose.g_macro\[2\].u_buffer.u_macro
           net:u_transpose.g_macro\[3\].u_buffer.read_data\[0\]
     bbox = (45.0460, 127.1040) - (45.0700, 127.1520) on Layer M4

The macros of a stack abutted, and the pin lies 0.104 um above the
macro's south edge, so its access met the neighbour's obstruction. The
floorplan now leaves two rows (0.54 um) between stacked macros and between
the column reversal macro and the previous-column macro. P2 routed with no
marker.

3. Sign-off run 1 (P2)
======================

Setup, hold, equivalence, crossings, structure, the bench, coverage and the
layout checks passed. The checks that failed, as the tool gave them:

* ``routing/shorts``: 22 shorts, such as ``VDD to the obstruction of
  u_resample.u_previous.u_macro on M2 at 82.210 1.350 um``. The grid was
  built before the taps, so the follow-pin rails were drawn along the
  uncut rows and ended on the macros' edges. The taps, which cut the rows
  around the macros with a 2 um halo, now come first.
* ``lvs/gds/cells`` and 23 DRC rules (``LIG.LISD.S.9A`` 43,881 markers,
  ``M1.A.1`` 11,900 and others): 243,470 cells "not at their place in the
  GDS". The GDS merge log showed ``Macro not found in LEF file:
  INVx1_ASAP7_75t_R - creating dummy macro``: the layer map listed only the
  LVT cell abstracts, so every RVT and SLVT cell in a flipped row was placed
  a row off. The GDS rule now passes all three flavours' LEFs and fails on
  that message.
* ``electrical/port_buffers``: 7 ports met logic with no buffer. The repair
  stage now buffers every port.
* ``ir``: 1.50% on VDD and 1.36% on VSS, against the partition's 0.4%
  share, worst at the row reversal macro.

4. Sign-off run 2 (P3)
======================

Every check passed but two. The run's figures: setup slack +20.9 ps, hold
slack -0.6 ps, power 79.3 mW, 22,980 synthesized cells.

* ``slack``: hold at FF -0.6 ps in every mode, from ``scan_in[2]`` to
  ``u_ctrl.column[2]/SI``, 2 of 8,392 endpoints. The flow's own extraction
  gave -5.3 ps on the same paths; global route had shown +5.3 ps after its
  repair with a 20 ps margin. The scan inputs reach the first flop of each
  chain through the port buffer and one hold buffer.
* ``ir``: 0.71% on VDD and 0.66% on VSS. The largest currents in
  ``ir/VDD.current.csv`` were about 1 mA through single M5 to M6 vias at
  the left edges of the row reversal and previous-column macros, whose
  Liberty power under the virus run is 7.4 mW. Standard cells saw at most
  3.3 mV (0.48%), 1.3 mV at the 99.9th percentile.

5. ECO on the routed P3
=======================

A stage that read the routed database, extracted it, and repaired hold with
an 8 ps margin inserted 7 hold buffers. It then removed the wires of every
instance that was not in its PLACED state before the repair, which took in
the clock-tree buffers (1,226 nets). The router's first pass ended with
549,791 markers, and the run was stopped. The stage was taken out of the
flow; the scan inputs get two lead buffers at stitching instead (P4).

6. Sign-off run 3 (P4)
======================

P4 adds two buffers ahead of the first flop of every scan chain and
widens the partition's straps to the nearest legal widths, 0.216 um on M5
and 0.544 um on M6 (0.24 um on M5 was refused by the grid generator,
``PDN-0114``). Global route repaired setup to +3.6 ps and hold at FF to
+19.3 ps; the router ended with no marker; the flow's extraction gave setup
+28.1 ps, hold +33.4 ps at SS and +9.7 ps at FF.

``signoff run signoff/bsr_part.toml --record`` then passed every check but
``ir``:

=================== ================================================
Figure              Value
=================== ================================================
setup slack         +22.5 ps (every mode, SS and FF)
hold slack          +9.8 ps
drop, VDD           0.451% (3.16 mV at the row reversal macro)
drop, VSS           0.415% (2.91 mV at ``clkbuf_macro_13519``)
power               79.4 mW
standard cells      27,723 (31,812 placed with taps, fillers aside)
SLVT                3.0% of the standard cells
utilization         53.2% (own script: 53.23%)
clock insertion     207.6 ps mean at SS, 138.9 ps at FF
clock-path slew     63.5 ps worst at SS, 60.8 ps at FF (own script)
=================== ================================================

The three grids gave 1.50%, 0.71% and 0.45% on VDD. The drop that is left
sits where the sign-off tool feeds each macro's current, 7.4 mW for the row
reversal macro under the virus run, and beside the macro clock buffers at
the column-side macros; a fourth grid was not run. The project's own
scripts passed on this database: SLVT share, utilization, pin sides,
macro orientation, clock-path slew in all three modes at SS and FF, and
the scan shift of all 8 chains (470 flops each).

7. Top run T1
=============

T1 took the top from synthesis (35,131 cells) through placement (41,889
placed cells with taps, 80.0% utilization with the partitions and SRAMs,
0.6% SLVT, setup +0.4 ps with ideal clocks) and the clock tree with the
routed P4 views.

Two earlier top runs were stopped at the clock tree. In the first, the
balance of the top's registers against the partitions' went back and
forth: each ``BUFx4`` moves a side by about 32 ps, and the first rule
stopped only within 10 ps. It now stops within 16 ps or where the early
side turns late. In the second, one ``BUFx16f`` drove the four partition
clock pins over about 140 um of wire each: 431 ps of slew at
``u_part3/clk`` and a 570.6 ps arc from ``clk`` to ``scan_out[2]`` in the
partition's view. The branch now has one buffer for the north and one for
the south pair; the slew at ``u_part3/clk`` fell to 32.8 ps.

Clock tree of T1, at SS:

=============================== ==========================================
Item                            Result
=============================== ==========================================
partition registers (pin        433.3 ps, after one delay buffer on the
latency plus 207.6 ps inside)   partition branch
top registers, mean             421.3 ps (R9: 12 ps apart)
gated and free branches         411.7 and 427.5 ps after one buffer
tree buffers                    1,123 from the tree builder
cells added by repair           24 for setup, 7,159 for hold
setup after repair              -45.7 ps, all on ``scan_out`` ports
hold after repair               +11.1 ps at SS, +6.7 ps at FF
=============================== ==========================================

The setup misses are the pass-through scan outputs in the ``func`` flow
constraints: the path from a partition's last scan flop to the top's
``scan_out`` port on the west edge spends 570.6 ps in the partition's view
(its clock insertion, the flop and about 300 ps to the partition's pin) and
about 190 ps across the top, against the port's 40% budget. Global route
repaired everything else; 6 endpoints, all ``scan_out``, stayed at
-53.2 ps. These ports carry data only in ``shift`` mode, at 10 ns. The fix
is open: a register at the top ahead of each pass-through ``scan_out``, or
a budget for those ports in ``shift`` mode alone with a written reason.

At global route (14 threads) the top had no overflow, setup -54.4 ps and
hold -3.5 ps at FF before repair. Setup repair left the 6 ``scan_out``
ports at -53.2 ps. Hold repair, with the 20 ps margin that the partition
needed, found 6,151 endpoints and had not finished after 35 minutes, with
a detailed placement after each of its rounds; the session ended there,
so T1 has no detailed route. A top hold margin of its own, or hold
repaired with the margin at the clock tree, is the next change to judge.

8. Partition rebuilt from the new flow
======================================

The flows of commits ``50e00dc`` and ``dfc21be`` changed shared scripts
(scan stitching, clock-tree and global-route hold margins, electrical
repair) only in branches that the top takes. ``make gds-part views-part
THREADS=6`` rebuilt the partition with each of them, from placement and
from the floorplan: the final DEF, the netlist and every view were
byte-identical to P4's, and the timing, clock and scan reports of
placement, clock tree, global route and final compared equal. P4's
sign-off record therefore stands for those flows. Commit ``9552ae1``
changed only the top's branches again; the partition was not rebuilt
with it.

9. Top run T2
=============

T2 (flow ``50e00dc``, 8 threads, on the P4 views) ended each of the 32
pass-through chains on the top's own flop nearest its ``scan_out`` port,
and repaired hold at the clock tree with a 25 ps margin and at global route
with 5 ps.

=============================== ==========================================
Step                            Result
=============================== ==========================================
placement                       setup +0.4 ps
clock tree, before repair       setup -82.8 ps, hold -41.4 ps at FF
clock tree, after repair        setup +3.5 ps; hold -16.7 ps at FF: the
                                repair stopped at 2,388 buffers
                                (``RSZ-0064``), short of its margin
global route                    no overflow; before repair setup -25.6 ps,
                                hold -18.9 ps at FF
global route, after repair      setup +4.8 ps, hold +11.9 ps at SS and
                                +4.6 ps at FF (362 endpoints, 398 buffers,
                                one round)
detailed route                  13,851 markers after the first pass, 4
                                from the fifth to the 64th iteration
=============================== ==========================================

Each of the 4 markers is an M4 spacing error between the ``rd_out[0]`` pin
of the upper SRAM of a pair and the lower SRAM's blockage: the pin lies
0.048 um above the macro's lower edge, and the pairs abutted. The stage
stopped and kept ``5_route_failed.odb``. The flow's own extraction of that
database read setup -25.8 ps (TNS -229.6 ps) and hold +19.7 ps at SS and
+0.3 ps at FF. The setup misses run through nets with slews up to 627 ps
against 320: the ``test_mode`` tree, which runs about 390 um from its port
buffer and which the resizer leaves alone since the flow holds
``test_mode`` at 0; the input buffers of the scan inputs, which reach the
partitions' pins about 180 um away; and a 107-load enable behind
``dfct_ready``. A trial on T2's global-route database cut the slew misses
from 26 to 5 by lifting the case for the repair, and the five left were
those input buffers.

10. Top run T3
==============

T3 stood the upper SRAM of each pair twelve M4 tracks (0.576 um) higher.
Its clock tree came out 25 ps shorter, and the balance of the partitions'
registers against the top's stopped with an error: one ``BUFx4`` on the
partition branch moved it from 20.1 ps early to 36.7 ps late.

For T4 the balance takes back a buffer that overshoots by more than the
gap it closed, the top's electrical repair runs with the case on
``test_mode`` lifted and a 20% slew and capacitance margin, an input buffer
whose net spans more than 100 um is sized up to ``BUFx6f``, and the top's
hold margin at global route is 8 ps.

11. Top run T4
==============

T4 (flow ``dfc21be``) placed the top at +2.4 ps and 80.0% utilization;
the electrical repair found 38 slew misses with the case on ``test_mode``
lifted and sized up 6 input buffers. At the clock tree the balance took
its one partition-branch buffer out again, which left the partitions'
registers 20.1 ps early. Hold at FF before repair read -60.1 ps (TNS
-48,275 ps), and the repair at a 25 ps margin stopped at the resizer's
default buffer limit (``RSZ-0060``, 8,637 buffers), which ends the stage.

12. Top run T5
==============

T5 (flow ``9552ae1``, 8 threads, on the P4 views, from T4's placement)
kept the partition-branch buffer as ``BUFx6f`` (15.7 ps late; ``BUFx4``
gave 36.7, ``BUFx12f`` 17.1, ``BUFx16f`` 24.9) and repaired hold at the
clock tree with a 15 ps margin and a 40% buffer limit.

=============================== ==========================================
Step                            Result
=============================== ==========================================
placement                       setup +2.4 ps, 80.0% utilization
clock tree, before repair       setup -143.1 ps; hold -59.7 ps at SS and
                                -60.1 ps at FF (TNS -47,907 ps)
clock tree, after repair        setup +3.3 ps; hold +19.7 ps at SS and
                                +11.6 ps at FF; 14 cells for setup, 10,844
                                hold buffers
top registers, SS               396.5 ps mean before repair (1,137 tree
                                buffers); partitions' registers 15.7 ps
                                later
global route                    no overflow; before repair setup -25.0 ps,
                                hold +0.5 ps at FF
global route, after repair      setup +5.1 ps, hold +16.4 ps at SS and
                                +8.2 ps at FF (42 hold buffers); no slew
                                or capacitance miss
detailed route                  14,313 markers after the first pass, 1,399
                                after the second, 0 at the end; no
                                antenna repair round
final, flow extraction          setup +1.5 ps; hold +16.3 ps at SS and
                                +5.5 ps at FF
cells                           54,083 placed with taps (50,373 standard
                                cells: 25.5% LVT, 71.0% RVT, 3.5% SLVT),
                                80.9% utilization, fillers aside
=============================== ==========================================

Detailed route took about 70 minutes on 8 threads, most of it in the
first pass. ``runs/bsr_top_final.png`` is the routed top.

The first sign-off run on T5 found 32 nets driven twice in the netlist
(``structure``, ``drivers``): the stitching had taken each pass-through
``scan_out`` port off the partition's net and left that net with the
port's name, which Verilog reads as the port bit itself. The run was
stopped. ``scripts/eco/rename_port_nets.tcl`` renamed the 32 nets in T5's
routed database (names only; ``scan_out_N__chain``), and the final stage
and the GDS were run again on it, with the same timing. The stitching now
renames the net itself (commit ``164bef2``); a top built with it has
not been run. The same run also listed 22 unread register-port inputs
(``reg_addr[1:0]``, ``reg_wdata[31:12]``), which the interface leaves
unused; they are now listed under ``[[allow]]`` with that reason.

13. Sign-off of T5
==================

``signoff run signoff/bsr_top.toml --record -j 13`` (31 minutes) on T5's renamed
database, with the partition's P4 views and GDS; the partition's own run
was repeated before it on the identical rebuilt database (27 checks
passed, ``ir`` open at 0.451%).

===================== =====================================================
Check                 Result
===================== =====================================================
slack                 pass: setup +20.8 ps at SS, hold +5.5 ps at FF, the
                      same in ``func``, ``shift`` and ``mbist``
structure, equiv,     pass
gatesim, rtl, bench,  
coverage, mutants
power, grid,          pass
routing, placement
sdc, constrained,     pass
exceptions, corners,  
parasitics
electrical            fail: 4 pins over 320 ps of slew at SS in every mode
                      (worst ``wire11267/A`` 421.4 ps)
clocks                fail: 21 of 8,349 clock pins over 60 ps at TT (worst
                      80.2 ps at ``u_compare1.emit_set[0]``)
crossings             fail: the TAP's BIST request is decoded from the
                      instruction register ahead of its synchronizer
macros                fail: the partition's abstract differs from its layout
                      in the obstructions of 12 layers
lvs                   fail: 4 shorts, one into ``u_part3``
ir                    fail: 6.98% on VDD (48.9 mV at ``u_part3``), 6.43% on
                      VSS, against 2%
drc                   fail: 1,368 markers of M4.W.3 (M4 width an even
                      multiple of its minimum), at (40.15, 242.64) and
                      along that row, on 252 of 1,258 windows
levels                open: the partition's run is OPEN (its drop)
===================== =====================================================

The shorts and the abstract's differences may share a cause, routes of
the top over a partition on metal that the abstract does not block; this
was not traced in the session. The drop sits at the partitions, where the
top's grid feeds their supply pins; how the top's straps reach the
partitions' pins was not examined either.

The project's own scripts on T5:

=================== =====================================================
Script              Result
=================== =====================================================
SLVT share          pass: 3.47% of the top's logic cells
pins                pass: sides, pass-through order and alignment
macro orientation   pass: partitions and the 8 SRAMs
channels            pass: 9.72 um middle, 5.4 um outer, 2.16 um side
scan shift          pass: all 46 chains of the top, through the
                    partitions' netlists, two seeds
flat timing         fail: ``shift`` at SS, setup -266.8 ps (TNS
                    -77,945 ps); every other mode and corner passes, setup
                    +1.5 ps at SS and hold +5.5 ps at FF (both netlists,
                    each copy's parasitics)
clock-path slew     fail: 17 pins over 75 ps at SS and 10 at FF in every
                    mode; worst 154.3 ps at the input of the partition
                    branch's delay buffer ``clkbuf_delay_0``, then the
                    gated ``clk_reg`` and ``tck`` branches (127.7 and
                    106.8 ps)
summed drop         fail: 7.44% on VDD and 6.84% on VSS at the virus
                    power (at most 2.4%), 9.30% and 8.56% at 1.25 times
                    (at most 3%)
=================== =====================================================

The flat ``shift`` miss runs from ``rst_n`` through the reset bypass,
which ``test_mode`` opens, into partition registers: 1,129 ps against the
889 ps bound that the constraints set on the asynchronous resets in every
mode. The partition's timing view does not carry that path, so sign-off
on the views passes it. In ``shift`` the clock is 10 ns; whether the bound
should follow the mode's period is open.

The command ended SIGNOFF FAIL: 21 checks passed; ``crossings``,
``macros``, ``ir``, ``drc``, ``lvs``, ``clocks`` and ``electrical``
failed; ``levels`` is open. ``tests/sim_checks/run.sh`` on these outputs
passed its scan and four-state cases and the flat pass on the project's
netlists, and saw the flat check fail on the partition with a slow chain,
but on that netlist's unannotated buffer nets rather than on setup, so its
setup assertion read nothing and the script ended with one failure
(listed in ``runs/verification.rst``).
