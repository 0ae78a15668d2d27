.. ==========================================================================
.. interface.rst
.. Ports, registers and protocols of the engine
.. ==========================================================================

=====================================
Wismar-BSR Interface Specification
=====================================

1. Ports
========

The engine's ports are grouped by interface, and every port of an interface
carries its prefix. Budgets count from the mean clock arrival at the
registers. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with
10 fF.

The reference and captured streams, ``clk`` and ``rst_n`` are on the south
edge of the top, the defect records on the north edge, and the register
port with ``clk_reg`` and ``rst_reg_n``, the TAP, ``test_mode`` and the scan
ports on the west edge. Bit i of ``pt_in``
(south) and of ``pt_out`` (north) lie at the same x within 0.2 um, and the
bit index increases from west to east.

================== ====== ========= =========== ========================== =======
Port               Dir    Width     Clock       Function                   Budget
================== ====== ========= =========== ========================== =======
``clk``            in     1                     core clock
``rst_n``          in     1         ``clk``     core reset, active low
``ref_valid``      in     1         ``clk``     reference beat valid       400 ps
``ref_ready``      out    1         ``clk``     reference beat accepted    400 ps
``ref_data``       in     64        ``clk``     four reference lanes       400 ps
``cap_valid``      in     1         ``clk``     captured beat valid        445 ps
``cap_ready``      out    1         ``clk``     captured beat accepted     445 ps
``cap_first``      in     1         ``clk``     first beat of a tile set   445 ps
``cap_set``        in     6         ``clk``     set number, with cap_first 445 ps
``cap_data``       in     32        ``clk``     four captured pixels       445 ps
``dfct_valid``     out    1         ``clk``     defect record valid        355 ps
``dfct_ready``     in     1         ``clk``     defect record accepted     355 ps
``dfct_data``      out    64        ``clk``     defect record              355 ps
``pt_in``          in     256       ``clk``     review-image bus in        320 ps
``pt_out``         out    256       ``clk``     review-image bus out       320 ps
``clk_reg``        in     1                     register port clock
``rst_reg_n``      in     1         ``clk_reg`` register port reset
``reg_req``        in     1         ``clk_reg`` access request             5 ns
``reg_write``      in     1         ``clk_reg`` 1 write, 0 read            5 ns
``reg_addr``       in     12        ``clk_reg`` byte address               5 ns
``reg_wdata``      in     32        ``clk_reg`` write data                 5 ns
``reg_ack``        out    1         ``clk_reg`` access complete            5 ns
``reg_rdata``      out    32        ``clk_reg`` read data                  5 ns
``tck``            in     1                     test access port clock
``trst_n``         in     1                     TAP reset, asynchronous
``tms``            in     1         ``tck``     TAP mode select
``tdi``            in     1         ``tck``     TAP data in
``tdo``            out    1         ``tck``     TAP data out, falling edge
``test_mode``      in     1                     static, 1 in scan test
``scan_en``        in     1         ``clk``     scan shift enable
``scan_in``        in     46        each        scan chain inputs
``scan_out``       out    46        each        scan chain outputs
================== ====== ========= =========== ========================== =======

Test ports are timed at 40% of their clock's period: ``tms``, ``tdi`` and
``tdo`` on ``tck``, each ``scan_in`` and ``scan_out`` on its chain's clock,
and ``scan_en`` on all three clocks.

Scan chains 0 to 31 are the partitions' (chain 8p + i is chain i of partition
p), 32 to 43 the top's ``clk`` chains, 44 its ``clk_reg`` chain and 45 its
``tck`` chain.

2. Reference stream
===================

A beat is transferred at a rising edge of ``clk`` where ``ref_valid`` and
``ref_ready`` are both 1. A beat holds four 16-bit lanes, lane i in bits
16i+15 to 16i for partition i.

=========== =================================================================
Lane bits   Content
=========== =================================================================
9:0         pixel, U10.0
11:10       care-area class
12          first pixel of a tile
15:13       side channel
=========== =================================================================

A tile is 4096 pixels in row order, row 0 first, 64 pixels a row. The four
lanes carry the four tiles of one tile set in lockstep, so the first-pixel
flags of a tile set's first beat are set in all four lanes. The side channel
carries these fields in the first six pixels of each tile, lane 0's being
the ones used for the set number. The side channel of every later pixel is
ignored.

=========== =================================================================
Pixel       Side channel bits 15:13
=========== =================================================================
0           dx[2:0], horizontal offset in 1/64 pixel
1           dx[5:3]
2           dy[2:0], vertical offset in 1/64 pixel
3           dy[5:3]
4           set number [2:0]
5           set number [5:3]
=========== =================================================================

