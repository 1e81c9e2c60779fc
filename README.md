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

![Assembled block, layout runs 022 (quadrant) and 027 (top): 256x128 macros orange, 128x64 staging macros magenta, quadrant cells green and top cells blue as placement density](doc/layout/assembled.png)

The quadrant is **signed off**. The top is **not signed off**: its whole
sign-off run on its current layout ended in **SIGNOFF OPEN**, open only on
the throughput goal that signoff/pending lists; every other check passed.
Commit 3480839 mended the write buffer's merge owner: a read could wait
without bound for a partial load-return write queued behind the merge of
a write that was not urgent (runs/016-merge-owner.rst, review row W-1).
Both levels were laid out again from that RTL. The quadrant is layout run
022. The top is layout run 027, whose final stage (commit a1219ad) places
the quadrants' clocks by a latency table by pin transition, so that flat
timing across both levels passes (runs/017-flat-reference.rst). On those
layouts:

- the quadrant's whole sign-off run (commit e3e07f5) ended in SIGNOFF PASS
  with 28 checks: setup +11.2 ps, hold +8.9 ps, 127.41 mW, static drop
  0.74%. Its bench, mutant and coverage checks passed again at commit
  f1faf54 with the three merge cases (mutants 100%, 30 of 30);
- the top's whole sign-off run (`signoff run signoff/hailstone_rf.toml -j 4
  --record` at commit a1219ad, with `patience = 3`, 7 h here) ended in
  SIGNOFF OPEN: 28 checks passed, and goals is open on `bench_ipc_milli`
  999 against 1000 alone. Setup +1.8 ps, hold +12.6 ps, drc (594 of
  2,968 windows), lvs, routing, ir (1.63% static drop against 2%), power
  (595.51 mW with each quadrant at its own run's 127.4 mW), levels, mutants
  (96.7%, control 95%), coverage (lines 99.9%, branches 99.6%), and the
  clocks, sdc, constrained and exceptions checks, whose three timing
  audits at SS ran one after another for 89 to 103 minutes each. The run
  wrote its figures to runs/signoff.csv. The same four checks also passed
  on layout run 024 in a partial run at cb0a176;
- flat timing across both levels passes in every mode and corner on runs
  022 and 027 (func at SS +3.2 ps, hold +8.9 ps at FF), and the port
  register clocks are within 17.7 ps of the mean against 41.7 ps
  (`make flat-timing check-port-clocks` at a1219ad);
- the project's other checks pass on runs 022 and 027 at a1219ad, `make
  check-ir-split` among them (quadrant 0.74% and top 1.63%, 2.37%
  together against 3%);
- the throughput goal stays open at 999 against 1000 (signoff/pending).

## Targets and measured results

The figures are from layout runs 022 (quadrant) and 027 (top) of the
mended RTL, built by `make quad top` at commit a1219ad, except where a row
names run 024, the top's previous layout of the same RTL; the project's
own checks ran at a1219ad, and the sign-off runs are named in the rows. Run names refer to runs/runs.rst.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup at SS, main clock | 833 ps, 5% OCV, 25 ps uncertainty | flow: quadrant +13.1 ps, top +3.3 ps; sign-off: quadrant +11.2 ps, top +1.8 ps (whole runs) | runs 022, 027 | met at each level and flat |
| hold at SS and FF, every mode | 8 ps uncertainty | flow: quadrant +8.9 ps, top +12.6 ps; sign-off: quadrant +8.9 ps, top +12.6 ps (whole runs) | runs 022, 027 | met |
| port buffers, slew, capacitance | a buffer at each port, the kit's limits | sign-off's electrical check: quadrant 19 of 19, top 19 of 19 | runs 022, 027 | met |
| flat timing across both levels | every mode, SS and FF | every session passes: setup +3.2 ps at SS (func and mbist), hold +8.9 ps at FF, shift passes | `make flat-timing` at a1219ad on runs 022 and 027 | met |
| port register skew | within 5% of the period or 30 ps of the mean | worst 17.1 ps at SS and 17.7 ps at FF against 41.7 ps | `make check-port-clocks` at a1219ad on runs 022 and 027 | met |
| functional SRAM paths | at least +40 ps at SS with collars | quadrant +74.9 ps in, +82.8 ps out; staging macros +261.1 ps in, +101.4 ps out | `make check-sram` at a1219ad on runs 022 and 027 | met |
| static IR drop | 1.0% quadrant, 2.0% top, 3% in all | quadrant 0.71% (VDD) and 0.74% (VSS); top 1.63%; 2.37% together against 3% (`make check-ir-split`) | whole runs on 022 and 027; `make check-ir-split` | met |
| router DRC, antennas | none | 0 and 0 at both levels | `make check-routed` at a1219ad on runs 022 and 027 | met |
| DRC and LVS (kit deck) | nothing beyond a stock block | drc and lvs pass at both levels (top: drc 3 of 3 on 594 of 2,968 windows, lvs 7 of 7) | whole sign-off runs on 022 and 027 | met |
| throughput | `bench_ipc_milli` at least 1000 | 999 (q0 1998, q1 1999, q2 2000, q3 1999 in 2,000 cycles); least 997 over seeds 1 to 9; 665 at two collectors and two warps (`make bench-collectors`) | bench at commit 8fe9dd0 | **open**, after the attempts listed in signoff/pending |
| quadrant size | about 72,000 cells, at most 144,000 | 71,087 synthesized (sign-off's count) | synthesis at 3480839 | met |
| SLVT share | at most 32% of cells | final: quadrant 14.0%, top 30.0%, assembled 15.7%; placed: quadrant 8.6%, top 31.9% | `make check-targets` and `make check-floorplan` at a1219ad on runs 022 and 027 | met |
| utilization | partitions start at 63% | 62.9% at the floorplan, 71% final | run 022 | met |
| outline | near-square, channels at most 10 um; the frozen outlines | die 554.688 x 527.040 um (292,343 um2 against 292,400), quadrant 51,060 um2 against 51,100, channels 8.64 um | floorplan | met |
| scan | 16 chains a quadrant and 8 at the top, within 10% | quadrant 1,019 to 1,026 flops (0.7% apart), top 1,047 to 1,050 (0.3%); every chain shifts on both final netlists; the four-state run of the final netlists passes | `make scan-shift four-state-netlist` at a1219ad on runs 022 and 027 | met |
| equivalence | last netlist equal to the RTL, scan off | equal at both levels | `make equiv` at a1219ad on runs 022 and 027 | met |
| memory test | every fault caught and named by index | 72 of 72 in RTL simulation; the staging faults 64 to 71 again after the input registers | `make bist-sweep` at dce2b66 (the mend does not touch the BIST paths) | met in RTL simulation |
| mutants and coverage | 90% of lines and branches | quadrant: lines and branches 100%, mutants 100% (30 of 30) at f1faf54, where the `merge_owner_alu` case kills the last survivor, entry 1's registered waiting bit held at 1 (476 cycles against a bound of 12 with it, 9 cycles on the RTL); top: mutants 96.7% (control 95%), lines 99.9%, branches 99.6% | quadrant: `--only lock,design,bench,mutants,coverage` at f1faf54; top: its whole run at a1219ad | met |

## What is closed and what is open

Closed: the specification and its revision (doc/plan.rst, doc/interface.rst)
with the review rows RV-1 to RV-3 and W-1 (doc/design_review.rst); the
Murphi models of the revised pipeline, with the bare ready test built as a
variant that must fail; the RTL with the mended merge owner; the testbench
with the allocation and collector choice checks in every quadrant, the
issue-cycle, staging and merge-wait cases, a two-collector quadrant bench
(`make bench-quad`) and runs at two and three collectors
(`make bench-collectors`); the constraints of the three modes; the
full-size flow of both levels (SRAM clock pins on register-tree leaves at
both levels, OpenROAD's extraction in both final stages, every mode at SS
and FF with each corner's own budgets' reference register, ECO rounds that
also buffer bare ports, give a missing output port the stronger port
buffer and repair slew and capacitance, the quadrants' registers clocked
with the top's own, and the top's threshold step); the port clocks across
both levels; the hand-off views (`make views`), the budget table
(`make budgets`), the scan table (`make scan-table`) and
doc/integration.rst; and the project's own checks, each seen to fail on a
bad input.

Open, each a row in signoff/pending with its figure and cause:

- the throughput goal, 999 against 1000, after three kinds of attempt; a
  read that waits for a partial write needs four accesses to one bank, and
  closing the last slots needs forwarding from the write buffer or a faster
  merge, outside the specified pipeline.

Also open: CI's aim of 30 minutes, with no pending row since no limit
names it. CI took 1977 s alone and 43 min 46 s beside a sign-off run
(runs/release-1.0.rst); its layout lane, the quadrant and then the top
that reads the quadrant's views, takes about 33 minutes at the pinned 8
threads. No clean-clone `make signoff` has been run on this RTL.

## Release 1.0

Release 1.0 is the tag `release-1.0`: one `make signoff THREADS=8` of
commit a5ad16c in an empty clone (runs/release-1.0.rst), on the RTL before
the mended merge owner. The quadrant passed its plain run and its run with
the release bars (29 checks each); the top's run ended in SIGNOFF OPEN on
the throughput goal alone, with 29 checks passed; the project's own checks
passed but for the top's placed SLVT share (32.6%), which the layout of
the mended RTL meets (31.9%).

## Building and testing

The test command is `make ci` (which `.ci/run` calls). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels
and the quadrant's own benches (`make bench-quad`, the two-collector
bench among them) beside the full-size flow of both levels (synthesis,
layout through detailed routing to GDS), and then, four at a time, the early sign-off
checks on both placed databases, a check that fails on a router violation
or negative slack in the flow's final report that signoff/pending doesn't
name, the equivalence check of the routed netlists, and the project's
floorplan, four-state, scan shift, SRAM path, flat timing, port clock and
final target checks. Flat timing may miss setup there only while
signoff/pending lists it. CI closes with a line of passed and failed steps.

`make signoff` rebuilds both levels and runs the whole sign-off of each and
the project's own checks; it runs outside CI. The quadrant's run comes
first, since the top's levels check and its power (each quadrant counts
with its own run's power) read it under build/signoff; on this machine the
two runs take 1.3 to 2.7 hours and, with the top's three timing audits
one after another at 85 to 103 minutes each, about seven hours. `make signoff-quad`,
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
