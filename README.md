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
size, with clock trees, hold repair in every mode, detailed routing, an ECO
stage on the extracted layout and the assembled top GDS. The quadrant's whole
sign-off run failed only two checks, both since fixed in the flow; the top
misses its share of the static IR drop, and its SRAM input margin is short.

The RTL is frozen at commit 271ae18 (runs/rtl_freeze.rst): the quadrant is
196.992 x 259.200 um (51,060 um2, 62.9% at the floorplan) and the die
554.688 x 527.040 um (292,343 um2).

## Targets and measured results

Layout figures are from layout run 008 (flow of commit a908fd8, RTL of
271ae18) unless the row names another run. Run 008's top was laid out from a
netlist synthesized against run 007's quadrant views; a clean rebuild at
commit 23f8fef, as CI makes it, synthesizes the top against run 008's views
and gives the figures in brackets. Sign-off figures come from the
whole runs named in the row. Run names refer to runs/runs.rst.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at SS, main clock | 833 ps, 5% OCV, 25 ps uncertainty | quadrant +28.3 ps, top +5.9 ps (+0.4 ps in the clean rebuild of CI at 23f8fef), TNS 0, on the extracted final layouts; sign-off slack passed at the quadrant (+14.3 ps) | run 008; quadrant whole run on run 007 | met in the flow, quadrant signed for slack |
| hold at SS and FF, every mode | 8 ps uncertainty | quadrant +8.8 ps, top +12.4 ps (+9.3 ps in the clean rebuild) (flow); sign-off +4.4 ps at the quadrant | run 008; quadrant whole run on run 007 | met |
| flat timing across both levels | every mode and corner | -25.6 ps setup at SS out of the quadrants, -6.2 ps hold at FF into them; shift passes | make flat-timing on run 008 | **open** |
| port register skew | within 5% of the period or 30 ps of the mean | one quadrant register at 44.3 ps in its whole run (cause fixed in run 008); flat, 4 groups up to 45.0 ps against 41.7 ps | quadrant whole run on run 007, make check-port-clocks on run 008 | **open** |
| functional SRAM paths | at least +40 ps at SS with collars | quadrant met; staging macros +8.7 ps in, +63.8 ps out | own check on run 008 | **open** at the top |
| static IR drop | 1.0% quadrant, 2.0% top | quadrant 0.579%; top 5.95% (VDD), 4.76% (VSS) | whole runs on run 007 | **open** at the top |
| router DRC | none | 0 at both levels | run 008 | met in the flow |
| throughput | `bench_ipc_milli` at least 1000 | 985 | workload run at commit 28975ee | **open**, listed in signoff/pending |
| quadrant size | about 72,000 cells, at most 144,000 | 71,668 synthesized | synthesis at 271ae18 | met |
| SLVT share | at most 32% of cells | 17.0% (quadrant), 17.4% (top) | own targets check on run 007 | met |
| utilization | partitions start at 63% | 62.9% at the floorplan, 70.2% final | run 008 | met |
| outline | near-square, channels at most 10 um | die 554.688 x 527.040 um, channels 8.64 um | floorplan | met |
| scan | 16 chains a quadrant and 8 at the top, within 10% | 1,018 to 1,025 and 964 flops; all 72 chains shift in simulation | own scan shift check | met |
| equivalence | last CI netlist equal to the RTL, scan off | equal at both levels | make equiv on run 008's netlists | met |
| memory test | every fault caught and named by index | 72 of 72 | runs/bist_sweep.rst | met in RTL simulation |
| mutants and coverage | 90% of lines and branches | pass; quadrant 100% and 100%, top 99.8% and 99.6% | CI | met |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models; the RTL of both levels,
now frozen; the self-checking testbench with its mutants and coverage; the
constraints of the three modes; the full-size flow of both levels from
synthesis to GDS (floorplan, grid, pins, scan swap and stitch, placement,
clock trees with the SRAM clock pins on the register tree, hold repair in
func and shift at SS and FF, detailed routing, an ECO stage, fillers, the
stream with the four quadrants merged into the top); the quadrant's views,
one corner a session; and the project's own checks (floorplan and scan,
four-state runs of the RTL and the final netlists, scan shift through all 72
chains, SRAM paths, equivalence, flat timing, port clocks, IR split and the
final targets), each seen to fail on a bad input.

The quadrant's whole sign-off run (recorded in runs/signoff.csv, on layout
run 007) passed 25 checks and failed two: electrical (bist_hold met logic
with no buffer) and clocks (one collar flop 44.3 ps from the port registers'
mean, with 110 ps of clock slew at TT). Both causes are fixed in run 008,
whose own whole run has not been made yet.

Open: the top's whole sign-off run (the run on layout run 007 was ended by
the machine running out of memory after its IR step; the run on layout run
008 was under way at this writing), the top's static IR drop, the top's SRAM
input margin, flat timing and port-register skew across the levels, and the
throughput goal. Each is a row in signoff/pending with its figure and cause.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
synthesis, the full-size flow of both levels through detailed routing to GDS,
the early sign-off checks on both placed databases, a check that fails on a
router violation or negative slack that signoff/pending doesn't name, the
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
OpenROAD and KLayout (pictures and the GDS stream), Verilator, and rumur for
`make model`.
