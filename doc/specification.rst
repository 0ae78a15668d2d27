.. ==========================================================================
.. specification.rst
.. Wismar-BSR engine specification
.. ==========================================================================

=================================
Wismar-BSR Engine Specification
=================================

1. Design
=========

Wismar-BSR is one engine of a reticle inspection ASIC. It takes rendered
reference tiles of 64 x 64 10-bit pixels, each with an 8-pixel halo on every
side, converts every tile to cubic B-spline coefficients, evaluates the spline
at the tile's sub-pixel registration offset and compares the 48 x 48 core with
the captured image. Pixels whose difference exceeds the threshold of their
care-area class leave the engine as defect records.

The engine holds four identical partitions (``bsr_part``, instances
``u_part0`` to ``u_part3``) and a top level (``bsr_top``). Each partition
filters and resamples one tile at a time and accepts one reference pixel per
core cycle, so the engine compares 4 x 48 x 48 / 4096 = 2.25 core pixels per
cycle. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

The ports, registers and protocols seen from outside are specified in the
interface document (Wismar-BSR Interface Specification). This document gives
the arithmetic, the internal organisation, the floorplan and the clocking.

2. Levels, clocks and modes
===========================

The design has two levels, the partition and the top. The tile edge is the
RTL parameter ``TILE_EDGE`` and is 64. The architects accept 48 to 80, but
below 64 the compared rate falls under 2.25 pixels a cycle, and above 64 the
row reversal and captured-image buffers no longer hold a tile. The edge is
therefore fixed at 64, and every size below follows from it.

The first synthesis of each level (``runs/placement.rst``) gave 25,233 cells
and 3,084 flip-flops for the partition, close to the 26,000 planned, and
35,131 cells and 8,349 flip-flops for the top's own logic, against the 16,000
planned. The top's estimate is corrected to 35,000 cells. Most of it is
storage that the specification fixes: the four defect queues of 16 records
(3,388 flip-flops), the comparators' record stages, the captured-image
buffer's word assembly, holding and BIST registers, the dispatcher's lane
buffers and class rows, and the 512 flip-flops of the pass-through bus. With
four partitions of about 32,000 placed cells, taps included, the engine comes
to about 170,000 placed cells rather than the 120,000 first estimated.

The clocks are listed in the following table.

=========== ================================ ==================================
Clock       Period                           Relation
=========== ================================ ==================================
``clk``     889 ps (``func``, ``mbist``),    core clock
            10 ns (``shift``)
``clk_reg`` 10 ns                            asynchronous to ``clk``
``tck``     20 ns (``func``, ``mbist``),     asynchronous to both
            10 ns (``shift``)
=========== ================================ ==================================

The register bridge, the BIST request and the BIST status crossing work with
``clk`` at any period from 0.889 to 14 ns against ``clk_reg`` at 10 ns, and
with ``tck`` at any period from 6 to 20 ns.

Three modes are signed off.

========== ==================================================================
Mode       Conditions
========== ==================================================================
``func``   ``test_mode`` = 0, ``scan_en`` = 0
``shift``  ``test_mode`` = 1, ``scan_en`` timed as an input at 10 ns
``mbist``  ``test_mode`` = 0, ``scan_en`` = 0, BIST select held at 1
========== ==================================================================

Setup is signed off at SS with maximum RC and hold at FF with minimum RC,
with 5% on-chip variation on cells and nets and 10% on the macros, whose
timing views are typical only. Every clock has a setup uncertainty of 27 ps
and a hold uncertainty of 8 ps.

3. Number formats
=================

