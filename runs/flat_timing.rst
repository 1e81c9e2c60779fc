Flat timing across both levels
==============================

We time the top's final netlist with each of the four ``u_quad<N>``
instances linked to the quadrant's own final netlist, not to its timing
view. The top's extracted SPEF is read once, and the quadrant's once for
each instance with ``read_spef -path``. The top's constraints of each mode
are read with the tree built, so the clocks are propagated and the port
budgets count from the mean arrival of the whole block's registers. Each
mode and corner is a session of its own (``make flat-timing``), and the same
sessions measure the clock arrival at the port registers of every link
between the top and a quadrant (``make check-port-clocks``).

The run below read the final stage's outputs written at 18:55 (hrf_quad)
and 19:12 (hailstone_rf), on the flow of commit 61a2fa6. An earlier pair,
copied from the final stage at 18:41 (hrf_quad) and 18:35 (hailstone_rf),
was timed by the same scripts half an hour before and is kept for
comparison.

Slack
-----

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
     - setup into / out of the quadrants (ps)
     - hold into / out of the quadrants (ps)
   * - func, SS
     - -18.4 (246 endpoints)
     - -1,867.9
     - +1.4
     - +30.5 / -18.4
     - +1.4 / +144.4
   * - func, FF
     - 0 (worst +162.9)
     - 0
     - -3.7 (2 endpoints)
     - +193.4 / +233.8
     - -3.7 / +61.4
   * - mbist, SS
     - -18.4 (246 endpoints)
     - -1,867.9
     - +1.4
     - +30.5 / -18.4
     - +1.4 / +144.4
   * - mbist, FF
     - 0 (worst +162.9)
     - 0
     - -3.7 (2 endpoints)
     - +193.4 / +233.8
     - -3.7 / +61.4
   * - shift, SS
     - 0 (worst +561.3)
     - 0
     - +1.6
     - +5,389.8 / +7,455.8
     - +1.6 / +144.4
   * - shift, FF
     - 0 (worst +693.5)
     - 0
     - -4.7 (2 endpoints)
     - +6,686.3 / +7,664.3
     - -4.7 / +61.4

Every setup miss is an operand output of the top (``q0_opnd_data`` and
``q1_opnd_data`` among the worst 50). The path leaves the quadrant's output
register and then passes two or three hold buffers that the top's own
repair put on the port net::

  159.2  649.0 ^ u_quad1/u_issue.g_part[4].part_data[55]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   94.8  836.4 v hold22672/Y (HB3xp67_ASAP7_75t_R)
  117.7  954.1 v hold29017/Y (HB3xp67_ASAP7_75t_R)
         -18.4   slack (VIOLATED)

At the top alone the quadrant is its timing view, and most likely the
view's clock-to-output against the 0 ps minimum output delay made those
buffers look needed there. We have not checked that in the top's own
session. Flat, the quadrant's real clock latency (about 490 ps at the output
register) already holds the path, so the buffers only cost setup. Both hold
misses at FF enter the quadrants' ALU writeback registers from the top's
ports (``q3_wb_data[466]`` into ``u_quad3/g_wb_slice[3].slice_data[82]`` at
-3.7 ps, and the same bit of ``u_quad2`` at -3.6 ps).

Clock arrival at the port registers
-----------------------------------

Each port register must lie within 5% of the period or 30 ps of the mean
arrival, whichever is wider (41.7 ps at 833 ps, 500 ps in shift). The mean
over the block's 72,783 rising-edge flops is 479.6 ps at SS and 320.6 ps at
FF. Both FF sessions pass, and the SS sessions of func and mbist find six
groups beyond the limit:

==========================================  ========  ==============  ======
group                                       side      arrivals (ps)   offset
==========================================  ========  ==============  ======
``u_quad2`` and ``u_quad3`` ``bist_fail``   quadrant  477.6 to 538.1  58.5
``l1_ret_data``                             top       483.5 to 531.8  52.2
``l1_ret_addr`` and ``l1_ret_mask``         top       484.3 to 527.9  48.4
``u_quad0`` ``opnd_data``                   quadrant  436.8 to 477.4  42.8
==========================================  ========  ==============  ======

The north quadrants are clocked about 30 ps before the south ones
(``lret_data`` registers at 447.7 to 464.2 ps in ``u_quad0`` and ``u_quad1``,
480.9 to 493.8 ps in ``u_quad2`` and ``u_quad3``), and the top's register
ahead of each return link sits at 489.2 to 500.7 ps. The spread across one
link is therefore 53 ps in the north and 20 ps in the south.

Before and after
----------------

=====================================  ==================  ==================
figure                                 18:41 / 18:35 pair  18:55 / 19:12 pair
=====================================  ==================  ==================
setup WNS at SS (func)                 -37.9 ps            -18.4 ps
setup endpoints violated at SS         1,970               246
worst hold at SS (func)                -3.7 ps             +1.4 ps
worst hold at FF (func)                -8.2 ps             -3.7 ps
port register groups over the limit    8 at SS, 6 at FF    6 at SS, 0 at FF
worst port register offset, SS         88.5 ps             58.5 ps
=====================================  ==================  ==================

On the earlier pair the worst hold misses at FF sat in the top's return
input buffers (``u_load_return.u_sfu_buffer`` and ``u_l1_buffer``, 110 of
the 126 endpoints), whose registers were clocked up to 51 ps after the
mean.

How it was run
--------------

