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

The design is **not signed off**, and release 1.0 is **not declared**: the
partition passes sign-off, the top does not. RTL freeze is declared at
commit `a657782`; the one RTL change since, the TAP's registered BIST
request, has its reason from T5's `crossings` report. The runs are
recorded in `runs/closure.rst`.

- The partition, built by `make -j2 signoff` in a clean clone (run P6,
  commit `e322bdb`), ends SIGNOFF PASS with 30 checks passed, with
  `--release` too (`runs/signoff_bsr_part.txt`). Its drop is 0.30% on
  VDD against its 0.4% share.
- The top of the same clean build (run T7) routed with 0 markers. Its ECO
  stage repaired setup and hold on the routed database and routed clean
  at the second attempt (the first stopped at DRT-1231 on two scan
  inputs), but the stage's log check then failed on a timer warning and
  make deleted the result, so `make signoff` did not reach the top's
  sign-off. T7e, that ECO database taken to its final stage and GDS,
  passes `electrical` (T6: 10 pins over the limit) and hold in every mode
  (+2.8 ps at FF). Setup misses on one endpoint: the flow's new hold
  repair on `rst_n` put 920 ps of delay cells in front of the reset
  synchronizer, which `func` and `mbist` bound to 889 ps (-153.1 ps at
  SS). T7r, the routed database without the ECO, also passes `clocks`,
  `crossings`, `sdc`, `constrained` and `exceptions`. The fix (the resets
  out of the flow's hold repair again, and shift's hold into the
  bypassed synchronizers excluded, with a proof) is committed after the
  run and needs the top built again (`runs/closure.rst`, sections 15 and
  16).
- The last complete sign-off of the top is T6's (T6r): `ir` (1.74% VDD,
  1.78% VSS against 2.0%), `lvs`, `macros`, `clocks` and `crossings`
  pass; `drc` keeps 1,557 M4.W.3 markers on the partition's SRAM pads,
  which the check reads without the SRAMs' pins (a `tool:` row, with an
  own check standing in), and `record` holds T5's figures.
  `signoff/pending` lists each open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +22.9 ps, hold +8.8 ps at FF (sign-off, every mode) | P6 |
| Core clock at SS, top | 889 ps | setup -153.1 ps on `rst_n` into its synchronizer, met elsewhere; hold +2.8 ps at FF (open) | T7e |
| Flat timing | met at SS and FF in every mode | T6: setup met everywhere; hold -5.5 ps at FF in `func`, -34.2 ps in `shift`; not run on T7 | T6 |
| SLVT share | at most 25% of cells at each level | partition 2.98% of logic cells; top 3.7% of standard cells (flow report) | P6, T7 |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | P6 |
| Die area | partition at most 20,200 um2, top at most 124,000 um2 | 20,107 um2; 123,629 um2 | P6, T7 |
| Top registers against the partitions' (R9) | within 16 ps | 14.5 ps apart at SS after the tree | T7 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.30% | P6 |
| Static IR drop, top | 2.0% per rail at the virus power | 1.74% VDD, 1.78% VSS; not run on T7 | T6 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | 2.04% VDD, 2.05% VSS; 2.55% and 2.56% at 1.25 times (the two sign-off figures added) | P5, T6 |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | P6 |
| Routing, DRC, LVS, top | clean | 0 router markers (T7); LVS passes (T6); DRC 1,557 M4.W.3 markers on the partition SRAMs' pads, which the check reads without their pins (open, `tool:` row); the own check over all 52 SRAMs with their pins finds none (T6, T7) | T6, T7 |
| Electrical, top | no slew, load or fanout miss | every item passes | T7r, T7e |
| Hold cells at the top | what a stock block would add | 6,344 at the tree (T5: 10,844) | T7 |
| Cells, whole engine | about 120,000 | 177,188 placed with taps (4 x 31,809 + 49,952), 6,344 of the top's being hold cells | P6, T7 |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Mutants | the sign-off bars | pass; survivor 98 only, proved equivalent; 26 and 107 caught | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |

The figures come from runs P6, T7, T7r and T7e, built from commits `9f57694`
to `c93c3a1` as `runs/closure.rst` (section 15) records: every stage's
inputs are those of `c93c3a1`. T6's figures come from commit `2dd1192`
and its ECO stage. The own scripts on P6 pass (SLVT share, pins, macro
orientation, utilization, clock-path slew in every mode and corner, scan
shift); on T7 the own DRC check over the SRAMs passes, and flat timing,
scan shift, the four-state run, clock-path slew and the summed drop were
not run. `make signoff` ran from a clean checkout, resumed three times
after flow fixes, and its last invocation stopped at the top's ECO stage
(the log check above), so the top's sign-off and own scripts in it did
not run. The
picture above is T5's, since the flow's picture of T6 and T7 comes out
without its cells.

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
levels. On a clean checkout of commit `5492b81`, with an empty HOME, it
took 10 minutes on this machine with the default threads.

## Build

| Target | Result |
|---|---|
| `make model` | reference model tests |
| `make bench` | all testbench runs on the RTL |
| `make place-part`, `make place-top` | placed levels |
| `make gds-part`, `make gds-top` | routed levels: `build/<level>/6_final.{odb,gds,v,sdc,spef}` |
| `make views-part` | the partition's abstract and timing views, from the placed (`views_place/`) and the routed database (`views/`, committed in `views/bsr_part/`) |
| `make -j2 signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's while the top is built), then the project's own scripts (`scripts/signoff`, `scripts/sim`, `scripts/sta`); `SIGNOFF_ARGS` adds `--record` or `--release` |
| `make ci` | the checks of CI |

Every stage keeps its database under `build/<level>/` and runs again only when
the content of its inputs changes. `THREADS` sets the threads of every
stage, `THREADS_bsr_part` and `THREADS_bsr_top` those of one level, and
`THREADS_<level>_<stage log>` those of one stage (P6 and T7 used 6 for the
partition, 8 for the top and 14 for its `5_route` and `5_eco`). A stage
repeats exactly only at the same count; the partition's clock-tree stage
did not even then, for the cause in `runs/closure.rst`, section 15.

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