The arithmetic is fixed point and defined bit-exactly by the reference model
(``model/``). The notation Qi.f is a two's complement value with i integer
bits, sign included, and f fractional bits. Unsigned formats are marked U.
Every rounding below is ``rnd(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic
(flooring) shift, that is, round half up. Every saturation clamps to the
format's range.

3.1 Constants
-------------

The pole z = sqrt(3) - 2 = -0.2679491924 is applied as ``-Z / 2^14`` with
Z = 4390 (0.26794434, error 4.9e-6). In canonical signed digits,
4390 = 2^12 + 2^8 + 2^5 + 2^3 - 2^1, five terms. The anticausal gain -6z =
1.6076952 is applied as ``G / 2^12`` with G = 6585 (1.6076660).

3.2 Format table
----------------

The formats follow from the worst input, a pixel-pitch checkerboard of 0 and
1023, whose row coefficients alternate between +2046 and -1023 and whose
column values settle at +2499.6 and -1692.8. The widths below hold every
input of 0 to 1023, because the filter's positive and negative impulse
response sums bound each stage.

============================= ============== ========= ====================
Value                         Range          Format    Stored as
============================= ============== ========= ====================
Input pixel p                 0 to 1023      U10.0     reference lane
Row causal state y            -295.4 to      Q12.8     20 bits
                              +1102.2
Row anticausal state b        -1023 to +2046 Q13.8     21 bits
Row coefficient k             -1023 to +2046 Q12.4     16-bit transpose field
Column causal state u         -1693 to +2500 Q14.8     22 bits
Column reversal field f       -1693 to +2500 Q13.3     16-bit field
Column anticausal state s     -4092 to +5115 Q16.8     24 bits
2-D coefficient d             -4092 to +5115 Q15.2     17 bits
Interpolation weight W        0 to 4096      U1.12     13 bits
Vertical value v              -1867 to +2890 Q14.2     16-bit field
Result r                      0 to 1023.75   U10.2     12 bits, clamped
Captured pixel c              0 to 255       U8.0      captured beat
Threshold t                   0 to 1023.75   U10.2     12 bits
Difference                    0 to 1023.75   U10.2     12 bits
============================= ============== ========= ====================

3.3 Row pass
------------

Each row of 64 pixels (column index x = 0 to 63) is filtered in two passes.
The causal pass starts from zero at x = 0::

    y[-1] = 0
    y[x]  = (p[x] << 8) + rnd(-Z * y[x-1], 14)                  x = 0 .. 63

The anticausal pass starts from zero after the last column and runs down to
column 7, the first column that a later stage reads::

    b[64] = 0
    b[x]  = rnd(-Z * b[x+1], 14) + rnd(G * y[x], 12)            x = 63 .. 7
    k[x]  = sat16(rnd(b[x], 4))

The gain of 6 of the prefilter in this dimension is contained in G, so k is
the row's B-spline coefficient. Columns 0 to 6 need no coefficient, because
the column pass reads tile columns 7 to 58 only.

3.4 Column pass
---------------

For every tile column x = 7 to 58 the coefficients k[y][x] of the 64 rows
(row index y = 0 to 63) are filtered in the same way::

    u[-1] = 0
    u[y]  = (k[y] << 4) + rnd(-Z * u[y-1], 14)                  y = 0 .. 63
    f[y]  = sat16(rnd(u[y], 5))

    s[64] = 0
    s[y]  = rnd(-Z * s[y+1], 14) + rnd(G * f[y], 7)             y = 63 .. 7
    d[y]  = sat17(rnd(s[y], 6))

3.5 Resampler
-------------

The registration offset (dx, dy) is given in 1/64 pixel, 0 to 63 each. The
cubic B-spline weights for a fraction t = n/64 are, for the taps at -1, 0, +1
and +2 relative to the output position::

    w(-1) = (1 - t)^3 / 6
    w(0)  = (4 - 6 t^2 + 3 t^3) / 6
    w(+1) = (1 + 3 t + 3 t^2 - 3 t^3) / 6
    w(+2) = t^3 / 6

The integer weights are computed exactly in units of 1 / (6 x 64^3)::

    A = (64 - n)^3
    C = -3 n^3 + 192 n^2 + 12288 n + 262144
    D = n^3
    W(-1) = (4096 A + 786432) div 1572864
    W(+1) = (4096 C + 786432) div 1572864
    W(+2) = (4096 D + 786432) div 1572864
    W(0)  = 4096 - W(-1) - W(+1) - W(+2)

so the four weights of every offset sum to exactly 4096. The table of 64
entries is generated by ``model/gen_weights.py`` into ``rtl/bsr_weights.sv``.

For the core pixel at tile row Y and tile column X (both 8 to 55), the
vertical pass and then the horizontal pass are::

    v[Y][x] = sat16(rnd(sum(Wy(i) * d[Y+i][x], i = -1..2), 12))  x = X-1 .. X+2
    r[Y][X] = clamp(rnd(sum(Wx(i) * v[Y][X+i], i = -1..2), 12), 0, 4095)

where Wy are the weights of dy and Wx those of dx. The result r is U10.2.

3.6 Comparison
--------------

The captured pixel c is scaled to the reference's 10-bit range by bit
replication, c10 = (c << 2) | (c >> 6), so that 255 becomes 1023. The
difference is ``|r - (c10 << 2)|`` in U10.2. A pixel is a defect when the
difference exceeds the threshold of its care-area class (strictly greater).
A threshold of 4095 therefore flags nothing, and a threshold of 0 flags every
pixel whose difference is not zero.

3.7 Floating-point reference and error bound
--------------------------------------------

``model/`` also holds a floating-point prefilter and resampler with the exact
pole, gain and weights. Over every test tile of ``make model`` the fixed-point
result differs from the floating-point one by at most 8 LSB of U10.2 (2.0
pixels) before clamping. The largest error, 7.8 LSB, occurs on a binary tile
built from the sign of the error kernel at offset 29/64 in both axes. Natural
tiles stay lower: checkerboard 5.6, random 4.9, random binary 6.2 and ramp 1.6
LSB. The error comes from rounding the U1.12 weights, which multiply 2-D
coefficients of up to 5115. It is half of one step of the 8-bit captured pixel
(16 LSB of U10.2), which sets the resolution of the comparison, so the weights
are kept at 12 fractional bits.

4. Partition
============

4.1 Data flow
-------------

Data flows west to east. A partition takes the pixels of one lane at up to one
a cycle and delivers the 576 results of each tile, each result four
horizontally adjacent core pixels, one result in at most every fourth cycle.

================== =========================================================
Unit               Function
================== =========================================================
bsr_row_causal     causal recursion along each row, one pixel a cycle
bsr_row_anticausal writes each row into the row reversal macro and reads it
                   back reversed, runs the anticausal recursion
bsr_transpose      packs four coefficients a word and reads them back by
                   column group
bsr_col_causal     causal recursion down the four columns of a group,
                   interleaved one column a cycle
bsr_col_anticausal reads each column group back reversed, anticausal
                   recursion
bsr_resample       vertical and horizontal four-tap interpolation
bsr_part_ctrl      tile framing, offsets, ping-pong and grant control
bsr_mbist_collar   BIST multiplexers and comparators at each macro
================== =========================================================

4.2 Row pass and row reversal
-----------------------------

The row recursion's loop closes in one cycle: the five shifted copies of the
state and the next input are reduced in one carry-save tree and a single
carry-propagate adder.

Each causal value y[x] is written to the row reversal macro
(``fakeregfile_64x64``) at address x, into the half of the word that the row's
parity selects (bits 19:0 for even rows and 51:32 for odd rows, by write
mask). The anticausal read of a row starts on the cycle after the row's last
write and runs free at one column a cycle from column 63 down to column 7, so
row r+2, which overwrites the same half, can never pass it: its write of
column c comes at least 64 cycles after row r's last write, and row r's read
of column c comes 63 - c + 1 cycles after it.

4.3 Transpose
-------------

Transpose word m (m = 0 to 15) of a row holds the coefficients of tile
columns 4m+3 to 4m+6, field j in bits 16j+15 to 16j holding column 4m+3+j.
Only words 1 to 13 (columns 7 to 58) are written and read. The core group of
tile columns 4g to 4g+3 (g = 2 to 13) needs exactly words g-1 and g.

The eight ``fakeram_256x64`` macros hold two tiles. Tile buffer t (0 or 1)
uses macros 4t to 4t+3, and word m of row y lies in macro 4t + (m mod 4) at
address 4y + (m div 4). The row pass writes one word every four cycles, so
each macro of the write buffer sees one write every 16 cycles. The column
pass reads word group m for rows 0 to 63, one word every four cycles, from
one macro of the other buffer.

Each buffer is empty, filling, full or being read. The row pass accepts the
first pixel of a tile only into an empty buffer; a full buffer is read once
the column pass is idle and the partition holds a grant for that tile.

4.4 Column pass and resampler
-----------------------------

The column pass takes the 13 word groups m = 1 to 13 in order, 256 cycles
each (3328 cycles a tile). For each group it reads rows 0 to 63 and runs the
causal recursion on the four columns interleaved, one column a cycle, so each
column's loop has four cycles and is pipelined. The values f are written to
the column reversal macro (``fakeregfile_128x64``), one word of four fields a
row, into the half (addresses 0 to 63 or 64 to 127) that a group counter
toggles for every group, across tile boundaries too.

While the next group's causal pass runs, the anticausal pass reads the
previous group back from row 63 down to row 7 and produces d, then the
vertical taps produce v for the core rows 55 down to 8. The vertical values
of the four columns of each row are held in the previous-column macro
(``fakeregfile_64x64``, address Y - 8, fields as in the transpose word). For
group m = 2 to 13 the horizontal taps combine the previous group's four
values, read from that macro, with the first three of the current group and
give the four results of core columns 4m to 4m+3. The current group's values
then replace the previous group's in the macro. Group 1 produces no result.

Results of one tile therefore come column group by column group (g = 2 to
13), and within a group from core row 47 down to core row 0.

4.5 Grants and stalls
---------------------

The partition starts the column pass of tile n only after ``res_grant`` for
tile n. Grants are counted, so a grant may come before the tile is full.
While the partition waits, the full buffer is held, the row pass fills the
other buffer and then stops, and ``pix_ready`` falls.

4.6 Memory BIST collar
----------------------

In BIST the collar registers the BIST controller's address, command and data
bit at the partition's edge, drives every macro whose depth the address fits,
and compares each read word with the expected solid pattern. A mismatch
raises the macro's bit of ``mbist_fail`` for one cycle. Macro numbers within
a partition are 0 to 7 for the transpose macros, 8 for the row reversal, 9 for
the column reversal and 10 for the previous-column macro.

4.7 Macros
----------

Every macro is instantiated through a wrapper (``bsr_sram_*``) and has a
behavioural model of the project's own with the Liberty's pin names
(``tb/macros/``), because the kit's models of the two-clock macros have the
wrong ports and its single-port models OR the write data into the old word.
In the models a single-port macro's ``rd_out`` changes only on a read, and a
two-clock macro's ``rdata_out`` changes only on a read; a write and a read of
one address at one edge return the old word.

================== ====== ============ ======================================
Macro              Count  Size (um)    Use
================== ====== ============ ======================================
fakeram_256x64     8      16.72 x 42.0 transpose, two tiles
fakeregfile_64x64  2      8.36 x 28.0  row reversal, previous column
fakeregfile_128x64 1      8.36 x 33.6  column reversal, two groups
fakeram_256x128    8      16.72 x 84.0 captured-image buffer (top)
================== ====== ============ ======================================

5. Top level
============

5.1 Dispatch and tile-set pairing
---------------------------------

A tile set is four reference tiles, one per partition, which arrive in
lockstep in the four lanes of the reference stream, and the four captured
tile cores that belong to them. Every tile set carries a 6-bit set number, in
the reference side channel and in the captured sideband ``cap_set``. The
dispatcher pairs captured sets with reference sets by that number, so a reset
or a framing error on either stream can never leave the two streams shifted
against each other. The rules are stated in the interface document, section
4.

The dispatcher forwards each reference beat into four lane buffers of two
beats, one per partition, when all four have room. It keeps the care-area
classes of the core pixels, 96 bits a core row, and writes them into the
tile's captured-image slot. It writes the captured pixels of each tile into
the slot of its partition, four beats a word, and gives ``res_grant`` once a
tile's captured core is complete.

5.2 Captured-image buffer
-------------------------

The eight ``fakeram_256x128`` macros hold two slots per partition, slot s of
partition p in macro 2p + s. A slot holds the 48 x 48 captured pixels in words
0 to 143 (word 3Y + X div 16 for core row Y and core column X, pixel X mod 16
in bits 8(X mod 16)+7 to 8(X mod 16)) and the care-area classes in words 144
to 191 (word 144 + Y, class of core column X in bits 2X+1 to 2X). Tile k of
a partition, counted from reset, uses slot k mod 2. A slot is written only
while free or being filled, and read only while its tile is compared, so the
class and captured writes of one tile never meet a compare read in one macro.
Where a class write and a captured-pixel write fall into one cycle, the
captured write goes first and the class word waits in a holding register;
they never share an address.

5.3 Comparison and thresholds
-----------------------------

Each partition has its own comparator. It reads the captured word and the
class word of each result from the slot, scales the captured pixels, applies
the thresholds and hands up to four defect records, one a cycle, to its
defect queue.

The four thresholds are sampled from the registers at the first reference
beat of every tile set and travel with the set into its slots, so that every
tile is compared with exactly one set of thresholds even when the
partitions compare different tile sets at one time.

5.4 Defect queues
-----------------

Each partition has a queue of 16 records. A record that finds its queue full
is dropped and counted, and a sticky overflow flag is set. A round-robin merge
sends one record a cycle onto ``dfct_*``. The engine never stalls on defects.

5.5 Registers, TAP and memory BIST
----------------------------------

Every configuration and status register lives in the ``clk`` domain and is
reset by ``rst_n``. The ``clk_reg`` side is a bridge with a four-phase
handshake between the two domains, so an access waits while the core is in
reset and is carried out once the reset ends.

The TAP controller follows IEEE 1149.1 with the IDCODE, BYPASS and MBIST
instructions and no boundary scan. Its state and instruction registers have
an asynchronous clear from ``trst_n`` and stay off the scan chains. The BIST
request leaves the TAP from a register clocked by ``tck``, which holds the
MBIST data register's run bit qualified by the decoded MBIST instruction and
is cleared asynchronously by ``trst_n``. The request therefore reaches the
``clk`` synchronizer free of decode glitches, and ``trst_n`` withdraws it at
once whatever state the data register powered up in and whether ``tck``
runs or not.

The BIST controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0) at speed on all 52 macros in parallel, over the 256
addresses of the deepest macro, each macro taking part at the addresses that
it has. It keeps a sticky fail bit per macro, bits 11p to 11p+10 for the
macros of partition p and bits 44 + 2p + s for captured-image slot s of
partition p.

