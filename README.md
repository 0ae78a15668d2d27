<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Wismar-BSR engine repository overview                                   -->
<!-- ======================================================================= -->

# Wismar-BSR

Wismar-BSR is one engine of a reticle inspection ASIC in ASAP7. It turns
64 x 64 reference tiles into cubic B-spline coefficients, evaluates the
spline at each tile's sub-pixel registration offset and compares the 48 x 48
core with the captured image, sending a defect record for every pixel over
its class threshold. Four hardened partitions (`bsr_part`) filter and
resample one tile each. The top (`bsr_top`) holds the dispatcher, the
captured-image buffer, the comparators and defect queues, the register port,
memory BIST with its TAP, and the 256-bit pass-through bus. The core clock
is 1.125 GHz (889 ps) at SS.

<img src="runs/bsr_top_T29_final.png" width="320" alt="Routed top, run T29"> <img src="runs/bsr_part_final.png" width="200" alt="Routed partition">

*The routed top with the mended RTL (run T29 on `041badf`) and the routed
partition (run P7, the same in every later run). Release 1.1's top (run
T13) is in `runs/bsr_top_T13_final.png`.*

## Status

The sign-off `drc` check reads a sample of 10 um windows of each level,
and its deck leaves gaps at short edges of M1 to M3 unmeasured. T29, the
top's layout of record, breaks two judged rules outside its sample: the
deck's M4.W.5 (44 nm) at the 24 nm pins of the 22 west ports that no cell
reads, and the design rule manual's M3.S.2 (25 nm) where signal wires on
M3 pass 21 nm from the M3 pads of the supply via stacks (6,121 in T30,
its rebuild from empty). The flow now mends both. The top's M5 straps
stand 48 nm further east (`1eaed1e`), where no free M3 track passes a
pad under 25 nm, and the grid stage stops if one would
(`flow/pdn.tcl`). The stage `flow/pin_lengths.tcl` draws every edge pin
48 nm long, an unread port's pin alone, without the one-patch wire that
stopped extraction on `8a081ac`; on the route of T31 (`1eaed1e`), with
its pins so drawn in a scratch folder, `drc_edges.py` read no W.5, M2 or
M3 marker. Two own checks read the whole die:
`scripts/signoff/drc_edges.py` (W.5 lengths of M4 to M7, the manual's
edge-class spacing of M1 to M3) and `scripts/signoff/drc_deck_die.py`
(the platform deck with every SRAM's pins drawn, judged as the sign-off
check judges its windows: rules that the installed sign-off command counts
as a stock block's, and M4 spacing among a macro's drawn LEF pins, are
printed, not judged; `4d44411`). The sign-off check's draw favours windows
with more wire, so further seeds of it would not soon read every window.
The machine was replaced again before this session, and `cf81369` was
built from empty. The partition (P22), whose views equal the committed
ones byte for byte, is signed off again (SIGNOFF PASS, 28 checks,
`runs/signoff.csv` unchanged, `runs/signoff_bsr_part_P22.txt`). The top's
route (T32) routed clean; its ECO stage had just begun at this session's
stop. A build from empty takes about five hours to the top's route here
and each ECO round about two, so the new top has no final GDS and no
sign-off yet, and T29 stays the layout of record with both faults
(`runs/release12.rst`, sections 13 and 14). The M1
gaps at VIA12 pads (9,051 in each partition) stay a listed miss; the
deck's M1.S.2 is among the rules that `gcd` breaks. These are open
(`signoff/pending`: `drc-windows`, `edge-spacing`, `pin-metal`).

