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

<img src="runs/bsr_top_T13_final.png" width="320" alt="Routed top, run T13"> <img src="runs/bsr_part_final.png" width="200" alt="Routed partition">

*The routed top of release 1.1 (run T13) and the routed partition (run P7,
the same in every later run).*

## Status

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
`runs/signoff.csv`, `runs/signoff_bsr_part.txt` and
`runs/signoff_bsr_top.txt`. Every own script passed on T14
(`make own-checks`: layout, scan shift on both levels, X check, flat
timing and the summed drop). The partition is signed off (SIGNOFF PASS
with `--release` on P10). The top passes every sign-off check but `drc`,
which stays open on its `tool:` row, and its `--release` run fails on
that item alone.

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

The open items are these (`signoff/pending` holds the sign-off row):

- `bsr_top:drc` is a `tool:` row. The check reads the partition's SRAM pads
  without the SRAMs' pins (1,557 M4.W.3 markers in T13's and T14's
  windows, and again when the check ran alone on T13 this release), and the
  own check `make own-drc-nested-top` finds none with the pins drawn.
- The top's own power fell by only 0.02 mW. The hold cells saved 0.48 mW
  and the register tree 0.35 mW, and the pass-through branch, which spares
  the `pt_in` hold cells, costs about as much (`runs/recovery.rst`,
  section 6.1).
- T12's hold losses exceeded the margins of the input ports and the
  pass-through branch (`runs/recovery.rst`, section 7). The margins are not
  revised in 1.1, and the ECO stage repairs what they leave (9 hold cells
  in T13).
- Power and IR drop are estimates resting on the specification's macro
  power and on SRAM views at TT only.
- The scan-order procedures `order_strip` and `arrange_chain` stand in both
  `flow/scan_stitch.tcl` and `flow/cts_top.tcl`.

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
| Routing, DRC, LVS | clean | clean, top DRC open (above) | P7, T13 |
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
formal proofs, the testbench with coverage and mutants under `signoff`, the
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
| `make -j2 signoff` | both levels to GDS, `signoff run` on each, the own checks |
| `make handoff` | the views for chip integration (`doc/integration.rst`) in `build/handoff/` |

`SIGNOFF_ARGS` adds `--record` or `--release`, never both. The default
thread counts are those of the runs on record:
`THREADS_bsr_part=6`, `THREADS_bsr_top=8`, `THREADS_bsr_top_5_route=14`,
`THREADS_bsr_top_5_eco=14`, and `THREADS=8` for synthesis. The records need
these counts, because a stage repeats exactly only at a fixed count.