The reference stream is framed by the first-pixel flags. A beat whose four
flags are not all equal, a beat with the flags set that is not pixel 0 of a
tile, and a beat at pixel 0 without the flags are framing errors. Each sets
the sticky bit STATUS.REF_FRAME. The tile set in progress is then abandoned in
all four partitions, and beats are accepted and dropped up to the next beat
with all four flags set, which starts a new tile set. After a reset the
stream is discarded in the same way up to the first such beat; beats dropped
after a reset, including beats with unequal flags, never set
STATUS.REF_FRAME. A beat with all four first flags always starts a new set,
even when it also causes a framing error.

``ref_ready`` is low while the engine is in reset, while a lane buffer is
full, and at the first core pixel of a tile set (row 8, column 8) while the
captured-image slot of that set is still in use by the set two before it. At
full rate with both sources keeping up it never falls.

3. Captured stream
==================

A beat is transferred at a rising edge of ``clk`` where ``cap_valid`` and
``cap_ready`` are both 1. A beat holds four consecutive core pixels of one
row, the leftmost in bits 7:0. A tile set's captured stream is the core of
partition 0's tile, then partitions 1, 2 and 3, 576 beats each (48 rows of 12
beats, row 0 first). ``cap_first`` marks the first beat of a tile set, and
``cap_set`` gives its set number on that beat and is ignored on other beats.

``cap_first`` on a beat that is not the first of a set, or its absence on
the beat after a complete set, is a framing error and sets STATUS.CAP_FRAME.
The captured tiles of the set that were complete keep their data, the
others of that set are marked as having none, and beats are dropped up to the
next ``cap_first``. After a reset captured beats are dropped up to the first
``cap_first`` without a framing error. A beat with ``cap_first`` always starts
a new set, even when it also causes a framing error.

``cap_ready`` is low while the engine is in reset, while the stream waits for
the reference set that it belongs to (section 4), and while the slot of the
tile that the beat belongs to is still in use.

4. Tile-set pairing
===================

A reference tile set is accepted once it reaches its first core pixel (row
8, column 8); its set
number is then placed in a list of sets that await captured data, in order.
When a captured set starts (``cap_first``) with number C, the set at the head
of that list has number E, and the last set accepted has number L, the
dispatcher does the following. Here "C is ahead of X" means that
(C - X) mod 64 lies in 1 to 31.

============================== ===============================================
Case                           Outcome
============================== ===============================================
C = E                          the set's beats fill the slots of set E
C ahead of E                   set E gets no captured data; its results are
                               dropped, SKIPPED counts it, and C is taken
                               against the next entry
C not ahead of E, not equal    the captured set is stale and dropped, and
                               DISCARDED counts it
list empty, C ahead of L       the stream waits with ``cap_ready`` low
list empty, C not ahead of L   the captured set is stale and dropped, and
                               DISCARDED counts it
============================== ===============================================

``cap_ready`` is a register behind a two-beat skid buffer, so the engine
learns C only by taking the set's first beat. The first two beats of a set
that must wait are therefore taken and held, and no further beat is taken
until the set is paired or dropped. A core reset in that wait loses the held
beats like any beat in flight; the rest of that captured set is then dropped
up to the next ``cap_first``, and its reference set is skipped, never
mispaired.

A reference set abandoned by a framing error leaves the list. A captured set
that waits is compared with a newly accepted reference set in the cycle after
its acceptance. If the beat that abandons that reference set is taken in that
cycle, as when it directly follows the first core pixel at full rate, the
set leaves the list uncounted before the comparison, and L keeps its
number. If the beat is taken later, the comparison has been made, and SKIPPED
counts the set where C is ahead of it. Sets are
numbered by the sources; the engine never checks that numbers increase by
one. After a reset the list is empty and L is taken as unknown, so the first
captured set waits for the first accepted reference set, and is dropped if
it turns out to be behind it.

5. Defect records
=================

A record is transferred at a rising edge where ``dfct_valid`` and
``dfct_ready`` are both 1. Once ``dfct_valid`` is 1, it stays 1 and
``dfct_data`` holds its value until the record is taken or ``rst_n`` takes
effect. ``dfct_data`` holds the following fields.

=========== =================================================================
Bits        Field
=========== =================================================================
11:0        result r, U10.2
19:12       captured pixel, U8.0
31:20       difference, U10.2
33:32       care-area class
39:34       core column, 0 to 47
45:40       core row, 0 to 47
47:46       partition
53:48       set number
63:54       record count of the partition, modulo 1024
=========== =================================================================