The controller returns its status to the TAP as one 3-bit code, which
steps one bit a ``clk`` cycle and carries BUSY, DONE and the request level
that the controller has taken, together with a copy of the fail bits that
loads only as the code enters done. One synchronizer on ``tck`` takes the
code whole, so a capture never mixes two states, and the TAP shows no DONE
from before the request in place (interface, section 8).

5.6 Pass-through bus
--------------------

The 256-bit review-image bus ``pt_in`` is registered once near the south pins
and once near the north pins, and leaves on ``pt_out`` two cycles later. It
is not reset and has no other function.

6. Resets
=========

Each reset is synchronized in assertion and in release (``bsr_rst_sync``,
three stages), so every output of the engine changes only at a clock edge.
In ``test_mode`` the synchronizer is bypassed and the reset pin drives the
logic directly. The lengths and the behaviour of each reset alone are stated
in the interface document, section 6.

7. Throughput and latency
=========================

A tile takes 4096 cycles in each partition at full rate. The column pass of
tile n (3328 cycles) runs while the row pass fills tile n+1, and leaves 768
cycles of slack a tile. The results of tile n end about 400 cycles before
tile n+2 starts, and the first core row of tile n+2, whose classes go into
the same slot, arrives 520 cycles after its start, so the slot is free in time
at full rate without a stall. The engine then compares 9216 core pixels every
4096 cycles, 2.25 a cycle. The testbench prints ``FIGURE compared_per_kcycle
N`` over the window between the first comparison of a tile set and that of a
later tile set, with both sources offering data every cycle, and fails on any
cycle in that window with ``ref_ready`` low.

