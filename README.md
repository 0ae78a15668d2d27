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

**Release 1.0** is declared with the flow, constraints and sign-off
configuration of commit `8857d8d` (later commits change only the
records), on the databases of
runs P7 (partition) and T9 (top), and a clean `make -j2 signoff` (runs P8
and T10) matched its figures. The partition is **signed off** (SIGNOFF
PASS, also with `--release`). The top passes every sign-off check but
`drc`, which stays open as a `tool:` row: the command's `drc` reads the
partition's SRAM pads without the SRAMs' pins, and the own check that
draws them (`make own-drc-nested-top`) stands in and finds no marker. So
the top is **not signed off** by the command; it is released with that
row open, as `signoff/pending` gives it. RTL freeze is declared at commit
`a657782`; the one RTL change since, the TAP's registered BIST request,
has its reason from T5's `crossings` report. The runs are recorded in
`runs/closure.rst` (sections 17 to 19 for the runs below).

- T8 (a clean `make -j2 signoff` of `f9268ad`) missed setup by 2.1 ps on
  one input path, `cap_data[16]` into `u_dispatch.cap_skid_data[16]`,
  which the flow read at +3.7 ps. The cause was the flow's reading, not
  its extraction: its stages read the SDC before the parasitics and at
  two corners, so the port budget counted from another reference
  register than sign-off's, one whose clock arrives 5.8 ps earlier. The
  ECO and final stages now read the parasitics first and rank the
  reference registers at SS, as sign-off does
  (`flow/port_references.tcl`), and read -2.13 ps on that path, as
  sign-off does.
- Where setup is the only miss, the ECO stage now repairs by Vt swaps
  alone, which keep every wire, and needs no detailed route (T8e's route
  had stopped twice with DRT-1231). T9 is T8's routed database taken
  through the ECO, final and GDS stages of commit `4144322` by make: 7
  cells swapped to SL, setup +5.1 ps at SS and hold +8.1 ps at FF at
  sign-off. With `--record` it passed 27 checks and `slack` in every mode
  and corner, failing `slack` only on the pending row that T9 made
  obsolete (removed since); with `--release` 29 checks pass and `drc`
  fails on its `tool:` row alone (`runs/signoff_bsr_top.txt`). P7's
  `--release` run ends SIGNOFF PASS with 30 checks
  (`runs/signoff_bsr_part.txt`). Every own script passes on P7 and T9.
- P8 and T10 are a clean `make -j2 signoff SIGNOFF_ARGS=--record` (a
  clone of `944c38e`, brought to `8857d8d` before the top's routed
  database existed; the commits between change only the ECO stage, the
  pending list and the records). P8 repeated P7 byte for byte and ends
  SIGNOFF PASS (29 checks); its databases and views came out byte for
  byte as P7's. T10's tree stage mirrored one cell more than T8's, and
  from there its databases differ, but every flow figure matched T8's
  and T9's and the ECO made the same seven swaps. Its sign-off ends
  SIGNOFF OPEN: 28 checks pass and `drc` stays open on its `tool:` row
  alone (1,440 M4.W.3 markers, as T9); setup +5.1 ps at SS, hold +8.1 ps
  at FF, drop 1.74% and 1.78%, and its record left `runs/signoff.csv`
  as T9's left it. Its own scripts were still running when the release
  was declared; T9's all pass.
- `signoff/pending` lists each open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 889 ps | setup +22.1 ps, hold +9.0 ps at FF (sign-off, every mode) | P7 |
| Core clock at SS, top | 889 ps | setup +5.1 ps, hold +8.1 ps at FF (sign-off, every mode) | T9, T10 |
| Flat timing | met at SS and FF in every mode | met: setup +3.7 ps in `func` at SS, hold +8.1 ps at FF (`own-flat`) | T9 |
| SLVT share | at most 25% of cells at each level | partition 2.98% of logic cells; top 4.00% (own check) | P7, T9 |
| Partition utilization | 53% | 53.2% (cells, taps and macros over core, fillers aside) | P7 |
| Die area | partition at most 20,200 um2, top at most 124,000 um2 | 20,107 um2; 123,629 um2 | P7, T8 |
| Top registers against the partitions' (R9) | within 16 ps | 14.7 ps apart at SS at the tree (partition registers 495.4 ps, top registers 480.7 ps) | T8 |
| Static IR drop, partition | 0.4% per rail at the virus power | 0.30% VDD, 0.27% VSS | P7 |
| Static IR drop, top | 2.0% per rail at the virus power | 1.74% VDD, 1.78% VSS | T9, T10 |
| Static IR drop, both levels | 2.4% at the virus power, 3% at 1.25 times | 2.05% VDD, 2.05% VSS; 2.56% and 2.57% at 1.25 times (the two sign-off figures added, `own-ir`) | P7, T9 |
| Routing, DRC, LVS, partition | clean | 0 router markers; DRC and LVS pass | P7 |
| Routing, DRC, LVS, top | clean | 0 router markers; LVS passes; DRC 1,440 M4.W.3 markers on the partition SRAMs' pads, which the check reads without their pins (open, `tool:` row); the own check over all 52 SRAMs with their pins finds none | T9 |
| Electrical, top | no slew, load or fanout miss | every item passes | T9 |
| Hold cells at the top | what a stock block would add | 6,333 at the tree and 1,337 at global route (T5: 10,844) | T8 |
| Cells, whole engine | about 120,000 | 178,463 placed with taps (4 x 31,809 + 51,227), 7,670 of the top's being hold cells | P7, T8 |
| Coverage | 90% of lines and branches | lines 99.06%, branches 95.62% | `runs/verification.rst` |
| Mutants | the sign-off bars | pass; survivor 98 only, proved equivalent; 26 and 107 caught | `runs/verification.rst` |
| Throughput | 2250 compared pixels per 1000 cycles | 2250 (`test=virus`) | `runs/verification.rst` |
| Testbench | every run passes | 11 of 11 | `runs/verification.rst` |

The figures come from runs P7, T8 and T9 as `runs/closure.rst` (sections
17 and 18) records; T9 is T8 with seven cells swapped to another Vt, so
T8's counts, area and tree figures hold for it. `runs/signoff.csv` holds
the sign-off figures of P7 and T9. Every own script passes on P7 and T9
(`make own-checks` in T9's clone): SLVT share, pins, macro orientation,
utilization, channels, clock-path slew in every mode and corner at both
levels, scan shift at both levels, the four-state run, flat timing in
every mode at SS and FF, the summed drop per rail, bump currents and the
nested SRAM DRC check.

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
levels. On a clean checkout of commit `eb55a1e`, with an empty HOME, it
took 15 minutes (903 s) on this machine with the default threads, beside
three other runs (558 s on `d48ad7d`).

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
repeats exactly only at the same count, and not every stage then. In the
clean build P8 and T10 (`runs/closure.rst`, section 19) the partition's
databases from placement to the final one, its clock report, abstract and
timing views came out byte for byte as P7's (its GDS differs in 978 bytes
at the same size, the first in the library's date record), and the top's
placed database as T8's; the top's clock-tree stage did not
repeat: its last detailed placement mirrored 21,112 cells where T8's
mirrored 21,111 (the wire length estimate 0.1 um apart), so the top's
stages from the tree on can differ a little from run to run.
`SIGNOFF_ARGS` takes `--record` or `--release`, not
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
