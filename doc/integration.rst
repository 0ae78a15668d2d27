.. ==========================================================================
.. integration.rst
.. Integration notes for the engine as a chip block
.. ==========================================================================

==================================
Wismar-BSR Integration Notes
==================================

1. Design
=========

Wismar-BSR is handed to the chip as one hard block, ``bsr_top``, with its
four partitions (``bsr_part``, instances ``u_part0`` to ``u_part3``) placed
and merged into its layout. The ports, registers, protocols and resets are
specified in the interface document (Wismar-BSR Interface Specification),
and the clocking and floorplan in the Wismar-BSR Engine Specification. This
document gives what the chip needs beyond them.

These notes describe release 1.1. The partition is signed off; the top
passes every sign-off check but ``drc``, which stays open as a ``tool:``
row (section 9). Every figure below names the run that gave it. T13 is
release 1.1's top and P9 its partition, both from one run of
``make -j2 signoff`` on ``d3151e5`` (``runs/recovery.rst``, section 9).
The uninterrupted run of ``make -j2 signoff`` on ``e4597c7`` from an empty
build folder (runs P10 and T14, ``runs/recovery.rst``, section 10) built
the same databases and views byte for byte, so every T13 and P9 figure
here is also T14's and P10's. P9's
views are P7's byte for byte, so the partition's figures keep P7's name,
and T13 keeps T8's outline, pins and grid (the pin and outline lists of
the two databases are equal). Release 1.0's figures (T9) are in the
release 1.0 commit's copy of this document. T6 is an earlier top run,
named where a figure was not measured again. Section 9 lists what is
still open.

2. Hand-off views
=================

``make handoff`` writes every view into ``build/handoff/`` from the routed
databases, and first rebuilds any stage that is missing or out of date. It
also writes ``MANIFEST.txt``, which gives each view's size, SHA-256 and
source database. The views are listed below.

================================ ============================================
File                             Content
================================ ============================================
``bsr_top.gds``                  top layout with the four partitions merged
``bsr_part.gds``                 partition layout
``bsr_part.lef``                 partition abstract
``bsr_part_<corner>.lib``        partition timing model at ``slow`` (SS),
                                 ``typical`` (TT) and ``fast`` (FF)
``bsr_top.v``, ``bsr_part.v``    final netlists, without taps and fillers
``<level>_<corner>.spef``        parasitics of each level at SS, TT and FF
``<level>_<mode>.sdc``           constraints of each level in ``func``,
                                 ``shift`` and ``mbist``
================================ ============================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. Each SDC file is written from the mode's own
constraint files read on the routed level, so that every port budget names
its reference register (section 5) and the file needs no script of the
project. The top has no abstract or timing model of its own. It is timed
from its netlist and SPEF with the partition's Liberty files, as sign-off
times it, or flat with the partition's netlist and SPEF under each of the
four instances.

3. Outline and pins
===================

The top is a rectangle of 337.176 x 366.66 um (runs T8 and T13). It routes signals
on M1 to M7, and M8 and M9 carry only power. The partition is 116.91 x
171.99 um (run P7) and routes on M1 to M6.

The pins are placed by edge as follows. Pins on the south and north edges
are M5, those on the west edge M4, every pin 0.024 um square at a pitch of
0.144 um. The east edge holds no pin.

====== ===== ====================================================== ==========
Edge   Pins  Ports, from west to east or from south to north        Span (um)
====== ===== ====================================================== ==========
south  365   ``ref_*``, ``pt_in``, ``rst_n``, ``clk``, ``cap_*``    x 140.508
                                                                    to 192.924
north  322   ``pt_out``, ``dfct_*``                                 x 150.156
                                                                    to 196.380
west   180   register port with ``clk_reg`` and ``rst_reg_n``, TAP, y 170.364
             ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  to 196.140
====== ===== ====================================================== ==========

The pass-through bus crosses the block from south to north in the spine.
Bit i of ``pt_in`` and bit i of ``pt_out`` lie at the same x within
0.144 um, and the bit index increases from west to east on both edges. The
sensor deserializer south of the block and the review store north of it
must present the bus in that order, bit 0 westmost. On the south edge
``rst_n`` and ``clk`` sit between ``pt_in[127]`` and ``pt_in[128]``, at
x = 168.444 and 168.588 um. The table below gives the ends of each half of
the bus in run T8.

