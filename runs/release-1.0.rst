Release 1.0: one make signoff from a clean checkout of a5ad16c
==============================================================

Commit a5ad16c was cloned into an empty folder under /var/cache on a
replaced machine (no earlier build, no cache) and built with::

   make signoff THREADS=8

which builds both levels, runs the whole sign-off of the quadrant and then
of the top, and then the project's own checks. The release bars followed
at the quadrant, and a second clean clone of the same commit ran CI. The
sign-off command was version 1.6. The runs are listed below with their
start and end, and each figure below names the run it comes from.

=========================================  ===============  ===============  ========
run                                        start (UTC)      end (UTC)        threads
=========================================  ===============  ===============  ========
build of both levels (in make signoff)     17:14            17:48            8
quadrant sign-off (in make signoff)        17:48            19:27            4
CI in a second clean clone                 17:48            18:32            8 + 4
quadrant with the release bars             19:27            20:56            4
``make views``                             19:28            19:32            4
top sign-off (in make signoff)             19:27            23:50            3
project's own checks (in make signoff)     after the top    see below        8
=========================================  ===============  ===============  ========

Build
-----

The build of both levels took 34 minutes: the quadrant's final DEF was
written at 17:26 and the top's GDS at 17:48. The CI clone, built
independently beside the quadrant's sign-off, wrote the same final DEFs
byte for byte (MD5 of both clones' files)::

   d2919e2b731748845f241626b83d2cdf  hailstone_rf/final/hailstone_rf.def
   1964c3f0609ca0efc855a27121d6f9cf  hrf_quad/final/hrf_quad.def

The flow's final reports give the same utilization as layout runs 015 and
018 (quadrant 70%, top 73%), and the sign-off figures below equal those of
the runs on layout runs 015 and 018 (runs/signoff.csv, whose record check
passes at both levels). The byte comparison against the DEFs of layout
runs 015 and 018 themselves was made in an earlier session, on a clean
build of this commit; those files went with the replaced machine, so this
session compared the two new clones with each other only.

Quadrant sign-off
-----------------

``signoff run signoff/hrf_quad.toml -j 4`` inside ``make signoff`` (1 h 39
min, beside CI for its first 44 minutes). The lock was compared this time
(the clone's parent held the locked limits), and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 1333 s
   PASS  coverage     3 of 3 items passed, 1427 s
   PASS  slack        54 of 54 items passed, 2259 s
   PASS  ir           2 of 2 items passed, 3247 s
   PASS  drc          3 of 3 items passed, 3873 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4098 s
   PASS  sdc          29 of 29 items passed, 5936 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... bench_ipc_milli=999 ... synth_cells=71304 die_area_um2=51060 ...
            power_mw=126.16 period_ns=0.833 setup_slack_ns=0.025913 hold_slack_ns=0.008407
   SIGNOFF PASS hrf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Further figures from its report: utilization 70.25%, IR drop 0.684%,
router violations 0, DRC violations 0, lines, branches, mutants and
control mutants 100%, clock skew 31.7 ps, port skew 16.7 ps. The
quadrant's goal is its own bench's throughput at the quadrant
(``1 of 1``); the top's goal of 1000 is judged at the top.

CI
--

``env HOME= .ci/run`` in the second clone, which has no locked limits
beside it, so that the lock check is not applicable there, as in CI
itself:

.. code-block:: text

   ci: quad synthesis passed (42 s)
   ci: quad layout passed (931 s)
   ci: top layout passed (1013 s)
   ci: flat timing passed (364 s)
   ci: 19 passed, 0 failed

It took 43 min 46 s, beside the quadrant's sign-off (16 threads on 15
cores). The earlier CI run alone took 1977 s; the aim of 30 minutes is
not met, since the layout lane alone (quadrant, then the top, which reads
the quadrant's views) takes about 33 minutes at the pinned 8 threads.

Views
-----

``make views`` on the clone's build passed in 3 min 42 s:

.. code-block:: text

   read-back: hailstone_rf linked, 45535 instances, 4 of hrf_quad
   read-back: hailstone_rf, 11118 signal pins alike in the netlist, LEF and Liberty; supply pins VDD:POWER, VSS:GROUND
   read-back: hrf_quad, 2786 signal pins alike in the netlist, LEF and Liberty; supply pins VDD:POWER, VSS:GROUND
   read-back: PASS
   views: PASS, in .../build/views

Quadrant with the release bars
------------------------------

``signoff run signoff/hrf_quad.toml --release -j 4 --out
build/release/hrf_quad`` on the same build, beside the top's sign-off
(1 h 28 min, 10.7 GB at most; the machine's used memory peaked at 40.4 GB
of 47 with both runs):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1054 s
   PASS  bench        15 of 15 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 3822 s
   PASS  mutants      2 of 2 items passed, 3969 s
   PASS  sdc          29 of 29 items passed, 5278 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=126.16 period_ns=0.833 setup_slack_ns=0.025913 hold_slack_ns=0.008407
   SIGNOFF PASS hrf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the plain run above.

Top sign-off
------------

``signoff run signoff/hailstone_rf.toml -j 3`` inside ``make signoff``,
with the quadrant's run of the same ``make signoff`` under build/signoff
(4 h 22 min; the timing audits of the three modes ran one after another
from about 21:00 to 23:40):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  bench        16 of 16 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 2490 s
   PASS  power        4 of 4 items passed, 3423 s
           note: each hrf_quad counts with the 126.2 mW of its own run
   PASS  ir           2 of 2 items passed, 4939 s
   PASS  electrical   19 of 19 items passed, 5146 s
   PASS  slack        54 of 54 items passed, 5147 s
   PASS  drc          3 of 3 items passed, 9788 s
           note: the deck ran on 594 of the die's 2968 windows; --seed draws others
   PASS  sdc          30 of 30 items passed, 15188 s
   PASS  routing      6 of 6 items passed, 15748 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_ipc_milli: 999 (at least 1000) [open: 999 against 1000 in the workload run ...]
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=590.33 period_ns=0.833 setup_slack_ns=0.008232 hold_slack_ns=0.012709
   SIGNOFF OPEN hailstone_rf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Further figures from its report: IR drop 1.63%, router and DRC violations
0, utilization 72.97%, clock skew 55.2 ps, port skew 37.2 ps. The only
miss is the throughput goal, which signoff/pending lists with its three
kinds of attempt. The record check now passes with the quadrants' power
counted (590.33 mW). Every figure equals the top's run at commit 6d6fade
except the record, which failed there on the old power figure
(runs/015-quadrant-clocks.rst, "Whole runs at commit 6d6fade").

The top was not run with the release bars. That run takes about four
and a half hours more, it cannot run beside this one in the machine's
memory (the top's run held about 20 GB, and the machine's used memory
peaked at 40.4 GB while the quadrant's release run ran beside it), and it
would end in SIGNOFF FAIL on the open goal, since the release bars allow
nothing open.

Project's own checks
--------------------

``make -k check-floorplan check-routed four-state four-state-netlist
scan-shift check-sram equiv flat-timing check-port-clocks check-ir-split
check-targets`` inside ``make signoff``, after the top's run (00:05 end).
Every one ran; all passed but the top's floorplan check:

.. code-block:: text

   floorplan check of hrf_quad: PASS
   FAIL vt: SLVT cells are 32.6% of the logic cells, over 32%
   floorplan check of hailstone_rf: FAIL (1 violations)
   routed check hrf_quad: PASS
   routed check hailstone_rf: PASS
   four-state run: PASS (.../build/checks/four_state/rtl/run.log)
   four-state run: PASS (.../build/checks/four_state/netlist/run.log)
   72 chains, 0 errors
   scan shift: PASS
   sram: worst setup slack of the SRAM inputs 66.9 ps at u_banks.g_macro[4].u_sram.u_macro/wd_in[123]
   sram: worst setup slack of the SRAM read data 58.6 ps at u_banks.g_macro[12].u_sram.u_macro/rd_out[23]
   sram: worst setup slack of the SRAM inputs 231.4 ps at g_stage[1].u_sram.u_macro/wdata_in[36]
   sram: worst setup slack of the SRAM read data 82.0 ps at g_stage[3].u_sram.u_macro/rdata_out[14]
   PASS: hrf_quad final equals the RTL
   PASS: hailstone_rf final equals the RTL
   func_slow: PASS ... setup worst slack 3.0 ps
   flat timing, final stage: PASS
   port clocks, final stage: PASS
   IR split: quadrant and top together 2.317% of 3.0%
   IR split: PASS
   vt: hailstone_rf SLVT 13656 of 45523 logic cells (30.0%), limit 32%
   targets, final stage: PASS
   make: *** [Makefile:39: signoff] Error 1
   rc=2

The floorplan FAIL is the pending row floorplan-vt-hailstone_rf (run 018's
placed design, three attempts in runs/015-quadrant-clocks.rst), and it
makes ``make signoff`` fail (exit status 2, make's code for a failed
target). The whole ``make signoff`` took 6 h 51 min 41 s.
