Runs 022 to 024: the write buffer's merge owner, laid out again
==============================================================

A read could wait without bound for a partial load-return write. Bank 0 was
read in every cycle by a stream of three-source instructions, a partial load
to R852 (bank 0) was followed by one to R974 (bank 2), and a read of R974
was dispatched. Only the merge owner makes its merge read, and the owner was
the oldest eligible partial entry, urgent or not. The entry of R852 had no
reader, so its merge read was not urgent and never got bank 0 from the
reads, and the urgent entry of R974 never became owner. Commit 3480839
chooses the owner among urgent partial entries first, and lets an eligible
urgent entry take over from an owner that is not urgent and whose merge
read has not been granted. The urgency that the choice reads is registered
(the waiting bits and the full ports), so no late input reaches the
arbiters' candidate paths.

Tests
-----

Two cases were written from the fault report by someone other than the
RTL's author, and each was run on the write buffer before and after the
mend, in the simulator and in Verilator:

=============================================  ====================  ===========  =====
case                                           before                after        bound
=============================================  ====================  ===========  =====
``merge_wait`` (top, bank 0 read every cycle)  475 cycles, ERROR     9 cycles     12
``merge_wait_alu`` (the same, an ALU write)    475 cycles, ERROR     9 cycles     12
``hrf_quad_pair_tb``, no older partial load    5 cycles              5 cycles     12
the same, one older partial load to bank 0     22 cycles, ERROR      9 cycles     12
the same, two older partial loads to bank 0    33 cycles, ERROR      9 cycles     12
=============================================  ====================  ===========  =====

