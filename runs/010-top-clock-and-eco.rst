Run 010: staging SRAM clocks, port buffers and the top's ECO rounds
==================================================================

Flow of commit 38cadab, RTL of 271ae18. Only the top was rebuilt. The
quadrant's layout is the one of run 009, restreamed without time stamps.

Why the top changed
-------------------

The top's whole run on layout run 009 failed two checks: drc, on 101,866 V6
spacing errors in the grid's stacked vias from M2 and M4 to M7, and
electrical, on 3,736 ports wired straight to a quadrant pin. Both fixes were
known from the last session, but each moved the top's clock tree, and the
rebuilt tops ended at -47.0 ps and -19.3 ps of setup. We read those paths
before trying again.

The -47.0 ps on ``q2_opnd_data[929]`` was pure clock balance. The
quadrant's clock pin sat behind four delay cells at 291 ps, while the top's
mean register arrival, which the output budget counts from, had moved to
442 ps. The tree stage had counted the delay cells on estimated wires. The
same quadrant's inputs had 48 ps to spare.

On run 009 itself, ``q2_opnd_data[390]`` carried three hold cells (230 ps
at SS) although its hold at FF was +32 ps without them, and
``q2_wb_data[105]`` carried four (180 ps) where 25 ps of hold was needed.
Hold repair on estimated wires had given these paths more delay than the
routed layout needs.

The worst path of the rebuilt top was a staging SRAM's read data, -47.9 ps:

.. code-block:: text

   clkbuf_leaf_85_clk/Y (BUFx16f_ASAP7_75t_SL)        476.4
   macro_clock_buffer16745/Y (BUFx8_ASAP7_75t_SL)     520.9
   ...                                         (eight more)
   macro_clock_buffer16760/Y (BUFx8_ASAP7_75t_SL)     893.7
   g_stage[7].u_sram.u_macro/rclk (fakeregfile_128x64) 896.9

The tree stage lists the register tree's leaves for each SRAM clock pin
afresh, and from the second pin on, the nearest leaf was the previous SRAM's
own clock buffer. All 16 staging clock pins hung on one chain. Run 009 had
12 of them chained, and the quadrant has 6 of its 64.

Fixes
-----

=====================================  ================================================
change                                 where
=====================================  ================================================
SRAM clock pins on leaves listed once  the top's own tree stage
M2 and M4 to M7 vias at 0.078 um       the top's grid
BUFx4 at every port at a quadrant pin  the top's pin stage, 8,841 buffers
quadrant clock delay recounted         the top's own final stage, on extracted wires
surplus hold cells taken out           the same, on paths that miss setup
up to two ECO rounds                   the same
GDS without time stamps                the shared stream step
=====================================  ================================================

The final stage now counts each quadrant's clock delay cells again on the
extracted layout, so that the worse of its input and output setup gains
most. Then it takes hold cells off the paths that still miss setup. The
cells after a path's last fork serve that path alone and go while its own
worst hold, in func and shift at both corners, keeps 10 ps. The cells before
the fork go only while the worst hold through any cell of the run keeps it.
The usual repairs follow, and the changed nets are routed again.

The quadrant's shared tree stage keeps its chained pins for now, because a
change there would need a new quadrant sign-off run in the same session.

Layout figures
--------------

==========================================  ============  ============
figure                                      run 009       run 010
==========================================  ============  ============
top, worst setup behind the tree            +1.1 ps       -8.6 ps
top, worst setup at global route            -7.1 ps       -157.3 ps
top, worst setup routed                     -39.9 ps      -170.7 ps
after ECO round 1                           -0.5 ps       -2.7 ps
after ECO round 2                           n/a           -1.4 ps (TNS -3.3)
top, worst hold, final                      +10.0 ps      +5.9 ps
router violations, final                    0             0
hold cells taken out in the ECO             0             1,226 and 10
SLVT share of the top's cells               14.1 %        29.9 %
==========================================  ============  ============

The routed figure of run 010 is worse than that of run 009 because the
return data inputs carried up to 13 surplus hold cells (430 ps at SS) into
the return buffers, which the ECO took out. Hold repair ahead of routing
still overshoots. A third ECO round took out four more cells but its
reroute cost other paths (-2.2 ps), so the stage stops after two. The
flow's last misses are ``l1_ret_data[488]`` and ``sfu_ret_data[306]`` into
the return buffers, through hold cells shared with the staging SRAM write
data.

The port buffers are SLVT and bring the top's SLVT share to 29.9 % against
the specification's 32 %.

Sign-off
--------

The quadrant's GDS changed only in its header, so its whole run was
repeated on the same layout (``signoff run signoff/hrf_quad.toml -j 4
--record`` at commit ee352df). It took 70 minutes and ended ``SIGNOFF PASS
hrf_quad: 27 passed``, with setup +33.6 ps and hold +5.9 ps as before. The
bench's workload now reads 989 and 126.1 mW, since the bench gained cases
after the last record.

The top's whole run on this layout (``signoff run signoff/hailstone_rf.toml
-j 6 --record`` at commit a4bd7fb) passed drc, lvs, grid, ir, power,
placement, macros, parasitics, corners, equiv, bench, gatesim, coverage,
mutants, crossings, clocks, sdc, constrained, exceptions, routing and
levels (26 checks), failed two and left the throughput goal open. It took
3 h 50 min and ended ``SIGNOFF FAIL hailstone_rf (not signed off): 26
passed; failed: slack, electrical; open: goals``. Hold passes at +9.1 ps;
the static drop is 1.616% (``make check-ir-split`` gives 2.383% for both
levels together, against 3%). The two failed checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 3476 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, sfu_ret_valid
   FAIL  slack        52 of 54 items passed, 3477 s
           fail setup/func/SS: -0.022224 ns (at least 0), fill_in_data[478] to u_fill.g_slice[6].data[46]$_DFF_P_/D; 123 of 20950 endpoints miss, by 0.529 ns in all
           fail setup/mbist/SS: -0.022224 ns (at least 0), fill_in_data[478] to u_fill.g_slice[6].data[46]$_DFF_P_/D; 119 of 20945 endpoints miss, by 0.5233 ns in all
   PASS  drc          3 of 3 items passed, 6007 s

The two ports feed the top's own logic, not a quadrant, and the pin stage
buffers only the ports at a quadrant pin. The slack miss is a gap between
the flow and sign-off. On ``fill_in_data[478]`` the flow reads +12.2 ps.
Sign-off times one corner a session, and its input budgets count from
``u_sfu_buffer.g_entry[1].u_word.g_slice[7].bits[37]`` at 542.2 ps at SS,
while the flow's session with both corners loaded picks the register
nearest the mean at both, ``u_queue.head_info[3][12]``, at 516.5 ps. Its
extraction also gives the path about 20 ps more.

We tried the plain answer on the same routed database: the ECO aiming at
+25 ps, with hold cells taken out on every path under +25 ps and a 25 ps
setup margin for the repair. It took out 1,838 and 948 hold cells and ended
at -5.4 ps after one round and -10.3 ps after two, worse than the stage as
committed, and was dropped. The next attempt is to time the ECO's setup
against the slow corner's own reference register.

Own checks on this layout: floorplan, scan chains, Vt mix and utilization
pass (make check-targets); scan shift through all 72 chains and the
four-state netlist run pass; port clocks pass flat (39.7 ps against
41.7 ps); flat timing and the staging SRAM inputs (+5.5 ps against 40 ps)
fail, as runs/flat_timing.rst gives. A CI rehearsal in a clean clone at
commit 7caa82d passed all 18 steps and rebuilt both GDS files byte for
byte.
