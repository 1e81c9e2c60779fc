Run 009: top grid, partition clock pins and the whole sign-off runs
===================================================================

Flow of commit d064897, RTL of 271ae18, both levels rebuilt from a clean
build folder. Three changes went into the top, and the quadrant's layout
came out byte for byte as in run 008.

Static drop at the top
----------------------

The top's whole run on layout run 007 had read 5.95% on VDD and 4.76% on VSS
against the top's 2.0% share. We repeated the check alone on the first
rebuild of this session and got 5.94% and 4.76%, worst at
``g_stage[6]`` and ``g_stage[1]``. The sign-off power step gives each
staging macro about 7.4 mW in the workload (its Liberty power plus the
0.8 mW of the limits), so the eight macros in one row near the south edge
draw about 59 mW from a patch of about 4,200 um2. Only one M7 strap of each
net crossed each macro, and two M8 straps of each net crossed the row.

We estimated the drop of the macros' current alone on the grid stage's
database with the sign-off check's layer resistances, before and after each
change. Each estimate took under two seconds.

=====================================================  ========  ========
grid                                                   VDD       VSS
=====================================================  ========  ========
run 008 (M7 10.8 um, M8 21.6 um, M9 43.2 um)           5.08 %    5.37 %
M8 at 10.8 um, M9 at 21.6 um                           2.20 %    2.20 %
M8 and M9 at 10.8 um                                   1.80 %    1.79 %
M7 at 5.4 um everywhere, M8 and M9 at 10.8 um          1.41 %    1.36 %
staging M7 straps at 2.7 um, M8 and M9 at 10.8 um      0.55 %    0.73 %
=====================================================  ========  ========

M8 and M9 carry no signals at the top, so they now run at the M7 pitch
everywhere. The staging macros get M7 straps of their own at 2.7 um in their
macro grid, joined to M4 and to M8. A version with M5 and M6 straps over
the macros instead read over 35%, because it cut off some of the macros'
M4 to M7 vias, and was dropped. The grid's DRC and the sign-off figure are
in the top's whole run below.

Partition clock pins
--------------------

With the new grid the top ended at -20.4 ps of setup, on the four
``q*_wb_valid`` inputs. The path has no cell at the top: it runs from the
port straight into the quadrant's write-back clock gate. Timed in the
quadrant alone it keeps +42.4 ps against its 425 ps budget. At the top the
budget counts from the top's mean clock arrival (581 ps at SS), while the
tree builder had reached the quadrants' clock pins at about 150 ps. That
balances the pin against the longest path of the quadrant's view (372 ps),
so the quadrant's registers sat about 90 ps before the top's. The operand
outputs lost nothing from this, but the top's hold repair put delay cells on
them, which is where flat timing found its setup misses in run 008.

The repair behind the tree now puts BUFx4 cells in front of each quadrant's
clock pin, one at a time, while the worse of two setup slacks improves: from
the top's inputs into the quadrant, and from the quadrant to the top's
outputs. It stopped at 5, 5, 5 and 4 cells, and the worst of those slacks
went from -59.0, -53.6, -82.0 and -87.8 ps to +38.4, +29.7, +1.3 and
-8.4 ps at placement. The same shift costs hold on the wires from the top's
ports into the quadrants (``q2_wb_data[302]`` at -13.3 ps at FF in a trial),
which repair_timing left alone even with 198 ps of setup to spare. Those
pins now get a delay cell of their own (BUFx2) wherever their setup keeps
60 ps: 1,732 cells behind the tree, none at global route, 103 in the ECO
stage. A first try with HB1xp67 took 190 ps at SS on the quadrant's 16.6 fF
input pin and was replaced.

Layout figures
--------------

=======================================  ===================  ===================
figure                                   rebuild at 285c611   run 009
=======================================  ===================  ===================
top, worst setup behind the tree         -6.4 ps              +1.1 ps
top, worst setup at global route         -29.1 ps             -7.1 ps
top, worst setup routed                  -18.7 ps             -39.9 ps
top, worst setup, final (ECO)            +0.4 ps              -0.5 ps (TNS -0.7)
top, worst hold, final                   +9.3 ps              +10.0 ps
router violations, final                 0                    0
hold delay cells (HB*) in the netlist    not counted          21,224
SLVT share of the top's logic cells      12.0 %               14.1 %
=======================================  ===================  ===================