Before the mend the read of ``merge_wait`` left only after the stream ended.
The case runs at the end of the bench run ``returns``, since the sign-off
command takes at most twelve runs of a bench (its design check failed on a
thirteenth, ``+test=merge_wait``, in the top's first partial run); run alone
it gives the same figures. ``merge_wait_alu`` followed the quadrant's
mutation run below: it waits for a partial ALU writeback in entry 0 behind
the same non-urgent load, and fails on the surviving mutant with entry 0's
waiting bit stuck at 0 (475 cycles) as on the write buffer before the mend.
The bound is the merge read, full write and the read itself each yielding
once to a read. The set-up of ``merge_wait`` checks at the ports that the
stream kept bank 0 busy (203 descriptors in 600 cycles; a run with the
stream thinned to one descriptor in four cycles fails at 150), and the
two-collector bench checks port 0 and bank 0 with the quadrant's own
enables, so it runs at its own ports and outside the sign-off benches. Every
other bench run keeps its verdict; the workload still fails its
``ipc_min=1000`` bar at 999.

The throughput workload on the mended RTL:

==========================================  ==========  ==========
figure                                      before      after
==========================================  ==========  ==========
``ipc_milli``, seed 1                       999         999
least over seeds 1 to 9                     997         997
slots lost over seeds 1 to 9                41          42
the same at an ALU latency of 6 (trial)     40, least   37, least
                                            998         998
==========================================  ==========  ==========

The latency-6 rows come from a copy of the testbench with that one constant
changed, which is not kept.

Layout run 022
--------------

``make quad top`` at commit e3e07f5 (8 threads, 34 minutes). The quadrant
closes as before, but the top does not:

================================================  ==============  ===============
figure                                            hrf_quad        hailstone_rf
================================================  ==============  ===============
synthesized cells                                 71,772          17,011
final stage: setup / hold                         +13.1 / +8.9    -0.5 / +12.6
router violations, antennas                       0, 0            0, 0
SLVT share of the final cells                     14.0 %          30.0 %
================================================  ==============  ===============

The top's two misses were ``l1_ret_valid`` into the clock gate of an L1
return buffer slice (nine cells and the gate's 39.8 ps setup in 174 ps)
and ``u_quad0/opnd_data[1124]`` through its BUFx4 port buffer to the pin,
each -0.5 ps. The ECO rounds stopped there: the repair does not touch the
port buffers of the pin stage, and the enable path has nothing left to
size. ``make flat-timing`` failed by 5.6 ps at 28 endpoints in func and
mbist at SS, all return inputs into the L1 and SFU input buffers:

.. code-block:: text

   func_slow: FAIL setup WNS -5.6 ps at 28 endpoints
       setup into the quadrants: worst slack 7.8 ps
       setup out of the quadrants: worst slack 6.2 ps

Flat timing takes its budgets from a quadrant register at 528.2 ps; the top
alone from one of its own at 523.2 ps.

Layout run 023 (trial, not kept)
--------------------------------

The final stage put a BUFx4 in front of the clock pin of each return
input buffer clock gate whose enable or data inputs missed 10 ps, and whose
launched paths and hold allowed it (32 gates). The cell delays the gate by
27 to 30 ps at SS, more than the 24 to 33 ps of hold that the data inputs
had, so the hold repair put delay back on those inputs. After the first
round the top was at -13.0 ps (TNS -2085 ps), and it ended at -0.2 ps on
the same return data inputs.

Layout run 024
--------------

Commit 514f5a3 gives an output port that still misses 5 ps after a round
of repair the stronger port buffer (BUFx6f). In the second round 19
operand ports got it, and the top's final stage ended at +0.7 ps setup and
+12.6 ps hold, with 0 router violations and 30.0 % SLVT. Flat timing still
misses on the return inputs, by 5.1 ps at 31 endpoints; hold, FF, shift
and the port clocks pass. The miss is in signoff/pending as
``flat-timing-hailstone_rf``, with the attempts above.

Quadrant sign-off
-----------------

``signoff run signoff/hrf_quad.toml -j 4 --record`` at commit e3e07f5 on
layout run 022 took 2 h 40 min beside the top's layout and checks:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1620 s
   PASS  coverage     3 of 3 items passed, 2371 s
   PASS  slack        54 of 54 items passed, 2465 s
   PASS  ir           2 of 2 items passed, 4704 s
   PASS  gatesim      24 of 24 items passed, 6221 s
   PASS  drc          3 of 3 items passed, 6874 s
   PASS  mutants      2 of 2 items passed, 7177 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): rtl/hrf_quad_wbuf.sv:260: bit 1 of the value after 'if (!reset_n) begin' stuck at 1, ...
           note: survivor 30 (all): rtl/hrf_quad_wbuf.sv:226: u_wbuf.waiting_now[0] stuck at 0 in 'waiting_now | ...', ...
   PASS  sdc          29 of 29 items passed, 9629 s
   figures: ... power_mw=127.41 period_ns=0.833 setup_slack_ns=0.011196 hold_slack_ns=0.008874 ...
   SIGNOFF PASS hrf_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the figures to runs/signoff.csv. Setup is +11.2 ps (+25.9 ps on the layout
of release 1.0), hold +8.9 ps, static drop 0.71% on VDD and 0.74% on VSS.
Both survivors are in the new registered waiting bits. Survivor 30 left
entry 0, the first ALU entry, out of the owner's urgency, which no case
tested, since both waited-for writes of ``merge_wait`` are load returns;
the ``merge_wait_alu`` case now kills it. ``--only
lock,design,bench,mutants,coverage`` at commit a9cab0a, with that case,
passed all five: mutants 96.7%, lines and branches 100%. Survivor 22 was
first read as entry 1's waiting bit set in reset only, and taken as
equivalent without a proof. That reading was wrong: the mutation holds
the register's input at 1 (``waiting_now[1]`` is 1 after every edge), so
entry 1 counts as urgent for the merge ownership whenever it is partial.
As the owner of a merge in a bank that reads keep busy, it then never
hands ownership to an entry that a read waits for, which is the failure
of review row W-1 with the owner on the ALU port. The
``merge_owner_alu`` case (run ``returns``) makes that owner: a full
write to R856 holds entry 0, the partial write to R852 a cycle later
fills entry 1, and the load to R974 is waited for. The read of R974
left 9 cycles after its dispatch in both simulators, and 476 cycles,
after the stream ended, with ``waiting_now[1]`` held at 1 in a copy of
the RTL (Verilator). ``signoff run signoff/hrf_quad.toml --only
lock,design,bench,mutants,coverage -j 4`` at commit f1faf54 passed all
five in 8 min 14 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 494 s
   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   22,all,caught,test=returns,"rtl/hrf_quad_wbuf.sv:260: bit 1 of the value after 'if (!reset_n) begin' stuck at 1, ..."
   SIGNOFF PARTIAL hrf_quad (not signed off): 5 passed; ...

The quadrant's whole run read the bench before ``merge_wait`` and
``merge_wait_alu`` joined the ``returns`` run (commits 8fe9dd0 and
a9cab0a); its RTL, GDS and constraints are those of HEAD.

Top sign-off, partial
---------------------

``signoff run signoff/hailstone_rf.toml --only
lock,design,size,structure,placement,crossings,equiv,grid,lvs,macros,bench,rtl,gatesim,parasitics,electrical,slack,corners,clocks,power,ir,routing,antenna,constrained,levels,goals,record
--record -j 4`` at commit 8fe9dd0 on layout run 024, beside the
quadrant's runs. A first start at commit 2520cdd failed its design check
at once on the thirteenth bench run (``bench/runs: 13 runs (at most
12)``) and was stopped. The second was stopped after 1 h 54 min, before
the landing, while the func audit that the clocks and constrained checks
need was running alone; the ir check's VSS analysis and the routing
check's last tile were queued behind it. Nothing had failed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 588 s
   PASS  power        4 of 4 items passed, 4037 s
           note: each hrf_quad counts with the 127.4 mW of its own run
   PASS  electrical   19 of 19 items passed, 5365 s
   PASS  slack        54 of 54 items passed, 5365 s
   PASS  lvs          7 of 7 items passed, 5962 s
   PASS  macros       11 of 11 items passed, 5974 s

with lock, size, structure, placement, crossings, grid, rtl, parasitics
and corners passing too (18 in all) and antenna not applicable. The
worst setup in its reports is +0.7 ps at SS (func and mbist) and the worst
hold +12.6 ps at FF, as the flow's final stage gave. The VDD analysis of
the ir check read a worst drop of 1.17%; the check itself did not finish,
so no IR figure of the top is judged on this layout, and ``make
check-ir-split`` was not run. No figures were recorded, since a run writes
them at its end, so runs/signoff.csv still holds the top's figures of
release 1.0.

Top sign-off, whole run
-----------------------

``signoff run signoff/hailstone_rf.toml -j 4 --record --out
build/signoff/hailstone_rf`` at commit 60e731a on layout run 024, with the
quadrant's whole run above under build/signoff/hrf_quad, took 5 h 30 min
beside the final-stage runs of runs/017-flat-reference.rst and a partial
sign-off run of layout run 027:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  lvs          7 of 7 items passed, 4608 s
   PASS  slack        54 of 54 items passed, 6322 s
   PASS  drc          3 of 3 items passed, 12586 s
   PASS  power        4 of 4 items passed, 13963 s
   PASS  ir           2 of 2 items passed, 15315 s
   ERROR sdc          0 of 1 items passed, 19003 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 19003 s
   ERROR clocks       0 of 1 items passed, 19003 s
   ERROR constrained  0 of 1 items passed, 19003 s
   PASS  routing      6 of 6 items passed, 19570 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_ipc_milli: 999 (at least 1000) [open: ...]
   figures: ... power_mw=595.15 period_ns=0.833 setup_slack_ns=0.000738 hold_slack_ns=0.012602
   SIGNOFF FAIL hailstone_rf (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The four failed checks read one timing audit of func at SS, which is
single-threaded and was stopped at the tool's 60-minute time-out with
75,408 of its rows written; the audits of mbist and shift at SS also ran
for an hour each. Nothing in the design was judged wrong by them.
Commit e423ee4 sets ``patience = 3`` in signoff/hailstone_rf.toml, which
the command's help gives for a large design; the four checks have not run
again. The other 24 checks pass: setup +0.7 ps and hold +12.6 ps, drc on
594 of 2,968 windows, lvs, routing, ir (worst static drop 1.63% against
the top's 2%), power 595.15 mW with each quadrant at its own run's
127.4 mW, levels (the quadrant's run is a PASS on the same GDS and RTL),
mutants 96.7% (control 95%; survivors 2, a staging write-data clock gate
enable stuck at 1, and 106 in the BIST element order), coverage (lines
99.9%, branches 99.6%; the one line not covered is
rtl/hrf_mbist_controller.sv:155). The run wrote its 14 figures to
runs/signoff.csv. ``make check-ir-split`` then passed: 0.74% in the
quadrant and 1.63% at the top, 2.37% together against 3%.

The four audit checks with the tripled time-out
-----------------------------------------------

``signoff run signoff/hailstone_rf.toml --only
clocks,sdc,constrained,exceptions -j 3 --out build/partial-audits`` at
commit cb0a176 (``patience = 3``) on layout run 024 took 5 h 21 min,
beside the top's whole run on layout run 027. The nine timing sessions
took about 40 minutes; then the audits of func, mbist and shift at SS ran
one after another, 92, 85 and about 99 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 19227 s
   PASS  clocks       21 of 21 items passed, 19228 s
   PASS  constrained  26 of 26 items passed, 19231 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          30 of 30 items passed, 19258 s
   figures: timed_endpoints=96440 exceptions=18 excepted_endpoints=340 max_delays_ns=0.833
   SIGNOFF PARTIAL hailstone_rf (not signed off): 4 passed; not run: ...

With the whole run's other 24 checks, every check of layout run 024
passed but the throughput goal, in two runs and not in one.

Not run on layouts 022 and 024
------------------------------

A whole top run with the tripled time-out (the top's layout is now run
027, runs/017-flat-reference.rst), and a clean-clone ``make signoff``.

