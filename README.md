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

![Assembled block, layout runs 015 and 018: 256x128 macros orange, 128x64 staging macros magenta, quadrant cells green and top cells blue as placement density](doc/layout/assembled.png)

The block is **not signed off**, because the top is not. Release 1.0 is
one `make signoff THREADS=8` from a clean clone of commit a5ad16c
(runs/release-1.0.rst):

- the quadrant's run ended in SIGNOFF PASS with 29 checks, and its run
  with the release bars on the same build in SIGNOFF PASS with 29 checks:
  the quadrant is signed off;
- the top's run ended in SIGNOFF OPEN: 29 checks passed (setup +8.2 ps,
  hold +12.7 ps, DRC, LVS, IR, power at 590.33 mW and its record among
  them), and the throughput goal is open at 999 against 1000 after three
  kinds of attempt (signoff/pending);
- the top's placed threshold mix is open too, at 32.6% SLVT against 32%
  after three attempts (the final databases hold 30.0%); the project's
  floorplan check fails on it, so `make signoff` fails (exit status 2);
  every other own check passed in that run.

A second clean clone of a5ad16c rebuilt the same final DEFs byte for byte
and passed CI (19 of 19 steps). See the table, "What is closed and what is
open" and signoff/pending.

Both levels go from the revised RTL to GDS at full size, with clock trees,
hold repair in every mode, detailed routing, ECO rounds on the extracted
layout and the assembled top GDS. The RTL was frozen again at commit
3c23eb9 after two changes that the first full pass called for
(runs/rtl_freeze.rst): a collector takes a new descriptor in its own issue
cycle, and every staging macro input comes from a register beside its
macro. The outlines are unchanged: the quadrant is 196.992 x 259.200 um
(51,060 um2, 62.9% at the floorplan) and the die 554.688 x 527.040 um
(292,343 um2).

## Targets and measured results

