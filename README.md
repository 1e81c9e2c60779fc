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

![Placed top level: four quadrants at the corners and the spine](doc/layout/hailstone_rf.png)

The design is **not signed off**. Both levels are placed and globally routed
at full size; clock trees, detailed routing, GDS and the whole sign-off run
are still open (see below).

## Targets and measured results

Figures are from layout run 006 (commit 6a7dab4, RTL of eef2877) unless the
run says otherwise. Timing before the clock tree uses ideal clocks, so hold is before
hold repair. Run names refer to runs/runs.rst.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at SS, main clock | 833 ps, 5% OCV, 25 ps uncertainty | quadrant worst +61.5 ps placed, +60.7 ps at global route; top +18.7 ps placed, +49.9 ps at global route; TNS 0 | run 006 | open: no clock tree or extraction yet |
| hold at SS and FF | 8 ps uncertainty | -9.3 ps (quadrant), -5.4 ps (top), ideal clocks, before hold repair | run 006 | open |
| functional SRAM paths | at least +40 ps at SS with collars | quadrant +111.6 ps in, +98.2 ps out; staging macros +86.4 ps in, +107.5 ps out (global route, ideal clocks) | run 006 | met at global route, not yet signed |
| throughput | `bench_ipc_milli` at least 1000 | 985 (986 before the bench fixed its random draw order) | workload run at commit 28975ee | **open**, listed in signoff/pending |
| quadrant size | about 72,000 cells, at most 144,000 | 71,684 synthesized at COLLECTORS = 4 | synthesis eef2877 | met |
| top size | about 25,000 cells, at most 50,000 | 15,607 synthesized | run 006 | met |
| SLVT share | at most 32% of cells | 10.5% (quadrant), 10.2% (top) | run 006 | met |
| utilization | partitions start at 63% | 62.9% at the floorplan, 68% placed | run 006 | met |
| outline | near-square, channels at most 10 um | die 554.688 x 527.040 um, quadrants 196.992 x 259.200 um, channels 8.64 um | floorplan | met |
| scan | 16 chains a quadrant and 8 at the top, within 10% | 1,018 to 1,025 flops (0.7%), 963 to 965 flops (0.2%) | make check-floorplan | met |
| memory test | every fault caught and named by index | 72 of 72 | runs/bist_sweep.rst | met in RTL simulation |
| static IR drop | 1.0% quadrant, 2.0% top | not measured | | open |
| ordering protocol | model-checked | both Murphi models pass | model/README.rst | met at the reduced size stated there |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | CI | met |
| coverage | 90% of lines and branches | quadrant 100% and 100%, top 99.8% and 99.6% | sign-off coverage at commit b2b412b | met, not yet in CI |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst) and the review
table (doc/design_review.rst); the Murphi models of the port protocol and the
pipeline; the RTL of both levels; the self-checking testbench with 12 runs,
which passes at both levels in the sign-off command together with its mutants;
the constraints of the three modes at both levels; synthesis, floorplan,
power grid, pins, scan swap and stitch, placement and global route at both
levels at full size; the early sign-off checks (constraints, exceptions, taps)
on both placed levels; the floorplan and scan check.

Open: clock trees, hold repair, detailed routing, GDS and the whole sign-off
run at both levels; flat timing across the levels; coverage in CI (it passes, and
joins CI at RTL freeze); the scan shift simulation through every chain; the IR-drop
split; the equivalence check of the last netlist; and the throughput goal,
which measures 985 against 1000. Each open sign-off item is a row in
signoff/pending with its figure and cause.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off
command's lock, design, bench and mutant checks at both levels, synthesis and
layout of both levels to placement, the early sign-off checks on both placed
databases, and the floorplan and scan check, and closes with a line of passed
and failed steps. It takes about 20 minutes on 8 threads.

Other targets: `make synth`, `make quad` (quadrant to placement and its views),
`make top`, `make bench` (every bench run in the simulator and in Verilator),
`make bist-sweep`, `make model` (the Murphi models, outside CI),
`make check-floorplan`, `make layout-pictures`. Results go to build/, which may
be a link to a cache folder.

The project needs the installed `signoff` command (the sign-off), the four
tools named in tools/README.rst, which also says which tool runs each step,
OpenROAD for the pictures, Verilator, and rumur for `make model`.