The sessions run in the router's timer. In sta one session took about ten
minutes and over 7 GB, and with ``read_spef -reduce`` the top's and the
quadrant's halves of each net no longer joined at the partition pins
(10,977 drivers with only part of their parasitics), so sta was not used.
In the router's timer every session read all parasitics with no warning
and found no loaded driver without them, and took 33 s and 2.1 GB.

Not covered here: the ring clock's port registers (the ring ports run at
100 MHz, asynchronous to ``clk``), the scan enable and ``test_mode``, which
reach every scan flop, and the TT corner. The quadrant's SRAMs have a
single typical view, so their paths are estimates.

Layout run 008
--------------

The same sessions on the final layouts of layout run 008 (flow of commit
a908fd8) give, in func and mbist, -25.6 ps of setup at SS on 78 paths out of
the quadrants (TNS -366.8 ps) and -6.2 ps of hold at FF on 24 paths into
them; setup into the quadrants keeps +47.0 ps at SS, and shift passes at
both corners. The port clock check finds 4 groups over 41.7 ps at SS, the
worst the top side of ``u_quad0`` ``lret_data`` at 45.0 ps from the mean of
470.6 ps.

Layout run 009
--------------

On the final layouts of layout run 009 (flow of commit d064897), with the
quadrants' clock pins delayed to the top's mean, the picture turns round.
The quadrants' port registers now sit within 15 ps of the mean of 561.5 ps
at SS, and the misses move to the top's own registers.

==========================  =====================================  ============================
session                     result                                 worst endpoints
==========================  =====================================  ============================
func and mbist, SS, setup   -20.4 ps, 1,523 endpoints, TNS         ``l1_ret_data`` and
                            -16,537.6 ps                           ``sfu_ret_data`` into the
                                                                   return buffers
func and mbist, FF, hold    -8.3 ps, 2 endpoints                   ``l1_ret_ready`` and
                                                                   ``sfu_ret_ready`` outputs
shift, SS                   passes
shift, FF, hold             -6.5 ps, 2 endpoints                   the same outputs
into / out of quadrants     setup -16.0 / +17.8 ps at SS,
                            hold +26.2 / +38.7 ps at FF
==========================  =====================================  ============================

The worst setup path runs from ``l1_ret_data[507]`` through five hold
cells (234 ps) into a gated return-buffer register, and the budget counts
from a register at the flat mean. The same path reads -0.5 ps at the top
alone, whose budgets count from the top's own mean. The port clock check
finds 35 groups over the 41.7 ps limit, all on the top side of the BIST,
reset and return-credit links (the BIST controller's and the return
distribution's registers at 513 to 535 ps), the worst ``u_quad0``
``bist_clear`` at 48.5 ps. Both point at the spread of the top's own tree,
which the next change has to narrow.

Layout run 010
--------------

On the final layouts of layout run 010 (flow of commit 38cadab), with the
staging SRAMs on the register tree's leaves and the surplus hold cells taken
out in the top's ECO rounds, hold passes in every session and the port
clocks pass.

==========================  =====================================  ============================
session                     result                                 worst endpoints
==========================  =====================================  ============================
func and mbist, SS, setup   -5.6 ps, 284 endpoints, TNS -520.5 ps  ``l1_ret_data`` and
                                                                   ``sfu_ret_data`` into the
                                                                   return buffers
func and mbist, FF, hold    +8.8 ps
shift, SS and FF            passes, hold +8.8 ps at FF
into / out of quadrants     setup +17.9 / +14.2 ps at SS,
                            hold +39.6 / +66.3 ps at SS
==========================  =====================================  ============================

The misses are the same return data inputs that the flow's final report
shows at -1.4 ps. Flat, their budget counts from the mean of all 72,783
registers (484.7 ps at SS) rather than the top's own, which costs about
4 ps. The port clock check's largest offset is 39.7 ps against the 41.7 ps
limit.

Layout run 011
--------------

On the final layouts of layout run 011 (flow of commit 43322bb; the
quadrant's layout is still that of run 009). The top's final stage now
extracts in OpenROAD, as sign-off does, while the quadrant's SPEF comes
from the router's own extraction, which reads less capacitance
(tools/README.rst, Extraction). The sessions were therefore run twice: once
on the SPEF files of the flow, and once with both levels extracted again in
OpenROAD from their final DEF files (``scripts/extract_spef.tcl``), which
``make flat-timing`` now does.

==========================  ===============================  =====================================
session                     flow's SPEF files                both levels from OpenROAD
==========================  ===============================  =====================================
func and mbist, SS, setup   passes, +1.0 ps                  -0.5 ps, 1 endpoint,
                                                             ``q2_opnd_data[929]``
func and mbist, FF, hold    passes, +3.5 ps                  passes, +8.7 ps
shift, SS and FF            passes, hold +3.7 ps at FF       passes, hold +6.9 ps at FF
into / out of quadrants,    +24.2 ps (into) / +1.0 ps (out)  +23.5 / -0.5 ps
SS setup
port clocks                 u_quad0 ``bist_fail``, 44.6 ps   u_quad0 ``bist_fail``, 44.1 ps
                            over 41.7 ps                     over 41.7 ps
==========================  ===============================  =====================================

The return inputs of run 010 pass now. The one setup miss runs from a
register in u_quad2, clocked at 552.8 ps at SS, through the top to its
output port. The port clock miss is the u_quad0 side of ``bist_fail``:
its 16 registers lie at 458.7 to 475.1 ps, where the top's mean, which
the heavier extraction of the top moved to 502.9 ps, is 44.1 ps later.
Run 010 read 39.7 ps on the same check with the lighter extraction on both
levels. Both misses are listed in signoff/pending.
