Run 011: the top's final stage extracts as sign-off does
========================================================

Flow of commit 43322bb, RTL of 271ae18. Only the top's final stage was run
again, on the routed database of run 010 (its inputs' checksums up to the
route stage were unchanged). The quadrant's layout is the one of run 009.

Why the final stage changed
---------------------------

The top's whole run on layout run 010 failed slack by -22.2 ps on
``fill_in_data[478]`` into the fill station, where the flow's final report
read +12.2 ps on the same path. We timed that path in single sessions of the
router on the final database of run 010 to find the 34 ps:

============================================================  =========
session (slow corner, func)                                   fill[478]
============================================================  =========
constraints read before the SPEF (as the flow read them)      +14.4 ps
constraints read again after the SPEF                         +0.0 ps
============================================================  =========

The port budgets count from the register nearest the mean clock arrival,
and that register is chosen when the constraints are read. The flow read
them before the SPEF, on estimated wires, and chose a register 14 ps before
the extracted mean (514.2 against 528.6 ps at the reference's late
arrival). Sign-off reads its SPEF first.

The rest was the extraction. On the net into ``hold17958``, the last net of
that path, the router's extraction gave 15.1 fF and 1,584 ohms, and
sign-off's SPEF 17.5 fF and 1,590 ohms, with its couplings kept. Setting the
kit's via resistance on the cut layers changed nothing in the router's
extraction, and neither did any of its older extraction engines (15.0 to
15.1 fF). OpenROAD's extraction of a DEF of the same database, with the
kit's rules and via resistance, gave 17.5 fF and 1,590 ohms, the same as
sign-off's. tools/README.rst records the tools' part.

Fixes
-----

=========================================================  ===========================
change                                                     where
=========================================================  ===========================
each extraction of the stage in OpenROAD, on a DEF, with   the top's own final stage
the kit's via resistance on each cut layer
constraints read again after each SPEF, and the SPEF once  the same
more after them (the loads that they set are timed only
from the next read)
a buffer at each port whose loads are not all buffers, or  the same, 2 buffers
whose driver is not one
up to three ECO rounds                                     the top's settings
=========================================================  ===========================

The port rule buffered ``ring_rst_n`` and ``sfu_ret_valid``, the two ports
of the run-010 electrical failure, and no others.

Layout figures
--------------

The trial with two ECO rounds (commit d438b9b) ended at -0.4 ps: its second
round's reroute pushed ``sfu_ret_data[81]`` under, through five hold cells,
three of them after the path's last fork with +35.1 ps of hold at FF. A
third round takes such cells out, so the stage now allows three.

==========================================  ============  ============
figure                                      run 010       run 011
==========================================  ============  ============
top, worst setup routed, before the ECO     -170.7 ps     -171.4 ps
after ECO round 1                           -2.7 ps       -2.4 ps
after ECO round 2                           -1.4 ps       -0.4 ps
after ECO round 3                           n/a           +0.4 ps (TNS 0)
top, worst hold, final                      +5.9 ps       +12.4 ps
hold cells taken out in the ECO             1,226 and 10  1,525, 9, 3
router violations, final                    0             0
antenna violations, final                   0             0
SLVT share of the top's cells               29.9 %        28.3 %
==========================================  ============  ============

Run 010's figures come from the router's extraction, run 011's from
OpenROAD's, so the two columns are not read the same way. The stage took
8 minutes on 8 threads, each of its four extractions under two, and the
stream 4 more.

Tried and not kept: delay cells at the staging SRAM clocks
----------------------------------------------------------

The staging macros' inputs keep 10.1 ps of setup at SS on this layout
(``make check-sram``), against the 40 ps that the SRAM paths are to keep,
while their read data keep 94.5 ps. A trial final stage (uncommitted, in its
own build folder) gave each macro's ``wclk`` and ``rclk`` BUFx4 delay cells
while the macro's inputs were under 45 ps and its outputs had more, and took
hold cells off the paths into the macros under 45 ps. Round 1 added 3, 2 and
3 cells a pin at macros 1, 6 and 7, which the flow timed at 77.8 to 92.8 ps
on their inputs, but the repair then met -24.5 ps on
``g_stage[1].u_sram.u_macro/wdata_in[21]``, and the macros that had no
cells lost up to 29 ps once routed. The stage ended at -4.6 ps of setup
(TNS -26.0) after three rounds and was dropped. The SRAM input margin stays
open.