The two setup misses in the flow's final report are ``l1_ret_data[507]`` and
``l1_ret_data[95]`` into the L1 return buffer, -0.5 and -0.2 ps. The first
column is this session's first rebuild, on the flow that run 008 used in
CI. The top's hold repair is still its weakest part: 21,224 delay cells.
Behind the tree, before repair, the worst hold endpoints were the staging
SRAMs' write data and read address (-136.8 ps) and the registers of the
return buffers, whose gated branches the tree clocks later than the free
ones.

Whole sign-off runs
-------------------

The quadrant's run (``signoff run signoff/hrf_quad.toml -j 4 --record``)
took 84 minutes and ended ``SIGNOFF PASS hrf_quad: 27 passed``; frozen,
antenna, rebuilt, levels, goals, faults and record had nothing to judge. It
ran on the layout that the flow of commit 285c611 built, and the flow of
d064897 rebuilt it with the same DEF, netlist, SPEF and views, compared
file by file. Its figures are in runs/signoff.csv.

=================================  ==============
quadrant figure                    value
=================================  ==============
setup slack, SS                    +33.6 ps
hold slack, FF                     +5.9 ps
static IR drop                     0.766 % (5.4 mV)
clock latency, skew                319.0 ps, 45.8 ps
port register skew                 23.7 ps
power in the workload              125.1 mW
DRC violations                     0
=================================  ==============

Its mutants check passed with five survivors. One was the collar's fail
flag stuck at 0 in ``u_banks.g_macro[8]``, which the bench's fault test,
faulting macros 5, 38 and 70 only, could not see. The bench now faults every
macro (runs/bist_sweep.rst), and a rerun of the mutants check on the new
bench caught it with ``test=bist_fault``. Four survive there and stay open:
an inverted ``u_wbuf.blocked`` term and a stuck ``u_wbuf.older_readers``
bit in the write buffer, ``bist_idle`` stuck at 1 after a BIST start, and
the reset term of one write-buffer lane's clock-gate enable.

The top's run (``signoff run signoff/hailstone_rf.toml -j 3 --record``) ran
on the same layout in a clean checkout of d064897 with the quadrant's signed
files beside it, so that its levels check compared the same quadrant GDS and
RTL. Its results:

* Passed: lock, size, structure, design, equiv, rtl, bench, crossings,
  gatesim, placement, lvs, grid, power, macros, mutants, parasitics, slack
  and corners.
* electrical fails: 3,736 ports meet a quadrant pin with no buffer of the
  top's own (port_buffers).
* ir reads 1.52% on VDD and 1.67% on VSS, within 2.0%. The check failed only
  because the pending list still held the row of run 007's drop.
* drc fails: 101,866 V6 spacing errors (45 nm) in the grid's stacked vias
  from M2 and M4 to M7, whose cuts stand 34 nm apart.
* clocks, sdc, constrained, exceptions, levels, goals and record never
  finished. The run was stopped at the close of the session after 3 h 50 min,
  in the timing audit of shift at SS (each audit ran on one thread for about
  45 minutes), so the top has no row in runs/signoff.csv.

The stacked vias had been there since the first top grid; no earlier top
run reached drc. Giving those connections the 0.078 um cut pitch of the M6
to M7 vias is the fix. Built in a second folder, that top came out with a
different tree: the quadrant clock pins took 3, 3, 4 and 2 delay cells and
the final stage ended at -47.0 ps on ``u_quad2``'s operand outputs. So the
grid fix waits for the tree work, and the committed flow stays that of this
run. A drc-only run of the sign-off command on that rebuilt top was stopped
after 62 of its 594 windows, for lack of time: those windows held no
V6.S.1-2-3 marker, against 18,055 in the same windows of this run.

Trials after the run
--------------------

Both were made on the flow of d064897 in a second build folder and taken
back out of the flow, so the figures above stay those of the committed
scripts.

* A second ECO round in the final stage left -0.5 ps (TNS -1.0 ps) and
  +10.2 ps of hold. The repair does not touch the path, which runs from the
  port through five hold cells into the register.
* A kept BUFx4 (SLVT) at each top port wired straight to a quadrant pin,
  inserted before the placement repair, buffered 8,357 ports. Behind the
  tree the quadrants then took 4, 4, 4 and 5 delay cells and setup was
  +1.2 ps, but routed it fell to -65.0 ps and the ECO stage ended at
  -19.3 ps (TNS -3,679.7 ps) on the south quadrants' operand outputs
  (``u_quad3`` to ``q3_opnd_data[62]``), with +12.5 ps of hold. The extra
  stage on every port to and from a quadrant leaves the south quadrants'
  window too narrow at this clock-pin balance, so the port buffers stay open
  for the next run together with the top's tree.