============ ============= ============= ============= =============
Edge         Bit 0         Bit 127       Bit 128       Bit 255
============ ============= ============= ============= =============
south, x um  150.012       168.300       168.732       187.020
north, x um  150.156       168.444       168.588       186.876
============ ============= ============= ============= =============

4. Power
========

The block takes its supply from a bump array at 50 um pitch over the whole
die, VDD and VSS alternating in both directions, with 16 um pads. The array
is centred on the die, and on the T8 outline it holds 6 columns by 7 rows,
21 bumps of each rail, with a VDD bump at the south-west corner. The top's
VDD and VSS pins are its M9 straps, and each pad must land on a strap of its
own rail. Sign-off feeds each rail at points on those straps under the
pads, and ``scripts/bump_sources.py`` writes the points from the final
straps, so the chip's bump plan must match this array.

The static IR-drop limit is 3% of the supply per rail at 1.25 times the
power-virus power, which is 2.4% at the virus power itself. It is counted
from the pads down and is used entirely inside the block, 0.4% in the
partition and 2.0% at the top. No share of it is left for the drop in the
bumps, the package or the chip's own distribution, which the chip must hold
on its own.

The grid and the drop are given below (run T13 of the top, P7 of the
partition, ``runs/recovery.rst`` and ``runs/closure.rst``). They rest on the
specification's macro powers added to the macros' own Liberty power, so
the drop and the power are estimates.