Four faults are mended in the RTL and the top's constraints on commits
`75d78c4` to `3a4fc7f` (`runs/release12.rst`, section 10): STATUS.REF_FRAME
is set again by unequal flags in the hunt that a framing error began, the
BIST status reaches the TAP as one coded value with the controller's own
copy of the fail bits (interface, section 8), and `scan_en` keeps its
shift-mode hold checks into the `clk_reg` and `tck` domains. Each has a
bench of its own in the test command (`tests/framing`,
`tests/mbist_status`, `tests/shift_hold`) that fails on `46a7c5c` and
passes now, and the locked bench passes on the new RTL. The top's
floorplan guard now counts the spine macros at their footprint
(`b012658`), and the flow's constraints hold `scan_en`'s paths into the
side domains at the launch edge (`dfd9f5b`; the first layout, T26, had them
held 191 ns late and was stopped), which `tests/shift_hold` now checks in
the flow's constraints too (section 11). The partition, whose RTL did not
change, is signed off within T27's run on `dfd9f5b` (run P17, SIGNOFF PASS,
29 checks, equal to P16, again as P18 on `74a6953`, and as P19 on
`041badf`, `runs/signoff_bsr_part_P19.txt`).

The top is laid out with the mended RTL. Run T27 on `dfd9f5b` routed
clean, and its sign-off failed on the port skew of `clk` at SS
(48.8 ps against 44.45 ps) and on the record of excepted endpoints (the
fault 4 mend lowered them from 1,712 to 1,594); the project's clock-slew
check failed on 9 clock pins. The ECO stage's first round now mends both
on the routed layout (`11c30fa` to `74a6953`). Run T28 ran the ECO stage
on T27's route in three rounds and its sign-off with `--record` on
`74a6953` (`runs/signoff_bsr_top_T28.txt`, `runs/signoff.csv`): SIGNOFF
OPEN with 27 checks passed and `drc` open on its `tool:` row alone, setup
+12.9 ps at SS, hold +1.4 ps at FF, `clk` port skew 24.4 ps, 392.57 mW.
Its shift-mode timing checks hold on all 126 `scan_en` endpoints of the
`clk_reg` and `tck` chains and gates (worst +348.6 ps at FF). Every own
check passed on T28 but the flat timing at FF, which read hold -1.15 ps on
three paths from a partition's output into the compare registers. A
stage after the ECO rounds now swaps those three registers to RVT
(`ef4ce8d`, `041badf`); in run T29 the flat timing then passed (hold
+0.7 ps at FF, setup +12.9 ps at SS) with every other own check. Its
first top sign-off failed `levels`, because the changed final script
rebuilt the partition's GDS (database and views equal to P18's) after P18
had judged it. The partition was signed off again on that GDS (P19,
SIGNOFF PASS, figures equal to P18's), and T29's top sign-off with
`--record` after it ended SIGNOFF OPEN with 27 checks passed and `drc`
open on its `tool:` row alone (`runs/signoff_bsr_top_T29.txt`): setup
+12.9 ps at SS, hold +1.4 ps at FF, 392.56 mW, the same figures as T28's,
so `runs/signoff.csv` did not change; the summed drop is 2.56% / 2.57% at
1.25 times the power (`runs/release12.rst`, sections 11.5 to 11.7). T29 is
the mended top's layout of record (with the faults above). The two mutants that
survived T27's sign-off are caught by new runs of `tests/mbist_status`
and `tests/framing`. No earlier ECO script or metal patch is superseded
by this change.

Release 1.1 is declared on commit `e4597c7` (the flow of `d3151e5`). One
`make -j2 signoff` of that commit, from an empty build folder with the
Makefile's default threads and nothing given on the command line, ran
uninterrupted in 4 hours (runs P10 and T14, `runs/recovery.rst`, section
10) and built databases equal byte for byte to those of runs P9 and T13
(section 9), whose figures the tables below give. Its top sign-off
compared itself with `runs/signoff.csv` (T13's figures) and its `record`
check passed. Release 1.1 keeps release 1.0's RTL and partition (P9's
views are P7's byte for byte) and rebuilds the top's clock tree, scan
order and hold repair (specification, section 10). Its figures are in
`runs/signoff.csv` as of that commit (its partition rows are release
1.2's since P13), `runs/signoff_bsr_part.txt` and
`runs/signoff_bsr_top.txt`. Every own script passed on T14
(`make own-checks`: layout, scan shift on both levels, X check, flat
timing and the summed drop). The partition is signed off (SIGNOFF PASS
with `--release` on P10). The top passes every sign-off check but `drc`,
which stays open on its `tool:` row, and its `--release` run fails on
that item alone. Release 1.1 rebuilds from its commit (`git checkout
e4597c7`, then `make -j2 signoff`, whose Makefile has the default thread
counts given under Build).

Release 1.0 stands on the flow of commit `8857d8d` with the databases of
runs P7 and T9 and rebuilds from it (`git checkout 8857d8d`, then
`make -j2 signoff`). That commit's Makefile runs every stage at 8 threads
and draws its pictures with `xvfb-run`, so install `xvfb` and give
`THREADS_bsr_part=6 THREADS_bsr_top_5_route=14 THREADS_bsr_top_5_eco=14`
to repeat its records. The two releases compare as follows.

| Figure | Release 1.0 (T9) | Release 1.1 target | Release 1.1 (T13 = T14) |
|---|---|---|---|
| Hold cells at the top | 7,670 | at most 2,500 | 1,927 (1,850 tree, 68 global route, 9 ECO) |
| Top standard cells (taps and fillers aside) | 47,517 | lower | 41,785 |
| Top's own power, virus workload | 74.14 mW | lower | 74.12 mW (391.56 mW in all) |
| Insertion at SS, partitions' / top's registers | 495 / 481 ps | reported | 496.1 / 478.3 ps (tree stage); partition pins at 289.6 ps, 103.2 ps of it in the trunk's balance buffers |
| Setup at SS, every mode (sign-off) | +5.1 ps | at least +5.1 ps | +8.9 ps |
| Hold at FF and SS, every mode (sign-off) | +8.1 ps at FF | met | +3.2 ps at FF, +20.9 ps at SS |
| Summed drop per rail at 1.25 times power | 2.56% / 2.57% | at most 3%, not above 1.0's | 2.56% / 2.57% |
| Sign-off verdict | partition PASS; top OPEN on `drc` (`tool:`) | the same or better | partition PASS (`--release`); top OPEN on `drc` (`tool:`) alone |

Release 1.2, the last revision of both levels' base layers, is in
progress and not declared. It adds spare cells at both levels (300 in the
partition, 420 at the top, in islands of about 25 um with free tie cells),
builds the revision byte of `ID` and the version field of IDCODE from one
kept tie cell per bit, takes out the tree builder's buffers that balance
nothing at both levels, hangs the pass-through branch below the pin
buffer's net, revises the top's hold margins from T14's losses, and gives
the specification's clock and spare plan (sections 9 to 11) a review
reading (findings R39 to R50). Its records are in `runs/release12.rst`.

Its first full run (commit `9495ef9`, P13 and T16, section 7) wrote
1.2's partition figures into `runs/signoff.csv`; the partition's views of
P13 are committed from it. T16's detailed routing did not converge. Its
second full run, `make signoff` with nothing on the command line from an
empty build folder on commit `6a1a948` (P14 and T17, section 8), repeated
P13 byte for byte (SIGNOFF PASS, 30 checks) and routed the top clean at
the 7th iteration once the clock trunk's rule kept the layer's minimum
width (finding R51). The top's sign-off did not run in it: the bump-feed
check found T17's outline 336.960 um wide, 0.216 um narrower than release
1.1's, because the spine width followed 1.2's smaller synthesized area
(T15 and T16 had that outline too). A sign-off of T17 by
`signoff run --only` (every check of the layout, logic, timing and decks
with `gatesim` and `record`; `ir`, which needs the bump feed points of the
outline, and the RTL, bench and project checks were not run) passed 21 checks, with `drc` open on its `tool:` row
alone. The flow now freezes the outline at 1.1's (commit `96d0e63`) and
places `tck`'s spare island where that outline leaves room (`d071dd9`).
Its third full run, on `55d1b01` (P15 and T25, section 9), repeated
P14 and passed the partition's `--release`; T25 routed clean at the 8th
iteration, and its ECO stage left -1.9 ps of setup on one endpoint.
Release 1.2 is declared on a later clean `make signoff`, now with the
mended RTL.

| Figure | Release 1.1 (P9, T13) | Release 1.2 target | Release 1.2 so far |
|---|---|---|---|
| Spare cells, partition / top | none | about 1% of each level | 300 / 420 in 24 / 41 islands (P14, T17) |
| Revision fields of `ID` and IDCODE | folded into logic | one kept tie cell per bit | 12 kept tie cells at the top, 8 for `ID` and 4 for IDCODE (T17); the partition has no revision field |
| Insertion at SS, partitions' / top's registers | 496.1 / 478.3 ps | at most 400 ps each | 473.1 / 468.7 ps at the tree stage (T17; partition's own 190.2 ps, P14); 450.5 ps sign-off's mean `clk` arrival at SS, 320.3 ps at FF at the tree stage; missed, `signoff/pending` |
| Buffers of the tree builder's net repair on the root | 87.6 ps (T9) | none | two of three taken out; the one left drives the register tree and the gates' tree |
| Clock network power, virus workload (tree, gates, register clock pins) | top 10.59 mW, partition 10.12 mW (T14, P10, `scripts/power/clock_power.py`) | lower in 1.2 | top 10.59 mW (T17, `--only` sign-off; 87 spare flip-flops' clock pins among them), partition 10.26 mW (P13 = P14): missed at both levels |
| Setup at SS, every mode (sign-off) | partition +22.1 ps, top +8.9 ps | at least 1.1's | partition +27.0 ps (P14 to P19, P21, P22); top +12.0 ps (T17, `--only` sign-off), +10.4 ps (T27, mended RTL), +12.9 ps (T28, T29) |
| Hold at FF and SS (sign-off) | partition +9.0 ps, top +3.2 ps at FF | met | partition +5.6 ps (P14 to P19, P21, P22); top +5.3 ps at FF, +12.6 ps at SS (T17, `--only` sign-off), +1.4 ps (T27), +1.4 ps at FF and +7.5 ps at SS (T28, T29); flat +0.7 ps at FF (T29) |
| Hold cells at the top | 1,927 | at most 2,500 | 1,621 after global route (1,439 at the tree stage, T17); the ECO stage added none. Mended RTL: 2,298 (1,815 tree, 483 global route, T27), 23 and 21 more in T28's first and second ECO rounds |
| Summed drop at 1.25 times the power | 2.56% / 2.57% | at most 3%, not above 1.1's | partition 0.30% / 0.27% (P14, as P10); 2.56% / 2.57% summed over both levels (T27, T28 and T29, VDD / VSS) |
| Outlines | 20,107 and 123,629 um2 | unchanged | partition 20,107 um2; top 123,629 um2 (T27, frozen at 1.1's since `96d0e63`) |
| Sign-off verdict | partition PASS; top OPEN on `drc` (`tool:`) | the same or better | partition PASS (P14 to P19, P21, P22); top OPEN on `drc` (`tool:`) alone in T28 and in T29 after P19 (section 11.7) |

The open items are these (`signoff/pending` holds the sign-off rows):

- `pin-metal`: T29's GDS breaks M4.W.5 at the pins of the 22 west ports
  that no cell reads. The pin stage mends it: on T31's route, in a
  scratch folder, no W.5 marker is left and extraction completes. The top
  with it is not built to its final GDS or signed off.
- `edge-spacing`: gaps under the ASAP7 PDK Design Rule Manual's
  edge-class spacing (section 3.12). M3 at the top's supply via stacks:
  6,121 in T30's route, none in T31's with the straps moved; the layout
  of record (T29) keeps them until the new top is signed off. M1 at VIA12
  pads that the router puts partly off a cell pin, since the platform's
  technology LEF has no M1 end-of-line rule: 9,051 in the partition (P20,
  P21), 49,788 in T31's route (36,204 of them in the four partitions). An
  M1 end-of-line rule in a run-time copy of the LEF (trial P20m) left
  2,248 in the partition with timing unchanged; it is not in the flow,
  since it changes both levels' routes.
- `drc-windows` (`tool:`): the sign-off `drc` check reads a sample of
  windows at both levels, and its deck's M1 to M3 spacing rules drop the
  markers at short edges. `make own-drc-deck-part` and
  `make own-drc-deck-top` (the deck over the whole die) and
  `make own-drc-edges-part` and `make own-drc-edges-top` stand in.
- The whole-die deck has read the partition only, before it judged as
  sign-off judges (P21, section 13.3; every rule of its 2,075 judged
  markers but `M4.S.2` inside the SRAM cells is in the sign-off command's
  stock set). On P22 with `--signoff-stock`, every rule but latch-up
  reads no judged marker; the latch-up part had not ended at this
  session's stop (section 14.4). The top takes hours in it and is read
  with the new top's final GDS.
- The new top (T32's route) needs its ECO rounds, the flat-timing swap
  list read again, the pin and final stages, the GDS and both sign-offs;
  a build from empty reaches only the top's route and the start of its
  ECO stage within one session here.

- The flat-timing swaps are a list of three named registers read from
  T28's flat timing (`flow/bsr_top/flat_hold_swaps.txt`); a new layout
  needs the list read again. The flow's hold repair does not see the gap
  between the partition views and flat timing (1.1 to 2.5 ps at FF here).
- The ECO stage's setup repair leaves the partitions' pin nets and their
  drivers alone, since a move on the net into `u_part2/scan_in[0]` stopped
  it with GRT-0703 in T28; a setup miss whose only mend lies on such a net
  goes on to the next round or to sign-off.
- `insertion`: the registers of both levels are to be clocked at most
  400 ps after the `clk` pin. The latest clock gate group sets both levels'
  insertion, and in twenty-four tree-stage trials (`runs/release12.rst`,
  sections 4 and 6) splitting the largest gates, taking the gates into the
  register tree, and a trunk of the flow's own each made it later. The
  best routed figure is T17's (468.7 ps for the top's registers at the
  tree stage, 473.1 ps for the partitions'); T16's 444.9 ps rested on a
  trunk width that the layers do not allow (R51).
- `bsr_top:drc:rule/M4.W.3` is a `tool:` row. The check reads the
  partition's SRAM pads without the SRAMs' pins (1,557 M4.W.3 markers in T13's, T14's and
  T17's windows, T17's with signoff 1.6d, and again in T28's and T29's
  sign-off runs), and the own check
  `make own-drc-nested-top` finds none with the pins drawn (T17 too).
- Release 1.2 is not declared. It has no clean `make signoff` of one
  commit and no `--release` run of its top; the mended top's sign-off
  with `ir`, the summed drop and the passing flat timing are T29's.
  The hand-off's spare lists were not built from final databases, because
  T17's outline was not release 1.1's (`runs/release12.rst`, section 8.3). The flow's
  fix (outline frozen, `tck`'s spare island) was built in trial T18 and
  in the third full run (P15 and T25, section 9), whose partition passed
  sign-off and `--release` and whose top kept -1.9 ps of setup after the
  ECO stage; its top sign-off ended unfinished with the session.
- Clock network power: 10.59 mW at the top (T17) against 10.59 mW in
  T14, and 10.26 mW in the partition (P13, P14) against 10.12 mW in P10.
  The spare flip-flops add their clock pins and leaves (87 at the top, 47
  in the partition) about as much as the cut tree buffers saved; the
  target of a lower figure is missed at both levels
  (`runs/release12.rst`, sections 7.1 and 8.3).
- The clock trunk at the layer's minimum width made every register 24 ps
  later at the tree stage than T16's double width (R51).
- The placer puts both pass-through stages together at one end of the
  spine (south in release 1.1, north in 1.2, `runs/release12.rst`,
  section 6.1), where the plan's floorplan wants the first near the south
  pins and the second near the north pins. The flow does not constrain
  them; timing is met either way at the stages read.
- The `clk_reg` hold-address gate group sits about 100 ps after that
  clock's ungated registers, since the flow balances only `clk`'s gate
  groups; the hold repair buffers the `reg_addr` inputs into it
  (`runs/release12.rst`, section 6.3).
- Power and IR drop are estimates resting on the specification's macro
  power and on SRAM views at TT only. Sign-off adds the specification's
  macro power to the SRAMs' Liberty power, whose clock-pin energy already
  counts an access every cycle, so the 52 macros count 296.8 mW where the
  specification takes 96 mW (`runs/release12.rst`, section 3).

## Results

The results against the specification's targets are listed below with
the run of each figure.

| Target | Specification | Result | Run |
|---|---|---|---|
| Timing, partition | 889 ps at SS, hold at FF | setup +22.1 ps, hold +9.0 ps | P7 (P9) |
| Timing, top | 889 ps at SS, hold at FF | setup +8.9 ps, hold +3.2 ps | T13 |
| Flat timing | met at SS and FF | setup +8.9 ps, hold +2.2 ps | T13 |
| SLVT share | at most 25% of cells | partition 2.98%, top 4.88% | P7, T13 |
| Partition utilization | 53% | 53.2% | P7 |
| Die area | 20,200 um2, top 124,000 um2 | 20,107 um2, 123,629 um2 | P7, T13 |
| IR drop, partition | 0.4% per rail | 0.30% VDD, 0.27% VSS | P7 |
| IR drop, top | 2.0% per rail | 1.74% VDD, 1.78% VSS | T13 |
| IR drop, both levels | 3% at 1.25 times power | 2.56% VDD, 2.57% VSS | P7, T13 |
| Routing, DRC, LVS | clean | routed clean; sign-off DRC open on the top (above); the full-die metal check finds 9,051 M1 gaps in the partition and 49,788 M1 gaps, no M3 gap and no W.5 marker in the top's route with its pins drawn at length | P7, T13; P21, T31 route |
| Cells | about 120,000 | 172,731 with taps (4 x 31,809 + 45,495) | P7, T13 |
| Coverage | 90% of lines and branches | 99.06%, 95.63% | T13 sign-off |
| Throughput | 2250 pixels per 1000 cycles | 2250 | T13 sign-off |

## Tools

The project uses the installed tools: `signoff`, the project's sign-off
command (only SIGNOFF PASS signs a level off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, SBY and EQY with Z3, and
Python 3. The layout pictures are drawn by the OpenROAD viewer with
`QT_QPA_PLATFORM=offscreen`, so no X server or xvfb is needed.

## Test command

`bash .ci/run` runs `make -j2 ci`: the model and partition tests, the
formal proofs, the tests of the full-die metal check and the whole-die
deck (`tests/drc_edges`, `tests/drc_deck`), the testbench with coverage and mutants under `signoff`, the
placed partition's floorplan check, and `signoff run --early` on both
levels.

## Build

Each stage keeps its database under `build/<level>/` and runs again only
when its inputs change. `build/` may be a link to a cache folder.

| Target | Result |
|---|---|
| `make place-part`, `make place-top` | placed levels |
| `make gds-part`, `make gds-top` | routed levels in `build/<level>/6_final.*` |
| `make views-part` | the partition's abstract and timing views |
| `make signoff` | both levels to GDS (two jobs), `signoff run` on each, the own checks |
| `make handoff` | the views for chip integration (`doc/integration.rst`) in `build/handoff/` |

`SIGNOFF_ARGS` adds `--record` or `--release`, never both. The default
thread counts are those of the runs on record:
`THREADS_bsr_part=6`, `THREADS_bsr_top=8`, `THREADS_bsr_top_5_route=14`,
`THREADS_bsr_top_5_eco=14`, and `THREADS=8` for synthesis. The records need
these counts, because a stage repeats exactly only at a fixed count.