8. Floorplan
============

The partition is a rectangle at 53% utilization, where utilization is the
standard-cell area including taps plus the macro area, over the core area.
The transpose macros stand in two stacks of four, back to back around a
central channel of at least 14 um that holds the transpose multiplexers, with
every macro's pin edge facing it. The row pass and its reversal macro lie west
of the stacks, and the column pass, the resampler and their two macros east of
them. Pixel inputs are on the west edge, results on the east edge, both at the
end next to the top's middle channel, and the clock pin is at the middle of
the east edge. The partition routes on M1 to M6, and its supply pins are on
M6.

The top has the partitions in two columns either side of a north-south spine,
with plain channels of at most 10 um. Its outline, 337.176 x 366.66 um, is
frozen at release 1.1's: the spine is 1,674 sites (90.396 um) wide, and
the width that the top's synthesized cell area at the partition's
utilization gives (90.180 um on release 1.2's netlist) is only a floor.
Partition 0 is north-west (R0), 1
south-west (MX), 2 north-east (MY) and 3 south-east (R180). The spine holds the
four pairs of captured-image macros next to their partitions, the comparators
and queues between them, the dispatcher at the south end and the defect port
at the north end, and the pass-through bus along its length. The top routes
signals on M1 to M7, and M8 and M9 carry only power.

9. Clocks, power and test
=========================

The ``clk`` pin enters the spine at the south edge. The partition's
insertion delay, the mean latency at SS from its ``clk`` pin, driven by the
constraints' BUFx2, to the flip-flops' clock pins, is budgeted at 210 ps,
and the top's registers are balanced to the partitions' (section 10.1).
Clock gates are instantiated in the RTL on register banks that idle between
tiles and in test logic, and each gate's test enable is ``scan_en``.

Supply comes from bumps at 50 um pitch over the whole block. The static IR
drop limit of 3% at 1.25 times the power-virus power is 2.4% at that power,
shared as 0.4% inside the partition and 2.0% at the top. Macros are taken at
1.8 mW for a 256x64, 3.0 mW for a 256x128 and 1.2 mW for a two-clock macro,
as if accessed every cycle, which gives 96 mW. The drop analysis adds these
figures to each macro's own power in the kit's Liberty, about 3.2 mW for a
256-word macro and 6.2 mW for a two-clock macro at 1.125 GHz, most of it
clock-pin energy. Macros then carry 78% of the partition's 79.4 mW and 67%
of the top's own 73.7 mW (run T5). The drop figures rest on both and on the
macros' typical-only models, so they are estimates.

The partition's grid has M1 and M2 rails, M5 straps at 2.7 um and M6 straps
at 5.4 um, with M5 straps at half the pitch over the two-clock macros, which
draw about 10 mA each through their M4 bars. The top adds M7 straps at
5.4 um, the pitch of the partitions' M6 pins, and fills M8 and M9 with 2 um
straps at 1 um spacing, each rail a third of the layer, since the analysis
gives those layers 0.4 ohm a square and each bump carries about 27 mA. M7
straps take 40% of that layer, where the top's signals need under 6%, so the
floorplan gives up no routing that it uses.

Every flip-flop except those of the reset synchronizers and the TAP's state,
instruction and TDO registers is a scan flip-flop (ASAP7 SDFH, which has no
asynchronous reset), so every other reset is synchronous. Chains stay within
one clock domain and hold at most 1,000 flip-flops. A partition has eight
chains, and the top passes them through and adds twelve of its own for ``clk``,
one for ``clk_reg`` and one for ``tck``.

10. Top clock tree, scan order and hold repair
==============================================

10.1 Clock tree
---------------

A buffer at the ``clk`` pin drives three branches. The register branch is
built by the tree builder from SLVT buffers, with the clock wires estimated
on M5, and holds the top's flip-flops and clock gates. The tree builder
gives the clock gates a tree of their own, puts a second root buffer ahead
of the registers' root that only drives it, and adds delay buffers to
balance the two. Right after the tree builder, before any of the flow's
own branches is built, the flow takes out every buffer on the root net
that drives a single buffer and every delay buffer of the builder
(``delaybuf_*``), since the flow's own balance of the gate groups follows.
Each SRAM's clock pin has a buffer of its own on that tree, moved up the
tree until the SRAM is clocked about 90 ps at SS before the mean register,
because the SRAM inputs need 50 ps of hold and have several hundred
picoseconds of setup slack (figures from the SRAMs' typical-only views, so
estimates). The lead is set before the gate groups are balanced, and the
balance delays the register tree that the SRAMs hang on, so it ends
smaller (35 ps at SS in T14). The clock gates' register groups and the
ungated registers are balanced after the tree to within 10 ps of the
latest group. The pass-through branch is described in section 10.4.

The partition branch is a trunk from the pin buffer to the four
partitions' ``clk`` pins, with a repeater halfway and one buffer for each
pair of partitions. Every net from the pin buffer to the partitions' pins
is routed on the clock layers, M4 to M7, at twice the spacing of the layer
and its minimum width (the non-default rule ``clock_trunk``): the layers'
width tables allow no double width (M4 and M5 step from 0.024 to 0.120 um,
M6 and M7 from 0.032 to 0.160 um), and a wider wire would meet the
minimum-width vias and pins in shapes that are not rectangles, which the
layers forbid. Delay buffers are added
ahead of whichever of the register and partition branches is early until
the partitions' registers, clocked their own insertion after their pins,
lie within 10 ps of the top's registers at SS. Every clock pin is held to
50 ps of slew at SS on placement estimates, against sign-off's 60 ps at
TT. The mean register is the mean clock arrival over the top's ``clk``
registers, as the port budgets take it.

The insertion delay at SS and FF is reported for the three branches at
every stage from the tree on, with each stage's share of the path from the
pin to the partitions' pins and to the reference register of the port
budgets.

The registers of either level are to be clocked at most 400 ps at SS after
the ``clk`` pin. The latest gate group sets the top's insertion, because
every other group and the ungated registers are delayed to it. On release
1.1's placement the groups lay between 353 and 457 ps at SS before their
balance, and the top's registers at 448.5 ps after it
(``runs/release12.rst``, section 4), so the limit is not met. Splitting the
largest gates, taking the gates into the register tree and driving the
roots through a trunk of the flow's own each made the latest group later.

10.2 Scan order
---------------

Chains are stitched by location after global placement and stitched again
after the tree, when each flip-flop's clock leaf is known. The chain count
and each chain's length stay as first stitched (twelve ``clk`` chains of
680 or 681 flip-flops, one ``clk_reg`` chain of 59 and one ``tck`` chain of
63), and each chain keeps its scan ports and the two buffers ahead of its
first flip-flop. The flip-flops of each clock are
sorted into the chains by the centre of their leaf from west to east, so
that a leaf is split between two chains at most. Within a chain the leaves
follow each other from south to north, and the flip-flops of a leaf are
walked in bands of 5.4 um, alternating east and west. A hop between
flip-flops of one leaf has as hold slack its clock-to-output and wire
delay, less the hold time, the 8 ps of uncertainty and the derate on the
leaf's wires. Falling-edge flip-flops lead their chain wherever they stand,
which leaves one hop from the last of them to the first rising-edge
flip-flop, and no chain ends on the first stage of a synchronizer.