The figures are from the layouts of layout runs 015 (quadrant) and 018
(top): RTL of 3c23eb9, flow of commit dfd67ae, 8 threads. Release 1.0
rebuilt them from a clean clone of commit a5ad16c inside one
`make signoff`, and its sign-off runs gave the same figures (record check
passed at both levels against runs/signoff.csv); the project's own checks
below are those of that `make signoff` (runs/release-1.0.rst), and
equal those of the CI run in a second clean clone of a5ad16c, which
rebuilt the same DEFs. Commits after a5ad16c change only the README
and records under runs/. Run names refer to runs/runs.rst; sign-off
figures name their run.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at SS, main clock | 833 ps, 5% OCV, 25 ps uncertainty | flow: quadrant +24.9 ps, top +5.7 ps; sign-off: quadrant +25.9 ps (run 015), top +8.2 ps (run 018) | runs 015, 018 | met |
| hold at SS and FF, every mode | 8 ps uncertainty | flow: quadrant +8.4 ps, top +12.7 ps at FF; sign-off: quadrant +8.4 ps, top +12.7 ps | runs 015, 018 | met |
| port buffers, slew, capacitance | a buffer at each port, the kit's limits | sign-off's electrical check, 19 of 19 items at each level | runs 015, 018 | met |
| flat timing across both levels | every mode, SS and FF | setup +3.0 ps at SS, hold +8.4 ps at FF, in every mode (runs/flat_timing.rst) | `make flat-timing` on runs 015 and 018 | met (was -31.3 ps on run 015) |
| port register skew | within 5% of the period or 30 ps of the mean | worst 19.5 ps at SS and 18.3 ps at FF against 41.7 ps | `make check-port-clocks` on runs 015 and 018 | met (was 45.9 ps on run 015) |
| functional SRAM paths | at least +40 ps at SS with collars | quadrant +66.9 ps in, +58.6 ps out; staging macros +231.4 ps in, +82.0 ps out | `make check-sram` on runs 015 and 018 | met |
| static IR drop | 1.0% quadrant, 2.0% top, 3% in all | quadrant 0.68% (VDD) and 0.61% (VSS); top 1.50% and 1.63%; 2.317% for both levels together | sign-off runs on 015 and 018, `make check-ir-split` | met |
| router DRC, antennas | none | 0 and 0 at both levels | `make check-routed` on runs 015 and 018 | met |
| DRC and LVS (kit deck) | nothing beyond a stock block | sign-off's drc and lvs pass at both levels | sign-off runs on 015 and 018 | met |
| throughput | `bench_ipc_milli` at least 1000 | 999 (q0 1998, q1 1999, q2 2000, q3 1999 in 2,000 cycles); 665 at two collectors and two warps | bench at commit 7e73a5a | **open**, after the attempts listed in signoff/pending |
| quadrant size | about 72,000 cells, at most 144,000 | 71,320 synthesized | synthesis at 3c23eb9 | met |
| SLVT share | at most 32% of cells | final: quadrant 15.4%, top 30.0%, assembled 16.9%; the top's placed design 32.6% | `make check-targets` and `make check-floorplan` on runs 015 and 018; runs 020 and 021 met 31.0% placed but failed flat timing (-6.5 and -2.3 ps) | met at final, **open** at placement |
| utilization | partitions start at 63% | 62.9% at the floorplan, 70.25% final | runs 015 | met |
| outline | near-square, channels at most 10 um; the frozen outlines | die 554.688 x 527.040 um (292,343 um2 against 292,400), quadrant 51,060 um2 against 51,100, channels 8.64 um | floorplan | met |
| scan | 16 chains a quadrant and 8 at the top, within 10% | quadrant 1,014 to 1,019 flops (0.5% apart), top 1,047 to 1,050 (0.3%); every chain shifts on both final netlists; the four-state run of the final netlists passes | `make scan-shift four-state-netlist` on runs 015 and 018 | met |
| equivalence | last netlist equal to the RTL, scan off | equal at both levels | `make equiv` on runs 015 and 018 | met |
| memory test | every fault caught and named by index | 72 of 72 in RTL simulation; the staging faults 64 to 71 again after the input registers | `make bist-sweep` at dce2b66 | met in RTL simulation |
| mutants and coverage | 90% of lines and branches | quadrant: lines and branches 100%, mutants 96.7% with one survivor at run 015, and 100% at commits 8a5ee16 and 6d6fade (release run) with the ordering run's new case (tests/cases/mutants/wbuf_older_readers.patch); top: coverage and mutants pass, survivors 2 and 106 proved equivalent (`make mutant-proofs`) | sign-off runs on 015 and 018 | met |

## What is closed and what is open