The record count numbers every record that the partition's comparator
produced, dropped ones too, so a gap in it shows dropped records. Records of
one partition leave in result order: column group 0 to 11, within a group
core row 47 down to 0, within a result core column ascending. Between
partitions the order is that of a round-robin merge, starting after the
partition that sent last, and is otherwise free.

While ``dfct_ready`` is low, records wait in a queue of 16 for each partition
and in two output registers shared by the four queues, so up to 18 records of
one partition and 66 in all are kept. A record that finds its partition's
queue full is dropped and counted in DROPPEDn.

6. Resets
=========

Every reset is active low. ``rst_n`` and ``rst_reg_n`` are synchronized in
assertion and release, with three stages, so their effect starts and ends at
a clock edge of their own domain.

============= ========================== ================================= ========================
Reset         Clears                     Ports while asserted              Minimum length
============= ========================== ================================= ========================
``rst_n``     every ``clk`` register:    ``ref_ready``, ``cap_ready`` and  8 ``clk`` cycles, with
              partitions, buffers,       ``dfct_valid`` low; register      ``clk`` running
              queues, registers, BIST    accesses wait
              controller and BIST select
``rst_reg_n`` the register bridge's      ``reg_ack`` low; a request is not 8 ``clk_reg`` cycles,
              ``clk_reg`` side           taken                             with ``clk_reg`` running
``trst_n``    TAP state (Test-Logic-     ``tdo`` not driven by a register  20 ns; ``tck`` may be
              Reset) and instruction     (held low)                        stopped
              (IDCODE), asynchronously
============= ========================== ================================= ========================

The internal reset of a domain takes effect from the fourth rising edge of
its clock after the pin falls up to and including the third rising edge after
the pin rises. Transfers at the first three edges after the pin falls are
accepted and lost to the reset. At every edge where the internal reset takes
effect, no port of the domain accepts a transfer. At the first edge after the internal reset ends,
every port is ready for a new transfer as stated above; the reference and
captured streams then look for their first flags.

A lone ``rst_n`` loses the tiles in flight, the queues and every register's
value, and leaves the TAP alone. An access that the ``clk`` side has carried
out before the reset is not repeated, so its write is lost to the reset. One
not yet carried out waits and is carried out once the reset ends, so a write
issued during the reset lands in the freshly reset register. A lone
``rst_reg_n`` abandons an access in progress: the ``clk`` side may still carry
out an access that it had taken, and its acknowledge is discarded. A write
then lands, and a read of DROPPEDn clears that counter, whose value is lost.
The bridge takes no new request until the ``clk`` side's acknowledge has
fallen, so ``clk`` must run while ``rst_reg_n`` is asserted. A lone ``trst_n``
returns the TAP to Test-Logic-Reset with the IDCODE instruction, which
withdraws a BIST request; the BIST controller stops at once and must be
followed by ``rst_n`` before tiles are compared again.

After the resets have ended, ``ref_ready``, ``cap_ready``, ``dfct_valid``,
``reg_ack`` and ``tdo`` are never unknown, even where the memories hold no
defined value. ``dfct_data`` and ``reg_rdata`` are defined only while
``dfct_valid`` or ``reg_ack`` is 1, and ``scan_out`` only in ``shift`` mode.

7. Register port
================

7.1 Handshake
-------------

An access is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
holds them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while
``reg_ack`` is 1. The master then lowers ``reg_req``, and the engine lowers
``reg_ack``. A new request may be raised once ``reg_ack`` is 0. With the core
out of reset and the clocks at their rated periods, ``reg_ack`` rises at the
fourth rising edge of ``clk_reg`` that finds ``reg_req`` at 1, or at the fifth
when the first of these edges is the second after the one at which the
previous ``reg_ack`` rose, so an access takes at most five ``clk_reg`` cycles. Addresses are byte
addresses of 32-bit registers; bits 1:0 are ignored. An address that holds no
register reads 0, and a write to it or to a read-only register has no effect.
Both are acknowledged.

7.2 Register map
----------------

The registers are listed below. W1C bits are cleared by writing 1, and bits
that the table does not list read 0.

======= ============== ====== ============== ===================================
Address Name           Access Reset          Content
======= ============== ====== ============== ===================================
0x000   ID             RO     0x42535201     engine identifier, [7:0]
                                             revision
0x004   STATUS         W1C    0              [0] REF_FRAME, [1] CAP_FRAME,
                                             [5:2] OVERFLOW of queues 0 to 3
0x008   STATE          RO     see text       [0] BIST_BUSY, [1] BIST_DONE,
                                             [2] IDLE