10.3 Port budgets
-----------------

Every top stage from the tree on reads the constraints again once its
parasitics are estimated or extracted, and chooses each port budget's
reference register at SS, as sign-off does. Hold on the port paths at FF is then read against that
register, while sign-off at FF takes the register nearest the FF mean. The
stages report both choices.

10.4 Pass-through registers
---------------------------

The port budgets give every input a minimum delay of 0 ps from the
reference register. A register that captures an input must therefore be
clocked early enough at FF that the reference register's early arrival,
plus the input's own path, still lies past its late arrival, its hold time
and the 8 ps of uncertainty. On the register tree the ``pt_in`` registers
(``u_passthru.south_stage``) captured about 64 ps after that point in T9,
of which about 30 ps is the 5% derate on the two split branches, and every
one of the 256 needed delay cells. Both pass-through stages (512
flip-flops, which the placer puts together at one end of the spine: at
the south end next to the ``pt_in`` pins in release 1.1, at the north end
next to the ``pt_out`` pins in release 1.2) are hung on a branch of their own, with delay
buffers that place their mean arrival at SS 30 ps before the mean
register, from the net where the register tree and the gates' tree part,
so that the branch's wire never loads the pin buffer. Its leaves drive 16 registers each and take the smallest SLVT
buffer that keeps the registers' clock slew within 50 ps at SS. Sign-off holds every register on a port path within 5% of the
period (44.5 ps) of the mean at every corner, which bounds that lead, and
the branch is kept within 36 ps of the mean at both SS and FF. Its delay
buffers are SLVT. RVT delay buffers gain more than the tree from SS
to FF, so a branch of them that is 36 ps early at SS is more than 44.5 ps
early at FF; with SLVT ones the branch is about 30 ps early at SS and
17 ps at FF. The hop between the two stages then lies within one branch. The
outputs keep their hold, because the ``pt_out`` paths run the length of the
spine (at least 145 ps of hold at FF in T9), and the earlier launch adds
to their setup slack (77 ps at SS in T9). The ``pt_in`` paths keep more
than 80 ps of setup slack (157 ps in T9). The other stream registers
(``ref_*``, ``cap_*``, ``dfct_ready``) stay on the register tree, because
their next stage sits beside them on that tree and an earlier clock would
move their hold misses there.

