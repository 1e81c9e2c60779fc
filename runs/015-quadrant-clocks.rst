Runs 015 to 018: quadrant clocks against the top's own registers
==================================================================

RTL of 3c23eb9 throughout. The build folder of run 014 was lost with its
machine, so run 015 is a rebuild of commit ff71d7f from the committed
files alone, with 8 threads at every stage (run 014's quadrant final stage
ran on 5). Runs 016 to 018 lay out the top's final stage again on run
015's routed top, one change at a time; the quadrant is run 015's.

Run 015: the rebuild
--------------------

``make quad top`` from synthesis to both GDS took 28 minutes.

============================================  ====================  ====================
figure                                        quadrant              top
============================================  ====================  ====================
synthesized cells                             71,320                16,999
routed, before repair: setup SS / hold FF     +46.2 / -1.5 ps       -39.0 / +8.4 ps
final, after one ECO round: setup / hold      +24.9 / +8.4 ps       +0.7 / +12.7 ps
router violations, antennas                   0, 0                  0, 0
SRAM path check: inputs / read data           +66.9 / +58.6 ps      +231.4 / +82.0 ps
SLVT share of the final logic cells           15.4 %                30.0 %
============================================  ====================  ====================

The quadrant differs from run 014's in its ECO round alone (setup +24.9
against +6.1 ps), since its thread count does. ``make flat-timing
check-port-clocks`` on this pair gave what run 014 gave:

.. code-block:: text

   func_slow: FAIL setup WNS -31.3 ps at 143 endpoints
       setup WNS -31.3 ps, TNS -1107.5 ps, 143 endpoints violated
   func_slow: FAIL 34 misses, such as u_quad0 bist_cmp (input), top side:
       arrivals 436.7 to 436.7 ps lie up to 45.9 ps from the mean 482.6 ps, over 41.7 ps

(mbist the same, with 30 port register misses; FF and shift pass.)

Diagnosis
---------

The constraints count every port budget from the mean clock arrival of the
rising-edge registers. At the top alone that mean is the top's own registers
(8,397 at synthesis); flat, the quadrants' 65,260 make 89% of the 73,484.
The top's tree stage puts delay cells in front of each quadrant's clock
pin for as long as the quadrant's worst port setup improves, and here it
put one in front of ``u_quad0`` and ``u_quad1`` and two in front of
``u_quad2`` and ``u_quad3``. The quadrant's view step now writes the mean
clock latency of its registers from the clock pin (269.1 ps at SS over
16,315 registers), and the top's final stage adds it to each clock pin's
arrival. On run 015's final top that gives:

.. code-block:: text

   u_quad0 registers +20.3 ps from the top's mean of 449.8 ps (func_slow)
   u_quad1 registers +20.6 ps from the top's mean of 449.8 ps (func_slow)
   u_quad2 registers +47.5 ps from the top's mean of 449.8 ps (func_slow)
   u_quad3 registers +43.8 ps from the top's mean of 449.8 ps (func_slow)
   flat mean +29.3 ps from the top's mean (func_slow)

So the flat budgets start about 30 ps later than the top's, and every
input path into the top's own registers loses that much: the worst, as in
run 014, is ``l1_ret_valid`` into the return buffer's clock gate enables,
+0.7 ps at the top alone. The same offset puts the top's registers on the
return links 46 ps before the flat mean. The delay cells won the top alone
setup on the quadrants' inputs that flat timing takes back.

Run 016: quadrant registers within half a delay cell of the top's
------------------------------------------------------------------

Flow of commit dfd67ae without its port buffer change. In the final stage,
of the delay cell counts that put each quadrant's registers within 11.9 ps
(half a BUFx4 step and 1 ps) of the top's own mean at SS, the one that
leaves the better of the quadrant's worst input and output setup is
taken. The stage took every delay cell out:

.. code-block:: text

   u_quad2/clk: input setup 67.5 ps, output setup 2.1 ps, registers +47.5 ps from the top's, -2 delay cells, now 27.6 and 46.8 ps
   flat mean -1.2 ps from the top's mean (func_slow)

The top closed at +3.7 ps (setup) and +12.7 ps (hold) after one ECO round,
with 30.0% SLVT. Flat timing missed by 0.1 ps on one endpoint, the same
clock gate enable, and the port clocks passed (worst 19.5 ps against
41.7 ps). The flat mean came out at 454.2 ps, 4.4 ps after the top's own
rather than the 1.2 ps before it that the view's latency predicts: the
view measures the latency with an ideal edge at the clock pin.