=============================== ===============================================
Item                            Run T13
=============================== ===============================================
M7 straps                       0.544 um, a VDD and VSS pair every 5.4 um
M8 straps                       2.0 um at 1.0 um spacing, a pair every 6.0 um
M9 straps                       2.0 um at 1.0 um spacing, a pair every 6.0 um
power, virus workload           391.6 mW, the partitions included
                                (74.1 mW the top's own)
drop at the top                 1.74% on VDD (12.2 mV), 1.78% on VSS
                                (12.5 mV), against 2.0%
drop in the partition (P7)      0.30% on VDD, 0.27% on VSS, against 0.4%
drop of both levels             2.05% on VDD, 2.05% on VSS, against 2.4%
drop at 1.25 times the power    2.56% on VDD, 2.57% on VSS, against 3%
=============================== ===============================================

Each pad feeds the M9 straps of its rail that it covers, along their
whole length under the pad. The pad's own vias and the bumps are not
modelled. The bump array, offset and polarity above are assumed; a chip
whose bumps differ must analyse the block again.

5. Clocks
=========

The block has three clocks, each asynchronous to the others. The table
gives their periods and the mean clock arrival at the registers that
sign-off reports for run T13. In ``shift`` all three run at
10 ns and must be in phase, because ``scan_en`` is timed on ``clk`` alone.

=========== ================== ========== ========== ==========
Clock       Period             SS (ps)    TT (ps)    FF (ps)
=========== ================== ========== ========== ==========
``clk``     889 ps, 10 ns in   464.9      358.7      300.9
            ``shift``
``clk_reg`` 10 ns              228.2      175.5      146.7
``tck``     20 ns, 10 ns in    224.8      170.3      141.0
            ``shift``
=========== ================== ========== ========== ==========

The partitions' registers are balanced to the top's own. Inside the
partition the insertion from its ``clk`` pin is 206.5 ps at SS and
137.8 ps at FF (run P7), and after T13's clock tree the flow estimates
478.3 ps to the top's registers against 496.1 ps to the partitions' at
SS. The partitions' ``clk`` pins then lie at 289.6 ps, 103.2 ps of it in
three delay buffers that balance them to the top. The 512 pass-through
registers (``u_passthru``) hang on a branch of their own from the pin
buffer, which clocks them early, so that ``pt_in`` needs few hold cells.
In T13's sign-off the earliest of them is 32.5 ps ahead of the mean
``clk`` arrival at SS and 23.5 ps at FF.

Every port budget of the interface document counts from the mean clock
arrival at the registers. In the hand-off SDC each budget names, with
``-reference_pin``, the register whose arrival is nearest that mean; each
corner's SDC is measured with that corner alone, so the register can
differ by corner. In run T13 these are the following registers, ranked
at each corner by sign-off's rule on the final extraction.

=========== ========================================================== =====================================
Clock       At SS                                                      At FF
=========== ========================================================== =====================================
``clk``     ``u_defect_queue.g_queue[0].g_entry[8].entry[26]$_DFF_P_`` ``u_capbuf.bist_group[97]$_DFFE_PP_``
``clk_reg`` ``u_regs.reg_rdata[22]$_SDFFE_PN0P_``                      ``u_regs.reg_rdata[22]$_SDFFE_PN0P_``
``tck``     ``u_tap.data_shift[48]$_DFF_P_``                           ``u_tap.data_shift[48]$_DFF_P_``
=========== ========================================================== =====================================

The budgets therefore count from a ``clk`` edge that reaches the block's
registers about 465 ps after the pin at SS, and the chip's registers at
these ports should be clocked with that insertion in mind.

6. Resets
=========

Every reset is active low. The minimum lengths are given below, and the
behaviour of each reset alone in the interface document, section 6.

============= ============== ================================================
Reset         Domain         Minimum length
============= ============== ================================================
``rst_n``     ``clk``        8 ``clk`` cycles, with ``clk`` running
``rst_reg_n`` ``clk_reg``    8 ``clk_reg`` cycles, with ``clk_reg`` and
                             ``clk`` running
``trst_n``    ``tck``        20 ns, and ``tck`` may be stopped
============= ============== ================================================

``rst_n`` and ``rst_reg_n`` may be asserted at any time, because each
passes a three-stage synchronizer. ``trst_n`` should be low at power-up and
be released with ``tck`` stopped or ``tms`` high, so that the TAP stays in
Test-Logic-Reset. A memory BIST run must be followed by ``rst_n``.

7. Test access
==============

Scan test runs with ``test_mode`` at 1, which bypasses the reset
synchronizers, and ``scan_en`` at 1 while the chains shift at 10 ns. The
block has 46 chains, each within one clock domain. Their lengths are
given below, from the scan chain reports of runs P7 and T13. The top's
chains are ordered after its clock tree, by clock leaf and placement.

============ =========== =========================================== =========
Chains       Clock       Flip-flops                                  Count
============ =========== =========================================== =========
0 to 31      ``clk``     chain i of partition p is chain 8p + i,     32
                         469 or 470 in the partition and one at the
                         top beside its ``scan_out``
32 to 43     ``clk``     680 or 681                                  12
44           ``clk_reg`` 59                                          1
45           ``tck``     63                                          1
============ =========== =========================================== =========

Each ``scan_in`` and ``scan_out`` is timed at 40% of its chain's clock
period. A chain of an odd number of flip-flops delivers ``scan_in``
inverted (interface document, section 9).

The TAP follows IEEE 1149.1 without boundary scan, with a 4-bit instruction
register. It holds the instructions below, and ``tdo`` changes on the
falling edge of ``tck``.

=========== ====== ========= ================================================
Instruction Code   DR length Use
=========== ====== ========= ================================================
IDCODE      0001   32        0x1B5A0001, the reset instruction
MBIST       1000   54        run bit in, busy, done and 52 fail bits out
BYPASS      1111   1         every other code too
=========== ====== ========= ================================================

Memory BIST runs March C- at the ``clk`` speed on all 52 macros in parallel
and takes 2,568 ``clk`` cycles. It starts only with the engine idle, and
holds ``ref_ready`` and ``cap_ready`` low from its start until the request
is withdrawn. Its fail bits can be read through the TAP and through the
register port.

8. What the timing model leaves out
===================================

The partition's Liberty files are extracted timing models of the routed
partition, written one corner per session. They carry a setup and a hold
check for each input, a clock-to-output arc for each output and the
clock-tree insertion, and leave out the following.

* Register-to-register paths inside the partition, which its own sign-off
  covers.
* ``test_mode``, which has no arc, because the models are written in
  functional operation. The path from ``rst_n`` through the reset bypass
  into the partitions in ``shift`` is therefore timed only flat. There it
  is timed as data on the shift clock, and run T6's flat timing meets it
  with 50.8 ps to spare at SS.
* A clock driver. The models are written without one on ``clk``, so that
  the driver of the chip's clock is not counted twice.
* Power. The partition's power comes from its own sign-off run (79.4 mW
  under the virus workload in run P7).
* Slew dependence of the checks. Setup, hold and insertion are single
  values, and only the output arcs vary with the load.

The SRAM macros in both levels have typical timing views only, and are
derated by 10% in the constraints. Figures that rest on them are estimates.

9. Open items
=============

The items below are open, each with its figure from the run named. The
partition is signed off at its own level (P9, with ``--release``).

