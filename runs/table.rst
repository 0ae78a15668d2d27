.. ==========================================================================
.. table.rst
.. Run table of Wismar-BSR
.. ==========================================================================

====================
Wismar-BSR Run Table
====================

Each row is one run of a level through the stage named, on the commit given.
Timing is setup at SS (0.63 V, 100 C) with the flow constraints, 5% OCV, 10%
on the macros and 27 ps of setup uncertainty. Before the clock tree the clocks
are ideal and the parasitics are placement estimates. Hold, overflow and DRC
count are filled in once a run reaches the clock tree, global routing and
detailed routing. Area is that of the standard cells with their taps, in
um2, fillers and decaps aside. It counts the cells that the flow's area
reports count (``reports/*_area.txt``) and was summed over the run's own
database of that stage wherever the database survives. T5's databases are
gone, so its figure is the cell area of its sign-off record plus its 3,710
taps. n/r (not recorded) marks a run whose area no surviving database or
record holds. Utilization counts the macros and partitions too.

The runs are listed below, oldest first. ``a657782+`` is that commit's RTL
with the flow of the working tree that commit ``b788f38`` records; the
final rows are the flow's own extraction (one set of rules for both
corners), the sign-off row the command's figures. DRC counts the router's
markers; the KLayout deck's result is in the record. ``c173a18-`` is that
commit's flow without the pass-through branch (trial E of
``runs/recovery.rst``, section 4), and the 1.1 rows at the clock tree and
global route are the tree stage's and global route's own figures of trials
E, F2 (which T11 continued), T12 and T13. T13 and P9 are release 1.1's
run, and T14 and P10 its uninterrupted repeat, whose databases equal
theirs byte for byte; the final row is the flow's reading with the final stage's SPEF, and
the ECO row the ECO stage's own extraction. ``3a4fc7f+`` is that commit with its floorplan
guard turned into a message (trial T26p), and T26's hold of -1.9e5 ps is
-186,267 ps at FF after its tree stage's repair. T29 has two sign-off runs on the
same databases with equal figures, one row: the first, before P19, failed
``levels``; the second, after P19, is OPEN on ``drc`` alone. P20 and T30
are the build of ``6dd3496`` from empty on a new machine (P20's views equal
the committed ones); ``6dd3496m`` is that commit with an M1 end-of-line
rule in a run-time copy of the technology LEF (trial P20m, section 12.5).
T30's routed timing was not read before its ECO stage. P21 and T31 are the
build of ``1eaed1e`` from empty on another new machine (section 13.4);
T31's ECO stage ran past the end of its session. P22 and T32 are the
build of ``cf81369`` from empty on a third new machine (section 14.3);
T32's ECO stage ran past the end of its session.

========== ======== ============ ========= ========= ====== ======== ===== ========== ============= =========================
Level      Commit   Stage        WNS (ps)  TNS (ps)  Hold   Overflow DRC   Area (um2) Utilization   Record
========== ======== ============ ========= ========= ====== ======== ===== ========== ============= =========================
bsr_part   (none)   placement    -0.03     -0.03     n/a    n/a      n/a   n/r        53.1%         ``runs/placement.rst``
bsr_part   76c4822  placement    +1.1      0         n/a    n/a      n/a   n/r        52.2%         ``runs/placement.rst``
bsr_top    76c4822  placement    +1.4      0         n/a    n/a      n/a   n/r        79.9%         ``runs/placement.rst``
bsr_part   aeee95a  clock tree   +0.6      0         +9.2   n/a      n/a   n/r        53.3%         ``runs/cts_trial.rst``
bsr_part   aeee95a  global route -37.6     -1225     +1.1   0        n/a   n/r        53.3%         ``runs/cts_trial.rst``
bsr_part   a657782+ final (P2)   +28.1     0         +1.1   0        0     n/r        52.4%         ``runs/route.rst``
bsr_part   a657782+ final (P3)   +27.0     0         -5.3   0        0     n/r        53.2%         ``runs/route.rst``
bsr_part   b788f38  final (P4)   +28.1     0         +9.7   0        0     4,006.9    53.2%         ``runs/route.rst``
bsr_part   b788f38  sign-off P4  +22.5     0         +9.8   0        0     4,006.9    53.2%         ``runs/route.rst``
bsr_top    6327191  placement    +0.4      0         n/a    n/a      n/a   n/r        80.0%         ``runs/route.rst``
bsr_top    6327191  clock tree   -45.7     -176.0    +6.7   n/a      n/a   n/r        n/a           ``runs/route.rst``
bsr_top    6327191  global route -54.4     -927.2    -3.5   0        n/a   n/r        n/a           ``runs/route.rst``
bsr_top    dfc21be  placement    +2.4      0         n/a    n/a      n/a   n/r        80.0%         ``runs/route.rst``
bsr_top    9552ae1  clock tree   +3.3      0         +11.6  n/a      n/a   n/r        n/a           ``runs/route.rst``
bsr_top    9552ae1  global route +5.1      0         +8.2   0        n/a   n/r        n/a           ``runs/route.rst``
bsr_top    9552ae1+ final (T5)   +1.5      0         +5.5   0        0     7,028.0    80.9%         ``runs/route.rst``
bsr_top    9552ae1+ sign-off T5  +1.5      0         +5.5   0        fail  7,028.0    80.9%         ``runs/route.rst``
bsr_part   1643d30  final (P5)   +25.4     0         +8.7   0        0     n/r        53.2%         ``runs/closure.rst``
bsr_part   5e90e76  sign-off P5  +21.3     0         +8.7   0        0     n/r        53.2%         ``runs/closure.rst``
bsr_top    2dd1192  placement    +0.9      0         n/a    n/a      n/a   n/r        80.0%         ``runs/closure.rst``
bsr_top    2dd1192  clock tree   +14.0     0         +13.2  n/a      n/a   n/r        n/a           ``runs/closure.rst``
bsr_top    2dd1192  global route +5.0      0         +8.0   0        n/a   n/r        n/a           ``runs/closure.rst``
bsr_top    2dd1192+ final (T6)   +7.1      0         -1.3   0        0     n/r        80.7%         ``runs/closure.rst``
bsr_top    2dd1192+ sign-off T6r +7.1      0         -27.5  0        fail  n/r        80.7%         ``runs/closure.rst``
bsr_part   9f57694  final (P6)   +27.5     0         +8.8   0        0     4,006.7    53.2%         ``runs/closure.rst``
bsr_part   e322bdb  sign-off P6  +22.9     0         +8.8   0        0     4,006.7    53.2%         ``runs/closure.rst``
bsr_top    9f57694  placement    +0.9      0         n/a    n/a      n/a   6,032.5    n/a           ``runs/closure.rst``
bsr_top    9f57694  clock tree   +15.4     0         +10.5  n/a      n/a   6,961.0    n/a           ``runs/closure.rst``
bsr_top    9f57694  global route +5.0      0         +12.0  0        n/a   6,970.0    n/a           ``runs/closure.rst``
bsr_top    e322bdb  routed (T7)  -13.0     -15.2     -2.9   0        0     6,970.0    80.8%         ``runs/closure.rst``
bsr_top    c93c3a1  sign-off T7r -156.0    -171.2    -2.9   0        n/a   6,970.0    80.8%         ``runs/closure.rst``
bsr_top    c93c3a1  sign-off T7e -153.1    -153.1    +2.8   0        n/a   6,971.5    80.8%         ``runs/closure.rst``
bsr_part   f9268ad  final (P7)   +26.5     0         +9.0   0        0     4,006.7    53.2%         ``runs/closure.rst``
bsr_part   f21cd6a  sign-off P7  +22.1     0         +9.0   0        0     4,006.7    53.2%         ``runs/closure.rst``
bsr_top    f9268ad  clock tree   +15.4     0         +10.5  n/a      n/a   6,959.9    n/a           ``runs/closure.rst``
bsr_top    f9268ad  global route +2.5      0         +15.9  0        n/a   7,064.3    n/a           ``runs/closure.rst``
bsr_top    f9268ad  final (T8)   +0.1      0         +8.1   0        0     7,064.3    80.9%         ``runs/closure.rst``
bsr_top    e7a017b  sign-off T8  -2.1      -2.1      +8.1   0        fail  7,064.3    80.9%         ``runs/closure.rst``
bsr_top    4144322  ECO (T9)     +5.1      0         +8.1   0        0     7,064.3    80.9%         ``runs/closure.rst``
bsr_top    4144322  final (T9)   +5.1      0         +8.1   0        0     7,064.3    80.9%         ``runs/closure.rst``
bsr_top    4144322  sign-off T9  +5.1      0         +8.1   0        tool: 7,064.3    80.9%         ``runs/closure.rst``
bsr_part   8857d8d  sign-off P8  +22.1     0         +9.0   0        0     4,006.7    53.2%         ``runs/closure.rst``
bsr_top    944c38e  clock tree   +15.4     0         +10.5  n/a      n/a   6,959.9    n/a           ``runs/closure.rst``
bsr_top    944c38e  global route +2.5      0         +15.9  0        n/a   7,064.3    n/a           ``runs/closure.rst``
bsr_top    8857d8d  final (T10)  +5.1      0         +8.1   0        0     7,064.3    80.9%         ``runs/closure.rst``
bsr_top    8857d8d  sign-off T10 +5.1      0         +8.1   0        tool: 7,064.3    80.9%         ``runs/closure.rst``
bsr_top    c173a18- clock tree   +15.6     0         +1.9   n/a      n/a   6,494.3    n/a           ``runs/recovery.rst``
bsr_top    c173a18- global route +12.2     0         +6.3   0        n/a   6,506.6    n/a           ``runs/recovery.rst``
bsr_top    79d68c6  clock tree   +15.6     0         +2.7   n/a      n/a   6,496.6    n/a           ``runs/recovery.rst``
bsr_top    79d68c6  global route +19.6     0         +6.3   0        n/a   6,509.9    n/a           ``runs/recovery.rst``
bsr_top    79d68c6  routed (T11) +1.6      0         +1.6   0        0     6,509.9    n/a           ``runs/recovery.rst``
bsr_top    79d68c6  ECO (T11)    -1.2      -2.7      +2.6   0        0     6,510.6    80.4%         ``runs/recovery.rst``
bsr_top    79d68c6  sign-off T11 -1.2      -2.7      +1.4   0        tool: 6,510.6    80.4%         ``runs/recovery.rst``
bsr_top    ce626f0  clock tree   +15.7     0         +2.7   n/a      n/a   6,503.5    n/a           ``runs/recovery.rst``
bsr_top    ce626f0  global route +20.0     0         +6.4   0        n/a   6,516.3    n/a           ``runs/recovery.rst``
bsr_top    ce626f0  routed (T12) -14.8     -20.0     -8.1   0        0     6,516.3    n/a           ``runs/recovery.rst``
bsr_top    fd00893  ECO (T12)    -20.5     -20.5     +2.2   0        0     6,518.9    80.4%         ``runs/recovery.rst``
bsr_top    fd00893  sign-off T12 -20.5     -20.5     +2.3   0        tool: 6,518.9    80.4%         ``runs/recovery.rst``
bsr_top    d3151e5  ECO (T12e)   +12.7     0         +1.8   0        0     6,519.1    n/a           ``runs/recovery.rst``
bsr_top    d3151e5  clock tree   +14.5     0         +4.9   n/a      n/a   6,505.4    n/a           ``runs/recovery.rst``
bsr_top    d3151e5  global route +19.3     0         +6.3   0        n/a   6,515.1    n/a           ``runs/recovery.rst``
bsr_top    d3151e5  routed (T13) +9.1      0         -0.8   0        0     6,515.1    n/a           ``runs/recovery.rst``
bsr_top    d3151e5  ECO (T13)    +8.9      0         +3.2   0        0     6,516.4    80.4%         ``runs/recovery.rst``
bsr_top    d3151e5  final (T13)  +8.9      0         +0.1   0        0     6,516.4    80.4%         ``runs/recovery.rst``
bsr_part   d3151e5  sign-off P9  +22.1     0         +9.0   0        0     4,006.7    53.2%         ``runs/recovery.rst``
bsr_top    d3151e5  sign-off T13 +8.9      0         +3.2   0        tool: 6,516.4    80.4%         ``runs/recovery.rst``
bsr_part   e4597c7  sign-off P10 +22.1     0         +9.0   0        0     4,006.7    53.2%         ``runs/recovery.rst``
bsr_top    e4597c7  sign-off T14 +8.9      0         +3.2   0        tool: 6,516.4    80.4%         ``runs/recovery.rst``
bsr_part   7a867e2  clock tree   +19.6     0         +6.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   7a867e2  global route +5.4      0         +10.2  0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   7a867e2  final (P11)  +27.0     0         +4.1   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_part   57a58b8  global route +6.8      0         +14.6  0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   57a58b8  sign-off P12 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    57a58b8  clock tree   +12.5     0         +6.2   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    9495ef9  tree (T24)   +11.9     0         +7.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   9495ef9  sign-off P13 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    9495ef9  clock tree   +11.9     0         +7.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    9495ef9  global route +17.9     0         +7.5   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   6a1a948  sign-off P14 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    6a1a948  clock tree   +11.9     0         +5.9   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    6a1a948  global route +20.1     0         +7.1   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    6a1a948  final (T17)  +12.0     0         +5.3   0        0     n/r        n/r           ``runs/release12.rst``
bsr_part   55d1b01  sign-off P15 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    55d1b01  global route +9.8      0         +8.2   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    55d1b01  final (T25)  -1.9      -1.9      +7.4   0        0     n/r        n/r           ``runs/release12.rst``
bsr_part   3a4fc7f  sign-off P16 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    3a4fc7f+ place (T26p) +6.9      0         n/a    n/a      n/a   n/r        80.0%         ``runs/release12.rst``
bsr_top    b012658  tree (T26)   +13.3     0         -1.9e5 n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_part   dfd9f5b  sign-off P17 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    dfd9f5b  clock tree   +13.3     0         +8.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    dfd9f5b  global route +18.7     0         +7.5   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    dfd9f5b  routed (T27) -9.9      -88.5     +1.4   0        0     n/r        n/a           ``runs/release12.rst``
bsr_top    dfd9f5b  ECO (T27)    +10.2     0         +1.4   0        0     n/r        n/a           ``runs/release12.rst``
bsr_top    dfd9f5b  sign-off T27 +10.4     0         +1.4   0        open  n/r        80.4%         ``runs/release12.rst``
bsr_part   74a6953  sign-off P18 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    74a6953  ECO 1 (T28)  +5.2      0         -0.3   0        0     n/r        n/a           ``runs/release12.rst``
bsr_top    74a6953  ECO 2 (T28)  -8.8      -8.8      +1.4   0        0     n/r        n/a           ``runs/release12.rst``
bsr_top    74a6953  ECO 3 (T28)  +12.9     0         +1.4   0        0     n/r        n/a           ``runs/release12.rst``
bsr_top    74a6953  sign-off T28 +12.9     0         +1.4   0        open  n/r        80.4%         ``runs/release12.rst``
bsr_top    041badf  sign-off T29 +12.9     0         +1.4   0        open  n/r        80.4%         ``runs/release12.rst``
bsr_part   041badf  sign-off P19 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_part   6dd3496  final (P20)  +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_part   6dd3496m final (P20m) +27.3     0         +5.5   0        0     n/r        n/r           ``runs/release12.rst``
bsr_top    6dd3496  routed (T30) n/r       n/r       n/r    0        0     n/r        n/a           ``runs/release12.rst``
bsr_part   1eaed1e  sign-off P21 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    1eaed1e  clock tree   +13.3     0         +8.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    1eaed1e  global route +20.1     0         +7.6   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    1eaed1e  routed (T31) -0.8      -0.8      +0.4   0        0     n/r        n/a           ``runs/release12.rst``
bsr_part   cf81369  sign-off P22 +27.0     0         +5.6   0        0     n/r        53.4%         ``runs/release12.rst``
bsr_top    cf81369  clock tree   +13.3     0         +8.0   n/a      n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    cf81369  global route +20.1     0         +7.6   0        n/a   n/r        n/a           ``runs/release12.rst``
bsr_top    cf81369  routed (T32) -0.8      -0.8      +0.4   0        0     n/r        n/a           ``runs/release12.rst``
========== ======== ============ ========= ========= ====== ======== ===== ========== ============= =========================
