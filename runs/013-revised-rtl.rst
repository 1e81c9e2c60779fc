Run 013: both levels on the revised RTL
=======================================

RTL of 3c23eb9 (collector reuse in the issue cycle, staging macro input
registers, the arbiter's one-cycle yield), flow of 90f0686 (the quadrant's
flow of run 012, and the top's final stage timing every mode at SS and FF
with each corner's own budgets' reference register). Both levels were built
from synthesis to GDS in one `make quad top` on 8 threads, in 26 minutes.

What the revision was for
-------------------------

The whole runs on layout run 011 left two misses whose cause was in the
architecture. The throughput goal read 989 against 1000, because a
collector was busy for four cycles. The staging macros' inputs kept
10.1 ps of setup slack against 40 ps, because the read arbitration met the
macro pins directly and shared the macros' hold cells with the long
paths. The same hold cells sat on the top's worst sign-off path
(``sfu_ret_data[272]`` into the return buffer, -2.0 ps), since the return
buffer's entries and the staging write data hung on one net.

Results
-------

==============================================  ====================  ====================
figure                                          quadrant              top
==============================================  ====================  ====================
synthesized cells                               71,320 (71,668)       17,091 (15,652)
utilization at the floorplan                    62.9 % (62.9 %)       n/a
routed, before repair: setup SS / hold FF       +46.2 / -1.5 ps       -5.0 / +5.2 ps
final, after one ECO round: setup / hold        +46.1 / +8.4 ps       +11.1 / +12.8 ps
router violations, antennas                     0, 0                  0, 0
SRAM path check: inputs / read data             +66.9 / +58.8 ps      +386.0 / +83.2 ps
equivalence of the final netlist                equal                 equal
==============================================  ====================  ====================

Figures in brackets are run 011's. The staging macros' inputs went from
+10.1 ps to +386.0 ps, and the top's worst path is no longer a return
input. In the top's final stage one ECO round took two delay cells off each
of ``u_quad2`` and ``u_quad3``'s clock pins.

Sign-off
--------

The quadrant's whole run (``signoff run signoff/hrf_quad.toml -j 4
--record``) was stopped after 28 minutes, once it had shown the electrical
check failing, because run 014 changes that layout. By then lock, size,
design, structure, placement, grid, LVS, crossings, RTL, power, macros,
equivalence, coverage, bench, parasitics, slack, corners and IR had passed.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 1461 s
           fail slew/func/SS: 1 pins over; worst hold43165/Y 0.4026 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: wb_valid
   PASS  slack        54 of 54 items passed, 1467 s

The HB1 hold cell that the final stage's hold repair put in front of a far
macro write-data pin drove the whole wire alone. ``wb_valid`` lost the
buffer of the pin stage in an earlier repair, and nothing in the
quadrant's final stage looked for it. Both are fixed in run 014.

The top's whole run on this layout started beside the quadrant's and was
ended 10 minutes in by the machine running out of memory, together with a
trial of the top's final stage (below). No sign-off figure of the top comes
from this run.

Flat timing
-----------

``make flat-timing check-port-clocks`` on this layout: hold passes in
every session (+8.4 ps at FF), the port clocks pass in every mode (worst
offset 37.0 ps against 41.7 ps), and setup at SS misses by 7.3 ps in
``func`` and ``mbist`` on 26 endpoints, all fill-bus inputs:

.. code-block:: text

   Startpoint: fill_in_data[308] (input port clocked by clk)
   Endpoint: u_fill.g_slice[4].data[20]$_DFF_P_
     522.5 ^ u_quad1/g_slot[0].u_slot.g_slice[2].slice_data[126]$_DFF_P_/CLK
     415.0  937.5 ^ input external delay
      66.0 1181.6 ^ hold24731/Y (HB1xp67_ASAP7_75t_R)
      32.3 1213.9 ^ hold27366/Y (HB1xp67_ASAP7_75t_R)
            -7.3   slack (VIOLATED)

In the flat session the budgets' reference register is a quadrant register
at 522.5 ps, because the mean then counts the 64,000 quadrant registers,
which the top clocks some 35 ps after its own. The top alone, where the
quadrants are abstracts, counts only its own registers and reads the same
input path with more than 11 ps to spare. The two hold cells are needed
there at FF, because the fill station's gated branch clocks its registers
late. A trial of the top's final stage with a setup target of 20 ps was
ended by the memory shortage above before its first round finished, so
this miss stays open with two candidate fixes: clocking the top's own
registers as late as the quadrants' (a latency target for the top's tree),
or a setup margin on the top's input ports equal to the offset.

Not run
-------

The top's sign-off, DRC and LVS on this layout; scan shift and the
four-state run of the final netlists.