Sign-off
--------

The top's whole run on this layout (``signoff run signoff/hailstone_rf.toml
-j 6 --record`` at commit 43322bb) took 4 h 11 min and ended ``SIGNOFF FAIL
hailstone_rf (not signed off): 26 passed; failed: electrical; open: slack,
goals``. drc, lvs, ir (1.616%; ``make check-ir-split`` gives 2.383% with
the quadrant), grid, clocks, sdc, constrained, exceptions, routing, power,
equiv, gatesim, mutants and the rest passed; the goal is the throughput
(989 against 1000). The two checks that did not pass:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3480 s
           fail pending/*: nothing fails under the pending row hailstone_rf:electrical: remove the row
   OPEN  slack        52 of 54 items passed, 3481 s
           fail setup/func/SS: -0.001957 ns (at least 0), sfu_ret_data[272] to u_load_return.u_sfu_buffer.g_entry[1].u_word.g_slice[4].bits[0]$_DFF_P_/D; 76 of 20950 endpoints miss, by 0.06846 ns in all
           fail setup/mbist/SS: -0.001957 ns (at least 0), (the same path); 76 of 20945 endpoints miss, by 0.06846 ns in all

Every electrical item passes now, the port buffers included; the check
failed only because the pending row of run 010's miss was still listed,
and the row has gone. Setup went from -22.2 ps to -2.0 ps. Hold at FF is
+12.4 ps in every mode, the same figure as the flow's final report, and
the budgets' reference register is ``u_queue.count[0][1]`` at 541.6 ps,
where the flow's two-corner session took ``u_fill.g_slice[4].data[5]`` at
538.8 ps for its worst path: the 2.8 ps between them is most of what
remains between the flow and sign-off.

Own checks on this layout: floorplan, scan chains, Vt mix and the final
targets pass (``make check-targets``); the routed check of both levels, the
scan shift through all 72 chains, the four-state run of the final netlists
and the top's equivalence with its RTL pass. The staging SRAM inputs keep
10.1 ps against 40 ps (``make check-sram``, listed). Flat timing and port
clocks fail by 0.5 ps and 2.4 ps, as runs/flat_timing.rst gives (listed).

Tried and not kept: closing the last picoseconds in the ECO
-----------------------------------------------------------

Two further versions of the final stage ran on the same routed database,
each in a build folder of its own:

- Commit 7abec56: registers that miss setup at the end of a hold-cell run
  that the staging macro shares are moved up the run as far as their own
  hold allows (5 and then 3 such moves), the ECO aims at +3 ps, runs up to
  four rounds, and takes hold cells out while 6 ps of hold remain (the
  flow's +12.4 ps had equalled sign-off's). A first trial with 10 ps of
  hold margin ended at +0.2 ps; with 6 ps the flow read +1.6 ps setup and
  +12.3 ps hold. ``signoff run --only slack,electrical`` on it read
  -2.5 ps (69 endpoints, TNS -50.5 ps) on ``l1_ret_data[314]`` through two
  HB4 cells shared with the macro: sign-off's budget register
  (``u_queue.g_entry[16].u_info.g_slice[0].bits[7]``, 543.4 ps) lay 4.0 ps
  after the flow's (``u_fill.g_slice[4].data[5]``, 539.4 ps).
- The same with the ECO aiming at +8 ps: each round took out 166 to 279
  more hold cells, and the reroutes left the flow at -1.2 ps after four
  rounds. It was stopped before sign-off.

Neither beat run 011 at sign-off (-2.0 ps), so the committed stage is run
011's. What remains is the budgets' reference register: the flow reads the
constraints with both corners loaded, and the register nearest the mean at
both lies 2.8 to 4.0 ps before the one that sign-off's slow-corner session
picks. Timing the ECO's setup in a session of the slow corner alone is the
next step.

A CI rehearsal in a clean clone at commit 7a3d900, whose layout scripts are
those of 43322bb, passed all 18 steps and rebuilt both GDS files byte for
byte equal to this layout's (top ``ac6afc5f...``, quadrant
``f197e5f3...``).