10.5 Hold repair
----------------

Hold is repaired at the tree stage and again at global route, each time
with a margin for the loss that a class of paths suffers from that stage to
extraction. The loss follows the capture register's clock branch, so the
classes are told apart by the capture clock pin. The margins are the worst
losses measured on release 1.1's build (T14), rounded up, and are given in
the following table. Where a class lost less than its earlier margin, the
earlier margin stands.

============================================ ============ ===========
Capture class                                Tree (ps)    Global
                                                          route (ps)
============================================ ============ ===========
ungated register (scan hops and functional)  8            7
register behind a clock gate                 18           15
pass-through register                        15           12
SRAM clock pin                               13           11
partition clock pin                          15           9
============================================ ============ ===========

The margins add to the constraints' 8 ps of hold uncertainty. The hold
repair must leave at least 10 ps of setup slack at SS on every path that it
changes. The routed top gets a last repair of setup to 8 ps and hold to
3 ps before sign-off, whose hold repair leaves 8 ps of setup. That repair
times its new nets with placement estimates and every other net with the
extraction. Input ports have no class of their own. Their losses in T14
rest mostly on the move of the port budgets' reference register between
stages (up to 24 ps on ``pt_in``), which the last repair covers. The
classes were measured on release 1.1's tree, whose gates had trees of
their own, and are measured again on release 1.2's first complete run.

