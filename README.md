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

<img src="runs/bsr_top_final.png" width="320" alt="Routed top"> <img src="runs/bsr_part_final.png" width="200" alt="Routed partition">

*The routed top (run T5 of `runs/route.rst`): four partitions, the
captured-image SRAM pairs beside them and the spine logic between; and the
routed partition (run P4): two stacks of four transpose macros around the
central channel, the row pass west, the column pass and resampler east.*

## Status

The design is **not signed off**. RTL freeze is declared at commit
`a657782`; later RTL changes need a reason from a report, a review or a
failing test. Both levels have a GDS and a complete `signoff run` on
record (run P4 of the partition, run T5 of the top, `runs/route.rst`).

- The partition's run ends SIGNOFF OPEN with 27 checks passed and one
  open: its static IR drop is 0.451% against its 0.4% share.
- The top's run (run T5, the flow of commit `9552ae1` with its routed
  database renamed by `scripts/eco/rename_port_nets.tcl`) meets setup and
  hold in every mode at SS and FF (+20.8 ps and +5.5 ps) and passes
  structure, equivalence, gate-level simulation, power and grid. It fails
  `electrical` (4 pins over the slew limit, worst 421.4 ps against 320),
  `clocks` (21 clock pins over 60 ps of slew at TT, worst 80.2 ps),
  `crossings` (the TAP's BIST request is decoded ahead of its
  synchronizer), `macros` (the partition's abstract differs from its
  layout in 12 layers' obstructions), `lvs` (4 shorts, one of them into
  the partition `u_part3`), `drc` (1,368 M4.W.3 markers) and `ir` (6.98%
  against 2%). The figures are in `signoff/pending` and
  `runs/route.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +22.5 ps, hold +9.8 ps (sign-off, every mode) | `runs/route.rst` P4 |
| Core clock at SS, top | 889 ps | setup +20.8 ps, hold +5.5 ps at FF (sign-off on the partition's views, every mode) | `runs/route.rst` T5 |
| Flat timing | met at SS and FF in every mode | `func`, `mbist` and FF `shift` met (setup +1.5 ps at SS, hold +5.5 ps at FF); `shift` at SS misses the reset bound by 266.8 ps through the reset bypass | `runs/route.rst` T5 |
| SLVT share | at most 25% of cells at each level | partition 3.0%; top 3.47% (own script) | `runs/route.rst` |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | `runs/route.rst` P4 |
| Partition insertion delay | 250 ps at SS | 207.6 ps mean | `runs/route.rst` P4 |
| Top registers against the partitions' (R9) | equal | 401.3 ps against 428.2 ps at SS (flat timing, extracted) | `runs/route.rst` T5 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.451% VDD, 0.415% VSS (open) | `runs/route.rst` P4 |
| Static IR drop, top | 2.0% per rail at the virus power | 6.98% VDD, 6.43% VSS (open) | `runs/route.rst` T5 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | 7.44% VDD, 6.84% VSS; 9.30% and 8.56% at 1.25 times (own script) | `runs/route.rst` T5 |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | `runs/route.rst` P4 |
| Routing, DRC, LVS, top | clean | 0 router markers; DRC 1,368 M4.W.3 markers, LVS 4 shorts (open) | `runs/route.rst` T5 |
| Cells, partition | about 26,000 planned | 22,980 after synthesis; 31,812 placed with taps | `runs/route.rst` P4 |
| Cells, whole engine | about 120,000 | 181,331 placed with taps (4 x 31,812 + 54,083), 10,844 of the top's being hold buffers | `runs/route.rst` T5 |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | 96.67% and 90.0% | `runs/verification.rst` |

Open items are listed in `signoff/pending`, each with its figure. The
project's own scripts ran on the routed levels: SLVT share,
utilization, pin sides and order, macro orientation, channel widths and
the scan shift through all 46 chains of the top passed; flat timing
(`shift` at SS), the top's clock-path slew (154.3 ps against 75 at the
partition branch's delay buffer) and the summed drop failed, as
`runs/route.rst` records. `tests/sim_checks/run.sh` ends with one listed
failure of its own (`runs/verification.rst`). `make signoff` has not
been run end to end from a clean checkout; its steps were run one at a
time, as `runs/route.rst` records.

The partition's drop is the one partition target missed after three
grids (1.50%, 0.71%, 0.45% against 0.4%). It sits where the sign-off
tool feeds each macro's current (7.4 mW for the row reversal macro under
the virus run) and beside the macro clock buffers.

## Tools

The project needs the tools of the machine image, used where they lie:
`signoff` (the project's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, SBY with Z3, Verilator, Icarus Verilog, KLayout and
Python 3.

## Test command

```
bash .ci/run
```

runs `make -j2 ci`: the reference model tests, the partition test, the
formal proof of `tests/formal`, the testbench, coverage and mutants under
`signoff`, the partition flow through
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

`make handoff` gathers the views for chip integration in `build/handoff/`:
the top's GDS with the partitions merged, the partition's GDS, abstract and
Liberty at SS, TT and FF, the final netlists of both levels, their SPEF at
SS, TT and FF and their SDC in `func`, `shift` and `mbist`. It rebuilds any
stage that is missing first, and writes `MANIFEST.txt` with each file's
size, SHA-256 and source database. `doc/integration.rst` describes the views
and what the chip must provide.

## Documents

- `doc/specification.rst`: the specification, with number formats, floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and resets, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something
