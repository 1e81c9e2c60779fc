Runs 025 to 027: the top's final stage against the flat reference
=================================================================

Flat timing of layout run 024 missed setup at SS by 5.1 ps at 31 endpoints
on the return inputs (``l1_ret_valid`` into the L1 return buffer's clock
gate enables, ``l1_ret_data`` into its registers), which the top alone met
at +0.7 ps. These runs were made on a trial branch, whose flow of run 027
commit a1219ad brings to ``main`` unchanged. They start from the route stage of run
024 (same RTL, same quadrant of run 022) and redo only the top's final
stage, at 8 threads. Runs 025 and 026 were trials; run 027 is the top's
layout on ``main``.

Cause
-----

The constraints count the port budgets from the mean clock arrival of the
rising-edge registers. The top alone has only its own registers; timed
flat, 89% of the registers are the quadrants'. The final stage therefore
places each quadrant's registers against the top's own, as the quadrant's
clock pin arrival plus its mean latency inside, measured in the quadrant's
view session. That session drives the clock port with an ideal edge. In a
flat session on run 024 (the project's flat timing, both final netlists
and extracted SPEF files, func at SS):

=====================  ==================  ==========================  ==================
register means         final stage's       flat timing                 with the latency
(ps from the top's)    estimate                                        table
=====================  ==================  ==========================  ==================
``u_quad0``            +7.6                +12.1                       +12.7
``u_quad1``            +6.9                +11.4                       +12.0
``u_quad2``            -5.4                +0.8                        +0.9
``u_quad3``            -6.0                +0.3                        +0.4
flat mean              +0.7                +5.4                        +5.8
=====================  ==================  ==========================  ==================

The top's own mean is 487.7 ps in both. Inside each quadrant the mean
latency was 297.9 to 299.7 ps from its first clock buffer, against 295.2 ps
at an ideal edge; the pins see 24 to 32 ps of transition at SS. So the
reference that flat timing counts from lay 5.4 ps after the top's own, and
the final stage, estimating +0.7 ps, balanced the quadrants against the
wrong one: the return inputs, budget-bound paths into clock gates that take
their clock 140 ps before the reference register, lost the 5 ps.

Flow changes
------------

- ``flow/hrf_quad/clock_latency.tcl`` measures the quadrant's mean register
  latency at input transitions of 0 to 80 ps at ``clk``, one session a
  corner (295.2 ps at 0 ps to 307.0 ps at 80 ps, SS). The top interpolates
  at each pin's transition; the last column above is that estimate, within
  0.6 ps of flat timing.
- The last delay cell in front of a quadrant's clock pin may take any of
  eight masters. Swapped on run 024's quadrant 0 they put its registers
  from 0.1 ps (BUFx12f) to 14.9 ps (BUFx2) after the top's mean, where a
  whole BUFx4 moves them 21.7 ps. The count and master are chosen within a
  6 ps window of the top's mean: nearest the mean among those that keep
  the port setup margin, else the best setup. A routed cell is tried on its
  own wires, which the swap keeps.
- A clock buffer that drives clock gates whose enables miss tries seven
  masters on its own wires; one is kept where the enables gain while the
  worst setup, the total negative slack and the worst hold keep their
  bounds.
- The ECO rounds hold the top's setup to the flat offset plus 1 ps, in the
  repair, the hold-cell recovery and the threshold step.

Runs
----

=========================  ==============  ==============  ==============
figure                     025             026             027
=========================  ==============  ==============  ==============
gate clock step            no              yes             yes
flat margin                0               0               1 ps
final stage setup / hold   -1.6 / +12.6    +0.7 / +12.6    +3.3 / +12.6
flat mean, estimated       +0.4 ps         +0.4 ps         -0.3 ps
flat timing, func SS       not run         -0.0 ps at 1    +3.2 ps
                                           endpoint
router violations          0               0               0
SLVT share, final          30.0 %          30.0 %          30.0 %
=========================  ==============  ==============  ==============

A first start with the old 11.9 ps window was stopped after its first
round, in which quadrants 0 and 1 kept no delay cell at -11 ps and the
flat mean came to -4.7 ps; it is not counted as a run.

Run 025 brought the quadrants to within 1.3 ps of the top's mean (flat mean
+0.4 ps), but its repair made no move on the L1 return buffer's gate
enables, which ended at -1.6 ps. In a session on that database, one clock
buffer, ``clkbuf_leaf_41_clk``, drove the clock pins of 11 of those gates;
as BUFx5 in place of BUFx16f it brought the enables to +6.1 ps, with the
worst hold at 5.4 ps. Run 026 adds that step; it ended at +0.7 ps and flat
timing missed by less than 0.05 ps at one endpoint, ``l1_ret_data[227]``
into an L1 register, which the top alone met by the flat offset. Run 027
adds the 1 ps margin, and the final stage ran a fourth round:

.. code-block:: text

   ECO round 2: setup miss 1 (flat reference +0.2 ps), ...
   clkbuf_leaf_41_clk (11 clock gates): BUFx8_ASAP7_75t_SL, was BUFx16f_ASAP7_75t_SL; gate enables 4.2 ps, ...
   ECO round 3: setup miss 1 (flat reference +0.4 ps), ...
   u_quad0/clk: last delay cell BUFx6f_ASAP7_75t_SL, was BUFx4f_ASAP7_75t_SL; registers +0.3 ps from the top's, worst port setup 11.7 ps
   u_quad1/clk: last delay cell BUFx6f_ASAP7_75t_SL, was BUFx12f_ASAP7_75t_SL; registers -0.1 ps from the top's, worst port setup 12.3 ps
   threshold mix: 1923 cells back to LVT, SLVT now 14287 of 47625 (30.0%), worst setup 3.3 ps
   flat mean -0.3 ps from the top's mean (func_slow)

