# Hailstone-RF

Hailstone-RF is the operand register file and collector array of one GPU
streaming multiprocessor, in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C).
Four identical `hrf_quad` partitions, one per warp scheduler, each hold a 64 KB
register file in 16 `fakeram_256x128` macros, four operand collectors of three
512-bit slots, per-bank arbiters, a crossbar and two write ports. The
`hailstone_rf` top sits in a vertical spine between them with the load-return
staging buffer (8 `fakeregfile_128x64`), the March C- controller for all 72
macros, the configuration ring node and the fill-bus register station. Scan
is full: 16 chains per quadrant and 8 at the top.

![Routed top level: four quadrants (abstracts) at the corners and the spine](doc/layout/hailstone_rf.png)

The design is **not signed off**. Both levels go from RTL to GDS at full
size, with clock trees, hold repair in every mode, detailed routing, ECO
rounds on the extracted layout and the assembled top GDS, which a clean
checkout rebuilds byte for byte. The quadrant's whole sign-off run ends in
SIGNOFF PASS. The top's whole run on layout run 011 ends in SIGNOFF FAIL
with 26 checks passed: it misses setup by 2.0 ps at SS on return data
inputs (listed as open), and its electrical check passes every item but
failed on a pending row left from run 010, which has gone since; the
throughput goal is open. The items below stay
open.

The RTL is frozen at commit 271ae18 (runs/rtl_freeze.rst): the quadrant is
196.992 x 259.200 um (51,060 um2, 62.9% at the floorplan) and the die
554.688 x 527.040 um (292,343 um2).

## Targets and measured results

Layout figures are from layout run 011 (flow of commit 43322bb, whose
layout scripts the current commit keeps; RTL of 271ae18; the quadrant's
layout is that of run 009). Sign-off figures are from the whole runs: the
quadrant's at commit ee352df on that quadrant layout, the top's at commit
43322bb on layout run 011. Both are recorded in runs/signoff.csv. Run names
refer to runs/runs.rst.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at SS, main clock | 833 ps, 5% OCV, 25 ps uncertainty | quadrant +33.6 ps at sign-off; top -2.0 ps at sign-off (sfu_ret_data into the return buffers, 76 endpoints, TNS -68.5 ps), +0.4 ps in the flow's final report | whole runs; layout run 011 | **open** at the top |
| hold at SS and FF, every mode | 8 ps uncertainty | sign-off passes at both levels (quadrant +5.9 ps, top +12.4 ps); flow top +12.4 ps | whole runs; layout run 011 | met |
| port buffers | a buffer or pad at each port | every electrical item passes at both levels | whole runs; top on run 011 | met |
| flat timing across both levels | every mode and corner | both levels extracted by OpenROAD: hold passes in every session (+6.9 ps at FF); setup -0.5 ps on one endpoint, q2_opnd_data[929] | make flat-timing on run 011 | **open** setup |
| port register skew | within 5% of the period or 30 ps of the mean | sign-off's clocks check passes at both levels (top on run 011); flat, u_quad0 bist_fail lies 44.1 ps from the top's mean against 41.7 ps | whole runs; make check-port-clocks on run 011 | **open** flat |
| functional SRAM paths | at least +40 ps at SS with collars | quadrant +62.6 ps in, +85.3 ps out; staging macros +10.1 ps in, +94.5 ps out | make check-sram on run 011 | **open** at the top |
| static IR drop | 1.0% quadrant, 2.0% top, 3% in all | quadrant 0.767%, top 1.616%, 2.383% together | whole runs; top on run 011; make check-ir-split | met |
| router DRC | none | 0 at both levels | run 011 | met |
| DRC (kit deck) | nothing beyond a stock block | passes at both levels | whole runs; top on run 011 | met |
| throughput | `bench_ipc_milli` at least 1000 | 989 in both levels' runs | whole runs | **open**, listed in signoff/pending |
| quadrant size | about 72,000 cells, at most 144,000 | 71,668 synthesized | synthesis at 271ae18 | met |
| SLVT share | at most 32% of cells | 16.8% (quadrant), 28.3% (top), 18.2% assembled | make check-targets on run 011 | met |
| utilization | partitions start at 63% | 62.9% at the floorplan, 70.0% final | run 011 | met |
| outline | near-square, channels at most 10 um | die 554.688 x 527.040 um, channels 8.64 um | floorplan | met |
| scan | 16 chains a quadrant and 8 at the top, within 10% | 1,018 to 1,025 and 964 flops; all 72 chains shift in simulation | own scan shift check on run 011 | met |
| equivalence | last CI netlist equal to the RTL, scan off | equal at both levels | sign-off equiv on run 011; make equiv; CI rehearsals at 43322bb and 7a3d900 | met |
| memory test | every fault caught and named by index | 72 of 72, and the bench's fault test faults every macro | runs/bist_sweep.rst | met in RTL simulation |
| mutants and coverage | 90% of lines and branches | pass at both levels; quadrant 100% and 100%; surviving mutants listed in runs/009-grid-and-partition-clocks.rst | whole runs; top on run 011 | met, survivors open |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models; the RTL of both levels,
now frozen; the self-checking testbench with its mutants and coverage; the
constraints of the three modes; the full-size flow of both levels from
synthesis to GDS (floorplan, grid, pins with buffers at the quadrant pins,
scan swap and stitch, placement, clock trees with the SRAM clock pins on
the register tree's leaves and the quadrant clock pins balanced to the
top's mean, hold repair in func and shift at SS and FF, detailed routing,
ECO rounds on the top that extract as sign-off does, recount the quadrant
clock delay, take out surplus hold cells and buffer bare ports, fillers,
the stream with the four quadrants merged into the top);
the quadrant's views, one corner a session; the quadrant's whole sign-off
(SIGNOFF PASS); the top's grid, port buffers, hold, clocks and
constraints at sign-off; and the project's own
checks (floorplan and scan, four-state runs of the RTL and the final
netlists, scan shift through all 72 chains, SRAM paths, equivalence, flat
timing, port clocks, IR split and the final targets), each seen to fail on
a bad input.