10.6 Partition clock tree
-------------------------

The partition's tree is built by the tree builder from SLVT buffers, with a
buffer at the ``clk`` pin and one buffer of its own for each SRAM clock pin,
hung beside the nearest leaf. As at the top, every buffer on the root net
that drives a single buffer and every delay buffer of the tree builder is
taken out. In run P10 these were a second root buffer ahead of the
registers' root (24.8 ps on every ungated register and SRAM) and one delay
buffer ahead of three gates, while the gate groups without it already
arrived 10 to 25 ps before the ungated registers. The tree then has a pin
buffer, a root and levels 1, 3 and 5 of the builder's H-tree, and BUFx8
leaves (``runs/release12.rst``, section 1). On P10's placement the gate
groups then lay between 7.9 ps before and 11.6 ps after the ungated
registers at SS. No balance step follows, and the hold repair covers the
spread.

11. Spare cells and revision fields
===================================

Both levels carry spare cells, so that a functional change after the base
layers are frozen can be made in metal alone. About 1% of each level's
standard cells as built are spares: 300 in the partition, of about 30,000
cells, and 420 at the top, of 41,785 in release 1.1. They are
placed after global placement in islands, one for each tile of about 25 um
over the core whose placed cells cover at least a tenth of it, at the row
site nearest the tile's centre. That leaves out the tiles over macros, the
empty margins at the die's edge and the top's middle channel, where spare
flip-flops on ``clk`` drew a branch of the register tree through the
channel in a trial and made some dispatcher registers 93 ps later. An island takes a double share where it
holds at least twice an even share of the registers of a block where late
changes are likeliest: the control and the resampler in the partition, and
the register bridge, the comparators, the defect queues, the dispatcher and
the BIST controller at the top.