``make flat-timing check-port-clocks`` on run 027 (quadrant of run 022):

.. code-block:: text

   func_slow: PASS
       setup worst slack 3.2 ps
       hold worst slack 31.8 ps, TNS 0.0 ps, 0 endpoints violated
   func_fast: PASS
   mbist_slow: PASS
   mbist_fast: PASS
   shift_slow: PASS
   shift_fast: PASS
       hold worst slack 8.9 ps, TNS 0.0 ps, 0 endpoints violated
   port clocks func slow: mean arrival 487.5 ps, worst offset 17.1 ps (top fill_in_data (input), top side), limit 41.7 ps
   flat timing, final stage: PASS

The flat mean arrival, 487.5 ps, now sits 0.2 ps before the top's own.
The run was made beside the top's whole sign-off run of layout run 024;
a first start of run 027 was ended by the kernel's out-of-memory killer in
its third round (the sign-off run held 16 GB), and the second completed.

The project's other checks of the final databases pass on run 027 (its
own build of the branch): ``scripts/check_routed.py`` (+3.3 ps, +12.6 ps,
no router violation), ``make check-targets`` (SLVT 30.0% at the top, 15.7%
assembled), ``make check-sram-hailstone_rf`` (+101.4 ps out of and +261.1 ps
into the staging macros), ``make check-floorplan-hailstone_rf``, ``make
equiv`` (both final netlists equal to the RTL), and ``make scan-shift
four-state-netlist`` (72 chains shift, the four-state run passes).

A partial sign-off run of run 027 (``--only
lock,design,size,structure,equiv,placement,parasitics,electrical,slack,corners,lvs,macros,routing``,
from the branch's own checkout, so the lock check had no lock to compare
and was not applicable) passed its 12 checks in 1 h 47 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3420 s
   PASS  slack        54 of 54 items passed, 5505 s
   PASS  routing      6 of 6 items passed, 6412 s
   figures: synth_cells=16999 ... setup_slack_ns=0.00184 hold_slack_ns=0.012601
   SIGNOFF PARTIAL hailstone_rf (not signed off): 12 passed; not applicable: lock; not run: ...

Sign-off reads +1.8 ps of setup where the final stage read +3.3 ps; on run
024 both read +0.7 ps.

On main
-------

Commit a1219ad brings the branch's flow to ``main``. In a clone of that
commit, with the build of run 027 in place, ``make top THREADS=8`` found
every stage's input checksum unchanged and rebuilt nothing, so run 027 is
the layout that ``main`` makes. Run again there, ``make flat-timing
check-port-clocks`` passed every session as above (func at SS +3.2 ps,
port registers within 17.1 ps of the mean at SS and 17.7 ps at FF), and
``make check-floorplan check-routed four-state four-state-netlist
scan-shift check-sram equiv check-targets`` passed: setup +3.3 ps and hold
+12.6 ps with no router violation, SRAM paths +101.4 ps out of and
+261.1 ps into the staging macros, SLVT 30.0% at the top and 15.7%
assembled, 72 chains shifting, both final netlists equal to the RTL. The
flat timing row of signoff/pending is removed.

Top sign-off, whole run
-----------------------

``signoff run signoff/hailstone_rf.toml -j 4 --record`` at commit a1219ad
(``patience = 3``) on layout runs 022 and 027, with the quadrant's run
under build/signoff, took 7 h 2 min beside a partial run of the top's
audits on run 024. The three timing audits at SS ran one after another
(func 89 minutes, mbist 90, shift 103), and the ir check's VSS
analysis and the routing check waited for them:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 6180 s
   PASS  power        4 of 4 items passed, 6376 s
   PASS  drc          3 of 3 items passed, 11182 s
           note: the deck ran on 594 of the die's 2968 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 23864 s
   PASS  clocks       21 of 21 items passed, 23865 s
   PASS  constrained  26 of 26 items passed, 23867 s
   PASS  sdc          30 of 30 items passed, 23893 s
   PASS  ir           2 of 2 items passed, 24443 s
   PASS  routing      6 of 6 items passed, 25332 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_ipc_milli: 999 (at least 1000) [open: ...]
   figures: ... power_mw=595.51 period_ns=0.833 setup_slack_ns=0.00184 hold_slack_ns=0.012601 timed_endpoints=96440 ...
   SIGNOFF OPEN hailstone_rf (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but the throughput goal, which signoff/pending lists:
setup +1.8 ps (``sfu_ret_data[359]`` into an SFU return buffer register;
run 024 had +0.7 ps on ``l1_ret_valid``), hold +12.6 ps, static drop 1.63%, 595.51 mW, mutants
96.7% (control 95%), lines 99.9% and branches 99.6%. The run wrote 18
figures to runs/signoff.csv. ``make check-ir-split`` then passed: 0.74%
and 1.63%, 2.37% together against 3%. The bench of this run is that of
a1219ad, before the ``merge_owner_alu`` case joined run ``returns``.
