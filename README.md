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

<img src="runs/bsr_top_final.png" width="320" alt="Routed top"> <img src="runs/bsr_part_final.png" width="200" alt="Routed partition"> <img src="runs/bsr_top_T11_final.png" width="320" alt="Routed top, run T11">

*The routed top (run T8) and the routed partition (run P7) of release 1.0,
and the routed top of run T11 toward release 1.1.*

## Status

Release 1.0 is declared on the flow, constraints and sign-off configuration
of commit `8857d8d`, with the databases of runs P7 (partition) and T9 (top).
Its figures are in `runs/signoff.csv`, `runs/signoff_bsr_part.txt` and
`runs/signoff_bsr_top.txt`. The partition is signed off (SIGNOFF PASS with
`--release`, 30 checks). The top passes every sign-off check but `drc` and is
released with that item open. Release 1.0 rebuilds from its commit
(`git checkout 8857d8d`, then `make -j2 signoff` with the thread counts
below).

Release 1.1 is not declared. Its changes to the top's clock tree, scan
order and hold repair are in the specification, section 10, and its runs
in `runs/recovery.rst`. Run T11 (commit `79d68c6`) cut the top's hold
cells from 7,670 to 1,851 and its standard cells from 47,517 to 41,722,
and its ECO route, which inserted cells, ended clean. Its sign-off failed
`structure` and `constrained` (1,615 scan inputs left undriven by the new
scan order, fixed in `ce626f0`) and `slack` (setup -1.2 ps at SS on three
endpoints). Run T12 on `ce626f0` is routed with no marker, and 1.1 needs
a complete run of that flow and then a clean `make signoff` of its commit
on record. The 1.1 targets stand as follows.

| Figure | Release 1.0 (T9) | Release 1.1 target | Best so far |
|---|---|---|---|
| Hold cells at the top | 7,670 | at most 2,500 | 1,906 (T12, global route) |
| Top standard cells | 47,517 | lower | 41,780 (T12, global route) |
| Top's own power, virus workload | 74.1 mW | lower | 74.2 mW (T11, not lower) |
| Insertion at SS, partitions / top | 495 / 481 ps | reported | 483 / 478 ps (T12 tree) |
| Setup at SS, sign-off | +5.1 ps | at least +5.1 ps | -1.2 ps (T11, missed) |
| Hold, sign-off | +8.1 ps at FF | met | +1.4 ps at FF (T11) |
| Summed drop at 1.25 times power | 2.56% / 2.57% | at most 3%, not above 1.0's | not yet summed (T11 top: 1.74% / 1.78%) |
| Verdict | PASS / OPEN (`drc`, tool) | the same or better | T11: FAIL |

The open items are these (`signoff/pending` holds the sign-off row):

- `bsr_top:drc` is a `tool:` row. The check reads the partition's SRAM pads
  without the SRAMs' pins (1,440 M4.W.3 markers), and the own check
  `make own-drc-nested-top` finds none with the pins drawn.
- The flow reads hold on input ports up to 4.7 ps better than sign-off,
  whose reference register at FF differs.
- Power and IR drop are estimates resting on the specification's macro
  power and on SRAM views at TT only.

## Results

The results against the targets are listed below with the run of each
figure. T9 is T8 with seven cells swapped to another Vt, so T8's cell, area
and tree figures hold for it.

| Target | Specification | Result | Run |
|---|---|---|---|
| Timing, partition | 889 ps at SS, hold at FF | setup +22.1 ps, hold +9.0 ps | P7 |
| Timing, top | 889 ps at SS, hold at FF | setup +5.1 ps, hold +8.1 ps | T9 |
| Flat timing | met at SS and FF | setup +3.7 ps, hold +8.1 ps | T9 |
| SLVT share | at most 25% of cells | partition 2.98%, top 4.00% | P7, T9 |
| Partition utilization | 53% | 53.2% | P7 |
| Die area | 20,200 um2, top 124,000 um2 | 20,107 um2, 123,629 um2 | P7, T8 |
| IR drop, partition | 0.4% per rail | 0.30% VDD, 0.27% VSS | P7 |
| IR drop, top | 2.0% per rail | 1.74% VDD, 1.78% VSS | T9 |
| IR drop, both levels | 3% at 1.25 times power | 2.56% VDD, 2.57% VSS | P7, T9 |
| Routing, DRC, LVS | clean | clean, top DRC open (above) | P7, T9 |
| Cells | about 120,000 | 178,463 with taps (4 x 31,809 + 51,227) | P7, T8 |
| Coverage | 90% of lines and branches | 99.06%, 95.62% | `runs/verification.rst` |
| Throughput | 2250 pixels per 1000 cycles | 2250 | `runs/verification.rst` |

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