0x010   THRESHOLD0     RW     0xFFF          [11:0] threshold of class 0, U10.2
0x014   THRESHOLD1     RW     0xFFF          [11:0] class 1
0x018   THRESHOLD2     RW     0xFFF          [11:0] class 2
0x01C   THRESHOLD3     RW     0xFFF          [11:0] class 3
0x020   DROPPED0       RC     0              [15:0] records dropped by queue 0,
                                             saturating; a read or a write
                                             clears it
0x024   DROPPED1       RC     0              queue 1
0x028   DROPPED2       RC     0              queue 2
0x02C   DROPPED3       RC     0              queue 3
0x030   SETS           RO     0              [31:0] tile sets fully compared
0x034   RECORDS        RO     0              [31:0] records sent on dfct_*
0x038   PAIRING        RO     0              [15:0] SKIPPED reference sets,
                                             [31:16] DISCARDED captured sets
0x040   MBIST_FAIL0    RO     0              fail bits 31:0
0x044   MBIST_FAIL1    RO     0              [19:0] fail bits 51:32
======= ============== ====== ============== ===================================

The revision byte of ID and the version field of IDCODE (bits 31:28) step
with each metal revision of the engine, from 0x01 and 0x1 in this release.
Each of their bits is a tie cell of its own, so that a metal-only change
can step them.

STATE.IDLE is 1 when no tile is in a partition, no slot is in use and every
queue is empty; it reads 1 after reset. A threshold write takes effect with
the first reference beat of the next tile set: every tile is compared with the
thresholds that were in the registers when its set's first beat was taken.
Where a write and that beat fall into one cycle, the beat takes the old value.
Where a register write and a hardware update of one counter or status bit
fall into one cycle, the write wins for W1C and RC registers. Where a read of
DROPPEDn and a dropped record fall into one cycle, the read returns the count
before that record and the counter restarts at 1. SETS and RECORDS wrap
modulo 2^32, and both PAIRING fields saturate at 0xFFFF.

8. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, no boundary
scan and the instructions below. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR. The instruction register
captures 0b0001.

=========== ============ ========= ==========================================
Instruction Code         DR length Data register
=========== ============ ========= ==========================================
IDCODE      0001         32        0x1B5A0001 (reset instruction),
                                   [31:28] version
MBIST       1000         54        capture: [0] BUSY, [1] DONE,
                                   [53:2] fail bits 51:0; update: [0] RUN
BYPASS      1111, others 1         0
=========== ============ ========= ==========================================

BIST is requested by shifting RUN = 1 into the MBIST register and leaving the
instruction in place. The request is a ``tck`` register in the TAP. It rises
at the second rising edge of ``tck`` after the TAP enters Update-DR with
RUN = 1, or enters Update-IR loading MBIST while RUN is 1, but not before the
controller's status, synchronized to ``tck``, shows that the controller has
taken the withdrawal of the previous request. It falls at the second rising
edge of ``tck`` after the TAP enters Update-DR with RUN = 0, enters Update-IR
with another instruction or enters Test-Logic-Reset, and at once when ``trst_n`` is asserted, with or
without ``tck``. RUN keeps its value while another instruction is selected
and is cleared in Test-Logic-Reset. A scan of the MBIST register that is to
keep the request must shift RUN = 1, because every Update-DR reloads it.

The controller takes the request at the third to the fifth rising edge of
``clk`` after it rises, as its synchronizer samples it, and starts a run only
with the engine idle (STATE.IDLE). A request with the engine busy is ignored
until it is withdrawn and made again, and so is a request that stays high
throughout ``rst_n``. A run holds BUSY at 1 for 2,568 ``clk`` cycles (2,560
operations and 8 cycles that drain the fail pulses), and DONE rises 2,570
cycles after the first ``clk`` edge that samples the request. BUSY falls at
the ``clk`` edge where DONE rises. From the start of a run until the
withdrawal of the request reaches ``clk`` (the third to the fifth edge after
it falls) or ``rst_n`` is asserted, the BIST select is 1 and ``ref_ready`` and
``cap_ready`` are 0. BIST overwrites every buffer, so it must be followed by
``rst_n`` before tiles are sent again. Withdrawing the request during a run
abandons it: BUSY falls when the withdrawal reaches ``clk`` and DONE stays 0.
A request made again with the engine idle starts a new run from its first
operation. STATE.BIST_DONE and the MBIST_FAIL registers keep their values
until the next run or ``rst_n``, the fail bits of an abandoned run included.