Open: the top's setup at sign-off (-2.0 ps on return data inputs into the
return buffers, through hold cells shared with the staging SRAMs' write
data; the flow reads +0.4 ps, because it picks the budgets' reference
register with both corners loaded, 2.8 to 4.0 ps before the one that
sign-off's slow-corner session picks), the staging SRAM input margin
(10.1 ps against 40 ps), flat setup (-0.5 ps on one quadrant output) and
flat port clocks (2.4 ps over on u_quad0 bist_fail), the throughput goal,
the surviving mutants, and two flow items left at the quadrant until its
next sign-off run: its tree stage still chains 6 of its 64 SRAM clock pins,
and its stages still take the router's extraction, which reads less
capacitance than sign-off's (tools/README.rst, Extraction). Each miss is a
row in signoff/pending with its figure and cause.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
synthesis, the full-size flow of both levels through detailed routing to GDS,
the early sign-off checks on both placed databases, a check that fails on a
router violation or negative slack in the flow's final report that
signoff/pending doesn't name, the
equivalence check of the routed netlists, and the project's floorplan,
four-state, scan shift and SRAM path checks, and closes with a line of passed
and failed steps. It takes over an hour on 8 threads.

`make signoff` rebuilds both levels and runs the whole sign-off of each and
the project's own checks; it runs outside CI. Other targets: `make synth`,
`make quad` (quadrant to GDS and its views), `make top`, `make bench`,
`make bist-sweep`, `make model` (the Murphi models, outside CI),
`make flat-timing`, `make check-port-clocks`, `make check-targets`,
`make layout-pictures`. Results go to build/, which may be a link to a cache
folder.

The project needs the installed `signoff` command (the sign-off), the four
tools named in tools/README.rst, which also says which tool runs each step,
OpenROAD (the top's final extraction, the flat checks' extraction and the
pictures), KLayout (the GDS stream), Verilator, and rumur for
`make model`.
