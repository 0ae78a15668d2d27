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

*The routed top (run T8 of `runs/closure.rst`): four partitions, the
captured-image SRAM pairs beside them and the spine logic between; and the
routed partition (run P7): two stacks of four transpose macros around the
central channel, the row pass west, the column pass and resampler east.
Both are the flow's final pictures, shrunk by `scripts/shrink_png.py`.*

## Status

The design is **not signed off**, and release 1.0 is **not declared**: the
partition passes sign-off, the top does not. RTL freeze is declared at
commit `a657782`; the one RTL change since, the TAP's registered BIST
request, has its reason from T5's `crossings` report. The runs are
recorded in `runs/closure.rst` (section 17 for the runs below).

- Runs P7 and T8 are one `make -j2 signoff` in a clean clone of commit
  `f9268ad`. Its sign-off steps ended at once, since `SIGNOFF_ARGS`
  combined `--release` and `--record`, which the command refuses; sign-off
  was run again by hand on the databases that make built, in the same
  clone brought to commit `f21cd6a` for the partition and `e7a017b` for
  the top (neither changed a file that a stage of the flow reads).
- The partition (P7) ends SIGNOFF PASS: 29 checks with `--record`, 30
  with `--release` (`runs/signoff_bsr_part.txt`). Setup +22.1 ps, hold
  +9.0 ps at FF, drop 0.30% on VDD against its 0.4% share.
- The top (T8) routed with 0 markers and needed no ECO by the flow's own
  extraction (setup +0.1 ps, hold +8.1 ps at FF). Its sign-off passes 27
  checks, `lvs`, `ir`, `clocks`, `electrical`, `crossings`, `gatesim` and
  `mutants` among them. It fails on three items: `slack`, setup in `func`
  at SS 2.1 ps short on one endpoint (`cap_data[16]` into
  `u_dispatch.cap_skid_data[16]`), which the flow read at +3.7 ps; `drc`, 1,440 M4.W.3 markers on the partition's
  SRAM pads, which the check reads without the SRAMs' pins (a `tool:` row;
  the own check over all 52 SRAM copies with their pins finds none); and
  `record`, whose pending row T8's record made obsolete (removed since).
- The ECO stage now repairs setup to 5 ps wherever the flow reads less
  (commit `79d8cdf`). Its run on T8's routed database, T8e, repaired that
  endpoint and one other to +5.1 ps in the flow's reading (5 cells swapped
  to a faster Vt), but its route stopped twice with DRT-1231, at two pins
  in `u_defect_queue` that the stage never changed, and was stopped before
  a third attempt. 5 ps would not have been enough: the flow and sign-off
  differ by 5.8 ps on this path. Since the ECO stage changed after T8, a
  clean build of the present commit runs that ECO again and has not been
  made. `signoff/pending` lists each open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +22.1 ps, hold +9.0 ps at FF (sign-off, every mode) | P7 |
| Core clock at SS, top | 889 ps | setup -2.1 ps on one input path, met elsewhere; hold +8.1 ps at FF (open) | T8 |
| Flat timing | met at SS and FF in every mode | misses `func` at SS by 4.0 ps on the one endpoint of sign-off's miss (open; 11.9 ps before the flat script counted the budgets from the top's own registers, as sign-off does); every other mode and corner met, hold +8.1 ps at FF | T8 |
| SLVT share | at most 25% of cells at each level | partition 2.98% of logic cells; top 4.0% of standard cells (flow report) | P7, T8 |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | P7 |
| Die area | partition at most 20,200 um2, top at most 124,000 um2 | 20,107 um2; 123,629 um2 | P7, T8 |
| Top registers against the partitions' (R9) | within 16 ps | 14.7 ps apart at SS at the tree (partition registers 495.4 ps, top registers 480.7 ps) | T8 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.30% VDD, 0.27% VSS | P7 |
| Static IR drop, top | 2.0% per rail at the virus power | 1.74% VDD, 1.78% VSS | T8 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | 2.05% VDD, 2.05% VSS; 2.56% and 2.57% at 1.25 times (the two sign-off figures added, `own-ir`) | P7, T8 |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | P7 |
| Routing, DRC, LVS, top | clean | 0 router markers; LVS passes; DRC 1,440 M4.W.3 markers on the partition SRAMs' pads, which the check reads without their pins (open, `tool:` row); the own check over all 52 SRAMs with their pins finds none | T8 |
| Electrical, top | no slew, load or fanout miss | every item passes | T8 |
| Hold cells at the top | what a stock block would add | 6,333 at the tree and 1,337 at global route (T5: 10,844) | T8 |
| Cells, whole engine | about 120,000 | 178,463 placed with taps (4 x 31,809 + 51,227), 7,670 of the top's being hold cells | P7, T8 |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Mutants | the sign-off bars | pass; survivor 98 only, proved equivalent; 26 and 107 caught | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |

The figures come from runs P7 and T8 as `runs/closure.rst` (section 17)
records, and `runs/signoff.csv` holds their sign-off figures. The own
scripts on P7 and T8 pass but one: SLVT share, pins, macro orientation,
utilization, channels, clock-path slew in every mode and corner at both
levels, scan shift at both levels, the four-state run, the summed drop per
rail, bump currents and the nested SRAM DRC check pass; flat timing fails
as the table gives.

The power and drop figures are estimates: sign-off adds the
specification's macro power to each macro's own power in the kit Liberty,
and the SRAM macros have typical-corner views only (the drop results per
rail and level, with their maps, are in `runs/closure.rst`, sections 13 and 17,
and in `doc/integration.rst`, section 4). Where the sign-off command
cannot judge an item (`drc` at the top, above), the item stays open as a
`tool:` row and the own check named there stands in for it.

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
levels. On a clean checkout of commit `d48ad7d`, with an empty HOME, it
took 9 minutes (558 s) on this machine with the default threads (633 s on
`e7a017b`).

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
`THREADS_<level>_<stage log>` those of one stage (P7 and T8 used 6 for the
partition, 8 for the top and 14 for its `5_route` and `5_eco`). A stage
repeats exactly only at the same count. The partition's clock-tree stage
did not even then before it ordered the macros by name (`runs/closure.rst`,
section 15); P7 is its first run since, and no second run has shown yet
that it now repeats. `SIGNOFF_ARGS` takes `--record` or `--release`, not
both: the command refuses the pair.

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