A capture of the MBIST register, at the rising edge of ``tck`` in
Capture-DR, shows the status of the request in place.
From the edge that loads RUN = 1, or loads MBIST with RUN = 1, until the
controller's answer to that request reaches ``tck``, a capture shows BUSY 1,
DONE 0 and fail bits 0. The controller answers at most three ``clk`` cycles
after it takes the request (two where a run starts), and the answer passes a
two-stage synchronizer on ``tck``. A capture then shows BUSY 1 while the run
lasts and DONE 1 with the fail bits of that run once it has ended. A request
that the controller ignored is captured with BUSY 0 and DONE 0 until it is
withdrawn, while STATE and the MBIST_FAIL registers keep the controller's own
DONE and fail bits. BUSY and DONE are never captured as 1 together, nor as 0
together between a request made with the engine idle and the DONE of its run.
Withdrawing a run clears BUSY at the TAP as well, and DONE stays 0. The DONE
of a completed run is captured until MBIST is next loaded with RUN = 1, and
again once a request that the controller ignored is withdrawn. ``rst_n``
clears it, and a capture shows DONE 0 from the third rising edge of ``tck``
after the reset takes effect. The fail
bits are captured as 0 while DONE is 0. They are a copy that the controller
loads as its status enters done and that neither a start nor ``rst_n``
changes, so a capture that shows DONE 1 carries the fail bits of the last
completed run.

9. Scan
=======

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every chain shifts on
the rising edge of its clock, ``scan_in`` first. The chains are built from
SDFH flip-flops, whose output is QN, so a chain delivers ``scan_in`` inverted
or not depending on its number of inversions: a chain of n flip-flops
delivers ``scan_in`` inverted when n is odd, and the scan chain report of
each level gives n for each chain. Chains 0 to 31 of the top run through
the partitions (chain 8p + i of the top is chain i of partition p) and end
on one of the top's own flip-flops beside their ``scan_out`` port; the
top's report lists that flip-flop on a line of its own under the chain's
number, and n is the sum of the two reports' counts.
With ``test_mode`` = 1 the reset synchronizers are bypassed. Apart from the
reset timing, ``test_mode`` does not change the function, so with
``test_mode`` = 1 and ``scan_en`` = 0 tile sets are compared as in normal
operation.

10. Partition ports
===================

The partition's ports are internal to the engine and listed here for its own
sign-off. Pixels enter on the west edge and results leave on the east edge.

================= ====== ===== ==============================================
Port              Dir    Width Function
================= ====== ===== ==============================================
``clk``           in     1     core clock
``rst_n``         in     1     synchronous reset from the top, active low
``pix_valid``     in     1     pixel valid
``pix_ready``     out    1     pixel accepted, from a register
``pix_data``      in     14    [9:0] pixel, [10] first, [13:11] side channel
``res_valid``     out    1     result valid, at most one cycle in four
``res_data``      out    64    result, from registers
``res_grant``     in     1     one-cycle grant of one tile
``mbist_en``      in     1     BIST owns the macros
``mbist_addr``    in     8     BIST address
``mbist_write``   in     1     BIST write
``mbist_read``    in     1     BIST read
``mbist_data``    in     1     BIST data bit, written to every bit
``mbist_fail``    out    11    one-cycle mismatch per macro
``scan_en``       in     1     scan shift enable
``test_mode``     in     1     bypasses the reset retiming register
``scan_in``       in     8     scan chain inputs
``scan_out``      out    8     scan chain outputs
================= ====== ===== ==============================================

The partition's ports are timed against ``clk``. An input leaves a top
register in the spine and crosses the middle channel (clock to output 50 ps,
buffered wire 150 ps, skew between the trees 30 ps, margin 120 ps), so its
external delay is 350 ps. An output leaves a partition register for a spine
register (wire 120 ps, setup 30 ps, skew 30 ps, margin 220 ps), so its
external delay is 400 ps.

``res_data`` holds the following fields.

=========== =================================================================
Bits        Field
=========== =================================================================
47:0        four results, U10.2, core column 4g + i in bits 12i+11 to 12i
53:48       core row Y, 0 to 47
57:54       column group g, 0 to 11
58          last result of the tile
59          first result of the tile
63:60       tile count modulo 16: tiles whose column pass started since
            reset, the first being 0; abandoned tiles are not counted
=========== =================================================================

The partition retimes ``rst_n`` through one register. After ``rst_n``, and
after a tile's last pixel, it drops pixels up to the next one with the first
flag. A first flag in the
middle of a tile abandons that tile and starts a new one in the same buffer.
The partition counts up to three grants; the top never has more than two
outstanding, one per slot. A BIST access reaches the macros at the third
clock edge after it is presented, and a read's ``mbist_fail`` bit rises at the
fourth edge for one cycle. On a read, ``mbist_data`` is the expected bit.