Run 017: more area for the setup repair (stopped, not kept)
-----------------------------------------------------------

The repair had stopped at +4.1 ps on the gate enable with "further steps
gained less than they cost". With the router's area-for-slack setting at
20, a setup target of 5 ps and a repair margin of 10 ps, the repair
reached only +3.0 ps in the first ECO round and +2.8 ps in the second; the
run was stopped in its third round and the change taken back.

Run 018: a stronger buffer at the bare ports
--------------------------------------------

``l1_ret_valid`` is one of two ports that meet logic with no buffer after
synthesis; the ECO gives each a buffer at the port. On run 015's final
database the BUFx4 there drove 5 fF of wire in 27.5 ps, and swapping it in
the same session gave +7.7 ps with BUFx6f, +3.5 ps with BUFx8 or BUFx12f
(their larger input slows the port's own driver) and +0.8 ps with
BUFx16f. With BUFx6f (commit dfd67ae) the top closed at +5.7 ps of setup
and +12.7 ps of hold after one ECO round, 30.0% SLVT of 45,523 cells, with
no router violation or antenna. Flat timing and the port clocks pass in
every mode:

==========  ===============  ==========  ======================  ==============
session     setup WNS        hold        setup in / out of the   port clocks,
                                         quadrants               worst offset
==========  ===============  ==========  ======================  ==============
func SS     +3.0 ps          +34.0 ps    +16.4 / +50.9 ps        19.5 ps
func FF     +127.4 ps        +8.4 ps     +174.7 / +234.7 ps      18.3 ps
mbist       as func          as func     as func                 as func
shift SS    +602.5 ps        +34.0 ps    n/a                     19.5 ps
shift FF    +712.1 ps        +8.4 ps     n/a                     18.3 ps
==========  ===============  ==========  ======================  ==============

The worst flat setup path is still the clock gate enable, now with its
budget counted from ``u_quad3/u_issue.g_part[1].part_data[42]`` at
488.8 ps (late arrival):

.. code-block:: text

     458.0  946.8 ^ input external delay
       4.9  951.7 ^ l1_ret_valid (in)
       3.6 1073.0 ^ u_load_return.u_l1_buffer.g_entry[1].u_word.g_slice[7].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
             3.0   slack (MET)

On the same layouts: the routed checks, the SRAM path checks (top +231.4
and +82.0 ps, quadrant +66.9 and +58.6 ps) and the final targets pass
(SLVT: quadrant 15.4%, top 30.0%, assembled block 16.9%). The top's
placed design still holds 32.6% SLVT, which signoff/pending lists.

Run 019: LVT buffers at the quadrant pins (trial, not kept)
-----------------------------------------------------------

The top's placed design holds 32.6% SLVT cells against 32%, and about
8,700 of them are the kept BUFx4 buffers that the pin stage puts at every
quadrant pin. With those buffers in LVT (one setting of the pin stage, on
run 018's flow) the placed design held 3.5% SLVT and the final one 14.1%,
and the routed design started from -8.2 ps rather than -39.0 ps. The final
stage, however, ended at -3.0 ps after three ECO rounds, again on
``l1_ret_valid`` into a return buffer clock gate (hold +12.1 ps). The
change was not kept, since the top's whole run was by then on run 018. It
is the second attempt at the placed threshold mix in signoff/pending.

Run 020: LVT pin buffers chosen by margin at placement (trial, not kept)
-----------------------------------------------------------------------

Runs 014 and 019 changed too much: the first returned any SLVT cell with
a wide margin to LVT at placement, the second every buffer at the
quadrant pins. Run 020 (branch commit 098d1e7 on 6d6fade) changes only
the kept buffers at the quadrant pins, and only as many as the
specification's share needs: after the place stage's repairs, the
threshold step of the final stage runs on the cells named
``port_buffer*`` with an aim of 31%, widest margin first (at least
100 ps), and undoes a swap that leaves a path under 40 ps. It returned
521 buffers; the placed design then held 9,851 SLVT cells of 31,779
(31.0%), and the worst setup slack at placement stayed at +60.3 ps. The
quadrant, rebuilt by the same commands, gave run 015's DEF byte for byte.

The top's routed design started at -2.5 ps (run 018: -39.0 ps) and two
ECO rounds ended at +0.5 ps, on ``l1_ret_data`` and ``sfu_ret_data``
into the return buffer's entry flops; the final threshold step brought
the share to 30.0% with 47,672 cells (run 018: 45,523). The project's
checks on it (``make check-floorplan-hailstone_rf check-sram-hailstone_rf
flat-timing check-port-clocks``): floorplan PASS with the placed
threshold mix, SRAM paths PASS, port clocks PASS, but flat timing FAIL at
SS in ``func`` and ``mbist``, -6.5 ps on 236 endpoints, TNS -676.0 ps.
The worst path::

   l1_ret_data[330] (in)            458.0 after the reference (491.0)
   hold21684/Y (HB3xp67)             80.9
   hold21685/Y (HB4xp67)            107.3
   hold25825/Y (HB2xp67)             60.7
   u_l1_buffer ... bits[58] /D     1204.5 arrival, 1198.0 required

Three hold cells take 249 ps of the 375 ps that the input budget leaves,
and flat timing moves the reference 7 ps later than the top alone sees
it, so a top that ends at +0.5 ps fails flat (run 018 ended at +5.7 ps
and kept +3.0 ps flat). The final stage repairs setup only to 0 ps,
without the margin that flat timing takes. The change was not kept, and
the layout that was signed off remains run 018. It is the third attempt
at the placed threshold mix in signoff/pending.

Run 021: setup margin for the flat reference (trial, not kept)
--------------------------------------------------------------

Run 021 (branch commit e552fa9) reran only the top's final stage of run
020, with the ECO rounds and the threshold step holding 8 ps of setup
(``final(setup_target)``, was 0) and the setup repair aiming at 12 ps
(``final(setup_margin)``, was 5). The three ECO rounds took 503 hold
cells out of setup-critical paths and ended at +5.2 ps, short of the 8 ps;
the threshold step then left 30.0% SLVT (47,995 cells). Floorplan
(placed 31.0%), SRAM paths, port clocks and the routed check pass, but
flat timing still fails at SS in ``func`` and ``mbist``: -2.3 ps on two
endpoints, ``l1_ret_valid`` into two return buffer clock gates, TNS
-2.7 ps.

The flat reference register is a quadrant's, ``u_quad2`` slot flop at
491.7 ps, against 484.1 ps for the top's own reference, although the
quadrants' registers lie within 5.8 ps of the top's mean (-1.6, -1.3,
+5.8 and +1.6 ps). In run 018 they lay at -3.3, -2.9, +2.8 and -1.8 ps,
and flat timing kept +3.0 ps. The top's final stage cannot see this: it
times the quadrants by their views. What the next attempt needs is a
final stage that repairs against the flat reference, by timing with the
quadrants' netlists and parasitics as ``make flat-timing`` does, or a
block clock window narrower than the 21.7 ps delay step allows.

Quadrant sign-off
-----------------

The quadrant's whole run on layout run 015 (``signoff run
signoff/hrf_quad.toml -j 3 --record`` at commit ff71d7f, the quadrant's
flow unchanged since) took 2 h 18 min beside the top's layout and its own
checks, and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2214 s
   PASS  slack        54 of 54 items passed, 2220 s
   PASS  drc          3 of 3 items passed, 4555 s
   PASS  mutants      2 of 2 items passed, 4792 s
           note: survivor 14 (all): rtl/hrf_quad_wbuf.sv:235: u_wbuf.older_readers[141] stuck at 0
   PASS  sdc          29 of 29 items passed, 8275 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... power_mw=126.16 period_ns=0.833 setup_slack_ns=0.025913 hold_slack_ns=0.008407
   SIGNOFF PASS hrf_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is 0.68% on VDD and 0.61% on VSS against the quadrant's
1.0%. The figures are in runs/signoff.csv. The mutants check passed at
96.7%, with one survivor: ``u_wbuf.older_readers`` of entry 11 (the last
load-return entry) for collector 3's first slot, stuck at 0. The ordering
run gained a case in which a load fills that entry while that slot's
older read of the same register waits for its bank, and the read must
return the old value. On a copy of the RTL with the bit held at 0
(tests/cases/mutants/wbuf_older_readers.patch) the run fails in every
quadrant, and the bench without the case passes on that copy:

.. code-block:: text

   ERROR [3110000] cycle 3733 ring 311: q0: tag b056e4 age 3715 source 0 R337 lane 0: got 032c5103, expected 9dbe4601

With the case, ``signoff run signoff/hrf_quad.toml --only
bench,mutants,coverage,gatesim`` at commit 8a5ee16 on the same layout
passes all four checks, the mutants at 100%.

Top sign-off
------------

The top's whole run on layout run 018 (``signoff run
signoff/hailstone_rf.toml -j 4 --record`` at commit 700e73f) took 4 h 14
min and ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4790 s
   PASS  slack        54 of 54 items passed, 4791 s
   PASS  ir           2 of 2 items passed, 5269 s
   PASS  drc          3 of 3 items passed, 7308 s
   PASS  sdc          30 of 30 items passed, 14862 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hrf_quad: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_ipc_milli: 999 (at least 1000) [open: ...]
   figures: ... power_mw=85.698 period_ns=0.833 setup_slack_ns=0.008232 hold_slack_ns=0.012709
   SIGNOFF FAIL hailstone_rf (not signed off): 27 passed; failed: levels; open: goals

