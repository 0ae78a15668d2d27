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

*The routed top (run T5 of `runs/route.rst`; the flow's picture of T6
came out without its cells and is not shown): four partitions, the
captured-image SRAM pairs beside them and the spine logic between; and the
routed partition (run P5 of `runs/closure.rst`): two stacks of four transpose macros around the
central channel, the row pass west, the column pass and resampler east.*

## Status

The design is **not signed off**. RTL freeze is declared at commit
`a657782`; the one RTL change since, the TAP's registered BIST request,
has its reason from T5's `crossings` report. The closure runs are P5 of the
partition and T6 of the top (`runs/closure.rst`), both built by `make`.

- The partition (run P5) is signed off at its level: `signoff run
  signoff/bsr_part.toml` ends SIGNOFF PASS with 30 checks passed
  (`runs/signoff_bsr_part.txt`). Its drop is 0.30% on VDD and 0.27% on
  VSS against its 0.4% share.
- The top (run T6, sign-off run on an identical copy, T6r) now passes
  `ir` (1.74% VDD, 1.78% VSS against 2.0%), `lvs`, `macros`, `clocks`
  and `crossings`, and every check that passed before. It fails `slack`
  on hold (-1.3 ps at FF in `func` and `mbist`; -27.5 ps at SS in `shift`
  on `rst_n` into the first stage of its synchronizer) and `electrical`
  (10 pins over the slew limit, worst 384.6 ps against 320); `drc` keeps
  1,557 M4.W.3 markers on the partition's SRAM pads, which the check reads
  without the SRAMs' pins (a `tool:` row), and `record` holds T5's
  figures. The ECO
  stage that repairs both on the routed database ran out of memory in
  this run, and T6 went on without its repair. `signoff/pending` lists
  each open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +21.3 ps, hold +8.7 ps at FF (sign-off, every mode) | `runs/closure.rst` P5 |
| Core clock at SS, top | 889 ps | setup +7.1 ps; hold -1.3 ps at FF in `func` and `mbist`, -27.5 ps at SS in `shift` (open) | `runs/closure.rst` T6 |
| Flat timing | met at SS and FF in every mode | setup met everywhere (`shift` at SS +50.8 ps, T5 -266.8); hold -5.5 ps at FF in `func`, -34.2 ps in `shift` (open) | `runs/closure.rst` T6 |
| SLVT share | at most 25% of cells at each level | partition 2.98% of logic cells (own script) | `runs/closure.rst` P5 |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | `runs/closure.rst` P5 |
| Die area | partition at most 20,200 um2, top at most 124,000 um2 | 20,107 um2; 123,570 um2 | `runs/closure.rst` |
| Top registers against the partitions' (R9) | within 16 ps | 14.5 ps apart at SS after the tree | `runs/closure.rst` T6 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.30% VDD, 0.27% VSS | `runs/closure.rst` P5 |
| Static IR drop, top | 2.0% per rail at the virus power | 1.74% VDD, 1.78% VSS | `runs/closure.rst` T6 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | 2.04% VDD, 2.05% VSS; 2.55% and 2.56% at 1.25 times (the two sign-off figures added) | `runs/closure.rst` |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | `runs/closure.rst` P5 |
| Routing, DRC, LVS, top | clean | 0 router markers; LVS passes; DRC 1,557 M4.W.3 markers on the partition SRAMs' pads, which the check reads without their pins (open, `tool:` row) | `runs/closure.rst` T6 |
| Hold cells at the top | what a stock block would add | 6,164 at the tree (T5: 10,844) | `runs/closure.rst` T6 |
| Cells, whole engine | about 120,000 | 176,977 placed with taps (4 x 31,809 + 49,741), 6,164 of the top's being hold cells | `runs/closure.rst` |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |

The figures above come from commit `HEAD` of this landing, whose code is that of commit `3619662`: P5's sign-off ran on it,
and T6 was built from commit `2dd1192` with the later ECO stage, whose
repair fell back, so T6 is its routed database.
The project's own scripts on T6: scan shift through all 46 chains, the four-state run, SLVT share, pins, macro orientation and channels pass; flat timing fails on the hold misses above; the clock-path slew and summed-drop scripts were not run on T6. `make signoff` has not been run
end to end from a clean checkout; its steps were run one at a time, as
`runs/closure.rst` records. Mutant 107 survives and is listed as a
weakness in `runs/verification.rst`; mutant 98 is proved equivalent.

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
