<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Wismar-BSR engine repository overview                                   -->
<!-- ======================================================================= -->

# Wismar-BSR

Wismar-BSR is one engine of a reticle inspection ASIC in ASAP7. It turns
rendered 64 x 64 reference tiles into cubic B-spline coefficients, evaluates
the spline at each tile's sub-pixel registration offset, compares the 48 x 48
core with the captured image and sends out a defect record for every pixel
whose difference exceeds its care-area class's threshold. Four hardened
partitions (`bsr_part`) filter and resample one tile each; the top (`bsr_top`)
holds the dispatcher, the captured-image buffer, the comparators, the defect
queues, the register port, memory BIST with its TAP, and the 256-bit
pass-through bus. The core clock is 1.125 GHz (889 ps) at SS.

<img src="runs/bsr_part_place.png" width="240" alt="Placed partition">

*The partition after placement (the run of `runs/placement.rst`): two
stacks of four transpose macros around the central channel, the row pass
west, the column pass and resampler east. The top is in
`runs/bsr_top_place.png`.*

## Status

The design is **not signed off**. The trial netlist is complete at full size
and placed at both levels. A first clock tree and global route of the
partition has been run on a copy (`runs/cts_trial.rst`); detailed routing,
GDS, the top's clock tree and the full `signoff run` have not been done yet.
RTL freeze is not declared. The figures below come from the runs recorded in
`runs/`, at commit `76c4822`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 889 ps, WNS no worse than -44 ps after placement | partition +1.1 ps; top +1.4 ps (ideal clocks) | `runs/placement.rst` |
| SLVT share | at most 25% of cells at each level | partition 4.7%; top 0.8% | `runs/placement.rst` |
| Partition utilization | 53% | 52.2% | `runs/placement.rst` |
| Cells, partition | about 26,000 planned | 25,233 after synthesis, 27,851 placed (32,157 with taps) | `runs/placement.rst` |
| Cells, top's own logic | about 16,000 planned, corrected to 35,000 | 35,131 after synthesis, 37,564 placed (41,236 with taps) | `runs/placement.rst` |
| Placed cells, whole engine | about 120,000 | 169,864 (4 x 32,157 + 41,236, taps included) | `runs/placement.rst` |
| Coverage | 90% of lines and branches | lines 98.9%, branches 95.4% | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | 96.7% and 90.0% | `runs/verification.rst` |
| Static IR drop | 3% per rail at 1.25 times the virus power | not run | |
| Partition clock tree | 250 ps insertion at SS | 240.6 ps mean; setup +0.6 ps, hold +9.2 ps at FF (trial) | `runs/cts_trial.rst` |
| Partition global route | no overflow, timing met | no overflow; WNS -37.6 ps at SS (trial) | `runs/cts_trial.rst` |
| Detailed routing, DRC, LVS, top clock tree | clean | not run | |

Open items are listed in `signoff/pending`, each with its
figure.

## Tools

The project needs the tools of the machine image, used where they lie:
`signoff` (the project's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Test command

```
bash .ci/run
```

runs `make -j2 ci`: the reference model tests, the partition test, the
testbench, coverage and mutants under `signoff`, the partition flow through
placement with its floorplan and scan check, and `signoff run --early` on both
levels. On a clean checkout it took 13 minutes on this machine.

## Build

| Target | Result |
|---|---|
| `make model` | reference model tests |
| `make bench` | all testbench runs on the RTL |
| `make place-part`, `make views-part` | placed partition, its abstract and timing views |
| `make place-top` | placed top with the partitions as blocks |
| `make ci` | the checks of CI |

Every stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with number formats, floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and resets, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something