===================== ========================================================
Item                  State
===================== ========================================================
DRC                   the check reads the partition's SRAM pads without the
                      SRAMs' pins (1,557 M4.W.3 markers in T13's windows, a
                      ``tool:`` row); the own check over all 52 SRAMs with
                      their pins finds none
ECO route             the ECO's route stopped with DRT-1231 (no access
                      point) in T7 and T8e; the cause is a routed wire end
                      on a router window line inside the pin, and the ECO
                      stage now removes such nets' wires first
                      (``runs/recovery.rst``, section 2). T13's ECO inserted
                      11 cells, routed 2,186 nets again and ended with no
                      marker
hold on input ports   the flow reads hold against the reference register
                      that sign-off takes at SS; at FF sign-off takes
                      another, whose clock arrived 9.5 ps later in T13 (the
                      flow reads port hold worse than sign-off) and 4.7 ps
                      earlier in T9 (better)
hold margins          T12's losses exceeded the hold margins of the input
                      ports and the pass-through branch; the ECO stage
                      repairs what they leave (9 hold cells in T13), and
                      the margins are not yet revised
                      (``runs/recovery.rst``, section 7)
===================== ========================================================

10. Metal-only changes (release 1.2)
====================================

Release 1.2 adds spare cells and revision fields to both levels, so that a
later functional change can be made in metal alone. Release 1.2 is not yet
declared. The counts below are those of its first build's placement (runs
P12 and T15, ``runs/release12.rst``, section 5), and the spare reports of
the routed runs P14 and T17 (section 8) give the same counts; T17's
outline was not release 1.1's, and the release is built again on the
frozen outline.

The spares stand in islands 3.24 um (60 sites) wide, stacked over the row
nearest a tile's centre and the rows above and below, one island for each
tile of about 25 um whose placed cells cover a tenth of it. At the top the
spare flip-flops of ``clk_reg`` and ``tck`` have two islands of their own
in the middle channel, beside those clocks' registers. Each island has a
tie-low that holds every spare input of the island, a second tie-low and a
tie-high left free, and its share of the logic spares. The mix follows
each level's synthesized cells, as listed below.

============ ========== ======== ================================================
Kind         Partition  Top      Cells
============ ========== ======== ================================================
inverter     26         52       INVx1, INVx2 (RVT)
buffer       17         24       BUFx2 (LVT)
NAND         8          34       NAND2x1, NAND3x1 (RVT)
NOR          22         6        NOR2x1, NOR3x1 (RVT)
AOI          8          13       AOI21x1, AOI22x1 (RVT)
OAI          4          11       OAI21x1, OAI22x1 (RVT)
AND-OR       25         25       AO21x1, AO22x1, AO222x2 (RVT)
OR-AND       16         39       OA21x2, OA211x2 (RVT)
XOR, XNOR    55         6        XOR2x2, XNOR2x2 (RVT)
flip-flop    47         87       SDFHx1 (LVT); at the top 79 on ``clk``, 4 on
                                 ``clk_reg`` and 4 on ``tck``
tie-low      48         82       TIELOx1, two an island
tie-high     24         41       TIEHIx1, one an island
total        300        420      24 islands in the partition, 41 at the top
============ ========== ======== ================================================

Every spare but the flip-flops is ``dont_touch`` in the databases, and so
is each island's tie-low net. The spare flip-flops are clock sinks of the
tree, with D, SI and SE on the tie-low net, and are not in the scan chains.
``make handoff`` writes ``spares_bsr_part.csv`` and ``spares_bsr_top.csv``
with every spare's instance, cell, kind, location in um, orientation,
state (``free`` while its inputs hang on the tie net and its outputs drive
nothing) and clock net and clock.

A metal-only change takes a spare from the nearest island: its inputs come
off the tie-low net onto the new logic, and its output joins the net that
it drives. A flip-flop keeps its clock pin on its leaf and is stitched into
the scan chain of its clock, which lengthens that chain by one. The change
is then routed on the routed database with the placement fixed, and the
spare list of the changed database marks the cells used.

The revision byte of ID (0x01) and the version field of IDCODE (0x1) are
one tie cell per bit, ``u_regs.g_revision[i].u_bit.*.u_tie`` and
``u_tap.g_version[i].u_bit.*.u_tie``, kept from every repair. A metal
revision steps them by moving each changed bit's net from its own tie cell
to a free tie cell of the other kind in the nearest island.
