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

<img src="runs/bsr_part_final.png" width="240" alt="Routed partition">

*The routed partition (run P4 of `runs/route.rst`): two stacks of four
transpose macros around the central channel, the row pass west, the column
pass and resampler east; the grey is filler. The placed top is in
`runs/bsr_top_place.png`.*

## Status

The design is **not signed off**. RTL freeze is declared at commit
`a657782`; later RTL changes need a reason from a report, a review or a
failing test. The flow carries both levels to GDS (`make gds-part
gds-top`); the partition has reached it. The partition's full `signoff
run` (run P4, the flow of commit `b788f38`) ends SIGNOFF FAIL only on
items of the pending list: its static IR drop is 0.451% against its 0.4%
share. The top (run T1) has its clock tree and global route on the routed
partition's views; its detailed route, GDS, full sign-off run and flat
timing are not done yet, and six pass-through `scan_out` ports miss setup
by 53.2 ps in the `func` flow constraints.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +22.5 ps, hold +9.8 ps (sign-off, extracted, every mode) | `runs/route.rst` P4 |
| Core clock at SS, top | 889 ps | -53.2 ps at global route, only on 6 `scan_out` ports; hold +6.7 ps at FF after the tree (flow estimates) | `runs/route.rst` T1 |
| Flat timing | met at SS and FF in every mode | not run: needs the top's sign-off outputs | `runs/route.rst` |
| SLVT share | at most 25% of cells at each level | partition 3.0%; top 3.7% after the tree | `runs/route.rst` |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | `runs/route.rst` P4 |
| Partition insertion delay | 250 ps at SS | 207.6 ps mean | `runs/route.rst` P4 |
| Top registers against the partitions' (R9) | equal | 421.3 ps against 433.3 ps at SS, placement estimates | `runs/route.rst` T1 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.451% VDD, 0.415% VSS (open) | `runs/route.rst` P4 |
| Static IR drop, top | 2.0% per rail at the virus power | not run | `runs/route.rst` T1 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | not run (partition alone 0.451%) | `runs/route.rst` |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | `runs/route.rst` P4 |
| Routing, DRC, LVS, top | clean | global route without overflow; the rest not run | `runs/route.rst` T1 |
| Cells, partition | about 26,000 planned | 22,980 after synthesis; 31,812 placed with taps | `runs/route.rst` P4 |
| Cells, whole engine | about 120,000 | 177,458 placed with taps after the top's tree (4 x 31,812 + 50,210) | `runs/route.rst` |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | 96.67% and 90.0% | `runs/verification.rst` |

Open items are listed in `signoff/pending`, each with its figure. The
project's own sign-off scripts and what they found are in
`runs/verification.rst` and `runs/route.rst`; on the routed partition the
SLVT, utilization, pin, macro-orientation, clock-slew and scan-shift
scripts passed, and the four-state run passed on the frozen RTL. The
top's own checks, flat timing and the summed drop have not run. `make
signoff` has not been run end to end from a clean checkout; its steps were
run one at a time, as `runs/route.rst` records.

The partition's drop is the one target missed after three grids (1.50%,
0.71%, 0.45% against 0.4%). It sits where the sign-off tool feeds each
macro's current (7.4 mW for the row reversal macro under the virus run)
and beside the macro clock buffers.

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
levels. On a clean checkout of commit `b788f38` it took 8 minutes on this
machine with `THREADS=3`.

## Build

| Target | Result |
|---|---|
| `make model` | reference model tests |
| `make bench` | all testbench runs on the RTL |
| `make place-part`, `make place-top` | placed levels |
| `make gds-part`, `make gds-top` | routed levels: `build/<level>/6_final.{odb,gds,v,sdc,spef}` |
| `make views-part` | the partition's abstract and timing views, from the placed (`views_place/`) and the routed database (`views/`, committed in `views/bsr_part/`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (`scripts/signoff`, `scripts/sim`, `scripts/sta`) |
| `make ci` | the checks of CI |

Every stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with number formats, floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and resets, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something