Each island holds a tie-low cell that drives every spare input of the
island, and a second tie-low and a tie-high kept free for changes. The
logic spares share the rest in proportion to the level's synthesized cells
of their function, with at least four of each kind, in the threshold
voltage that most of those cells use. The kinds are inverters, buffers,
NAND, NOR, AOI, OAI, AND-OR, OR-AND, XOR and XNOR gates and scan
flip-flops. The kit has no multiplexer cell, and synthesis maps
multiplexers to AO22 and AO222 gates, which are among the AND-OR spares.
The outputs of the spares are left open.

The spare flip-flops are clocked, so that a metal change needs no new
clock branch. They hang on ``clk`` at both levels before the tree is built,
so that the tree builder takes them as sinks, and the top places four on
``clk_reg`` and four on ``tck`` in islands of their own at the middle of
each clock's registers. Their D, SI and SE inputs are tied
low, and they are not in the scan chains, because they hold no state that a
test could observe and the chain lengths of section 9 stay as they are. A
change that uses one stitches it into the chain of its clock.

Every spare except the flip-flops is kept from every repair and sweep
(``dont_touch``), as are the tie-low nets. The flip-flops are held by their
tie nets, since the tree builder moves their clock pins onto its leaves.
The hand-off carries a list of every spare with its cell, location,
orientation and clock (``make handoff``, ``spares_<level>.csv``).

The revision byte of ID (bits 7:0, 0x01) and the version field of IDCODE
(bits 31:28, 0x1) are built from one tie cell per bit, instantiated in the
RTL through the ``bsr_tie`` wrapper. Placement gives them no second tie
cell and keeps them from every repair, so that a metal change steps a field
by moving each changed bit's net from its own tie cell to the nearest spare
tie cell of the other kind.