Setup at SS is +8.2 ps (``l1_ret_valid`` into a return buffer clock gate)
and hold at FF +12.7 ps. The levels check looks for the quadrant's own run
under build/signoff, where ``make signoff`` puts it, and the quadrant's run
had been given a folder of its own. With that run's folder copied there
(the quadrant's GDS is byte for byte the one it judged), ``signoff run
--only levels`` passed. The one open item is the throughput goal, listed in
signoff/pending. With the bench's new ordering case, ``--only
bench,mutants,coverage,gatesim`` at commit 8a5ee16 passed all four at the
top as well. The static drop is 1.50% on VDD and 1.63% on VSS, and ``make
check-ir-split`` gives 2.317% for both levels against 3%.

Whole runs at commit 6d6fade
----------------------------

Both runs read the build of commit 700e73f, whose final DEFs a clean
clone's CI rehearsal rebuilt byte for byte; no flow, RTL or constraint
file changed since. The quadrant's whole run of commit ff71d7f lay under
build/signoff, where the top's levels and power checks read it.

The quadrant with the release bars (``signoff run signoff/hrf_quad.toml
--release -j 4``, beside the top's run, 1 h 19 min):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 3148 s
   PASS  sdc          29 of 29 items passed, 4741 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=126.16 period_ns=0.833 setup_slack_ns=0.025913 hold_slack_ns=0.008407
   SIGNOFF PASS hrf_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``signoff run signoff/hailstone_rf.toml -j 3``, 3 h 53 min):

.. code-block:: text

   PASS  power        4 of 4 items passed, 3263 s
           note: each hrf_quad counts with the 126.2 mW of its own run
   PASS  ir           2 of 2 items passed, 13380 s
   PASS  routing      6 of 6 items passed, 14009 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_ipc_milli: 999 (at least 1000) [open: ...]
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 590.33, recorded as 85.698 (within 1.71)
   figures: ... power_mw=590.33 period_ns=0.833 setup_slack_ns=0.008232 hold_slack_ns=0.012709
   SIGNOFF FAIL hailstone_rf (not signed off): 28 passed; failed: record; open: goals

Levels now passes. Setup (+8.2 ps), hold (+12.7 ps), DRC, LVS and the
static drop (1.50% VDD, 1.63% VSS: unchanged, as the drop lies on the top's
own grid) equal the run at 700e73f. The power is 590.33 mW, since each
quadrant now counts with its own run's 126.2 mW, and the record check
failed because runs/signoff.csv still held the 85.7 mW of the run without
them. Commit e8808c6 records the new figure, and ``signoff run
signoff/hailstone_rf.toml --only power,record`` on it passed both
(``record 2 of 2 items passed``, ``power_mw=590.33``; SIGNOFF PARTIAL, as
every ``--only`` run is). A whole run on it was not made: it takes four
hours, and the session had not that long left.

Not done
--------

The top's tree stage still places the quadrants' delay cells by port setup
alone, and the final stage takes them out again, so its hold repair ran
on clocks that the final stage changed; the ECO's hold repair covers it
(+12.7 ps at FF). The view's latency is taken with an ideal edge at the
clock pin, 5.6 ps short of the flat figure here.