Closed: the specification and its revision (doc/plan.rst, doc/interface.rst)
with the review rows RV-1 to RV-3 (doc/design_review.rst); the Murphi models
of the revised pipeline, with the bare ready test built as a variant that
must fail; the revised RTL, frozen; the testbench with the allocation and
collector choice checks in every quadrant, the issue-cycle and staging
cases and runs at two and three collectors (`make bench-collectors`); the
constraints of the three modes; the full-size flow of both levels (SRAM
clock pins on register-tree leaves at both levels, OpenROAD's extraction in
both final stages, every mode at SS and FF with each corner's own budgets'
reference register, ECO rounds that also buffer bare ports and repair slew
and capacitance, the quadrants' registers clocked with the top's own, and
the top's threshold step); flat timing and the port clocks across both
levels (runs/015-quadrant-clocks.rst); the hand-off views (`make views`),
the budget table (`make budgets`), the scan table (`make scan-table`) and
doc/integration.rst; and the project's own checks, each seen to fail on a
bad input.

Open, each a row in signoff/pending with its figure and cause:

- the throughput goal, 999 against 1000, after three kinds of attempt; a
  read that waits for a partial write needs four accesses to one bank, and
  closing the last slots needs forwarding from the write buffer or a faster
  merge, outside the specified pipeline;
- the top's placed design at 32.6% SLVT (the final databases hold 30.0%),
  after three attempts (runs 014, 019 and 020). Run 020 met the placed
  share (31.0%) by returning 521 pin buffers to LVT at placement, but
  failed flat timing by 6.5 ps on the return data inputs, whose hold cells
  leave the top a few ps; run 021, the same with 8 ps of setup kept for
  flat timing, failed it by 2.3 ps on two endpoints, because flat timing
  counts the budgets from a quadrant's register about 7 ps later than the
  top's own reference (runs/015-quadrant-clocks.rst).

Also open, with no pending row since no limit names it: CI's aim of 30
minutes. CI passes, and took 1977 s alone and 43 min 46 s beside a
sign-off run (runs/release-1.0.rst); its layout lane, the quadrant and then
the top that reads the quadrant's views, takes about 33 minutes at the
pinned 8 threads.

## Release 1.0

Release 1.0 is the tag `release-1.0`, on the commit that records the run;
the run built commit a5ad16c, and later commits change only the README and
runs/. What was run (runs/release-1.0.rst): `make signoff THREADS=8` in an
empty clone on a replaced machine, with the locked limits beside it, so
that the lock check ran and passed at both levels; then the quadrant with
the release bars. The build took 34 minutes, the quadrant's run 1 h 39 min,
the top's 4 h 22 min, the own checks 15 minutes: 6 h 52 min in all.

- Signed off: `hrf_quad`, SIGNOFF PASS in the plain run and with the
  release bars (setup +25.9 ps, hold +8.4 ps, 126.16 mW, IR 0.68%,
  mutants and coverage 100%).
- Not signed off: `hailstone_rf`, SIGNOFF OPEN on the throughput goal
  (999 against 1000): each lost slot comes from a read that waits for a
  partial write, which needs four accesses to one bank; closing it needs
  forwarding from the write buffer or a faster merge, outside the
  specified pipeline.
- Open in the project's own checks: the top's placed SLVT share (32.6%
  against 32%); every other own check passed (flat timing, port clocks,
  SRAM paths, IR split, scan shift, four-state, equivalence, routed and
  final targets).
- Not run: the top with the release bars (about four and a half hours,
  too long to follow the top's plain run in one working session here, and
  too large in memory to run beside it); it would end in SIGNOFF FAIL on
  the open goal, since the release bars allow nothing open.

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels
beside the full-size flow of both levels (synthesis, layout through
detailed routing to GDS), and then, four at a time, the early sign-off
checks on both placed databases, a check that fails on a router violation
or negative slack in the flow's final report that signoff/pending doesn't
name, the equivalence check of the routed netlists, and the project's
floorplan, four-state, scan shift, SRAM path, flat timing, port clock and
final target checks. It closes with a line of passed and failed steps.

`make signoff` rebuilds both levels and runs the whole sign-off of each and
the project's own checks; it runs outside CI. The quadrant's run comes
first, since the top's levels check and its power (each quadrant counts
with its own run's power) read it under build/signoff; on this machine the
two runs take 1.3 to 2.3 hours and about four hours. `make signoff-quad`,
`make signoff-top` (which stops at once without the quadrant's run) and
`make signoff-checks` run the parts one at a time. `make release` then runs
each level with the release bars. Other targets: `make synth`,
`make quad` (quadrant to GDS and its views), `make top`, `make bench`,
`make bench-collectors`, `make bist-sweep`, `make model` (the Murphi
models, outside CI), `make mutant-proofs`, `make flat-timing`,
`make check-port-clocks`, `make check-targets`, `make views`,
`make budgets`, `make scan-table`, `make layout-pictures`. Results go to
build/, which may be a link to a cache folder.

The project needs the installed `signoff` command (the sign-off), the four
tools named in tools/README.rst, which also says which tool runs each step,
OpenROAD (both final stages' extraction, the flat checks and the
pictures), KLayout (the GDS stream), Verilator, sby with Yices for
`make mutant-proofs`, and rumur for `make model`.
