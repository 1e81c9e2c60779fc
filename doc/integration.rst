==============================
Hailstone-RF integration notes
==============================

``hailstone_rf`` is one SM's operand register file and collector array, a
hard block of 554.688 x 527.040 um in ASAP7 that runs at 1.2 GHz at SS. It is
placed once per SM. Inside it, four copies of the quadrant partition
``hrf_quad`` (196.992 x 259.200 um) sit at the corners, and a 129.6 um spine
between them holds the top's own logic: the load-return staging buffer, the
MBIST controller, the ring node and the fill bus station. These notes tell
the chip team what it needs to place, connect, time and test the block. The
signals themselves are specified in *Hailstone-RF interface*, and the reasons
behind the sizes and budgets in *Hailstone-RF specification*.

The views below come from layout runs 015 (quadrant) and 018 (top). The
block is not signed off: the repository's README gives the state of each
level's whole sign-off run and lists every open item. Flat timing across
both levels and the port clocks pass on these layouts
(runs/flat_timing.rst).

Views
=====

``make views`` collects and writes every view under ``build/views/LEVEL/``
for both levels, and then reads them back. Nothing of it is committed. The
views are taken from the final stage of each level and never start the
layout flow, so the layouts must be built first (``make quad top``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final stream. The top's holds the four quadrants merged in
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions on every
       layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), written from the functional constraints and the
       extracted final layout
   * - ``LEVEL.v``
     - final netlist, without taps and fillers
   * - ``LEVEL.spef``
     - parasitics of the final layout, from the extraction that sign-off
       uses (the kit's rules and its via resistance)
   * - ``sdc/func.sdc``, ``sdc/mbist.sdc``, ``sdc/shift.sdc``
     - the constraints of each mode, with ``ports.sdc``, which each sources

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes slow delays. The constraints are read
without their ``set_driving_cell`` lines, which the model writer would
otherwise count into every arc. The top's model times each quadrant by the
quadrant's model of the same corner. Note that the quadrant's views here are
written from the sign-off extraction, while the top's layout flow reads the
quadrant views that the flow writes from its own extraction.

The constraints take the reference of every port budget from
``at_mean_arrival`` of the sign-off command's SDC helper. A chip flow without
that helper must replace it by its own reference to the mean clock arrival
at the port registers (see "Clocks").

The read-back links the top's netlist against the LEF and Liberty views
alone, at SS, reads the top's functional constraints on it, and fails if
anything does not match. On run 018 it gave:

::

   read-back: hailstone_rf linked, 45535 instances, 4 of hrf_quad
   read-back: hailstone_rf, 11118 signal pins alike in the netlist, LEF and Liberty; supply pins VDD:POWER, VSS:GROUND
   read-back: hrf_quad, 2786 signal pins alike in the netlist, LEF and Liberty; supply pins VDD:POWER, VSS:GROUND
   read-back: paths through u_quad0 are timed by the quadrant's model
   read-back: PASS

The whole target took 3 min 8 s on 4 threads from the final stages of run
011, of which the two extractions took about two minutes. ``make
views-selftest`` checks that a timing model without its SPEF and a
read-back without the top's LEF both fail.

Outline and orientation
=======================

The block is drawn in R0 with the fill bus entering on the north edge and
leaving on the south edge, so it is placed with north toward the network
port and south toward the L1. The quadrants are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - instance
     - corner
     - orientation
     - operand and dispatch ports
   * - ``u_quad0``
     - NW
     - R0
     - west edge
   * - ``u_quad1``
     - NE
     - MY
     - east edge
   * - ``u_quad2``
     - SW
     - MX
     - west edge
   * - ``u_quad3``
     - SE
     - R180
     - east edge

A 15.552 um strip along the west and east edges holds the top's port
buffers, and the two quadrants of a side are 8.64 um apart. The block uses
M1 to M7 for signals and M8 and M9 for power only. The LEF obstructs M1 to
M9 over the whole outline, so the chip routes nothing across the block.

Pins
====

Each quadrant's dispatch, operand, ALU writeback and load-return done pins
stand on the die edge straight across the strip from the quadrant's own
pin, at the same height and on the same layer. They are grouped by bit
slice, beside the macros of that slice.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - ports
     - edge
     - layers
     - placement
   * - ``qN_disp_*``, ``qN_opnd_*``, ``qN_wb_*``, ``qN_ldone_*``
     - W (N = 0, 2), E (N = 1, 3)
     - M4, M6
     - beside quadrant N, grouped by bit slice
   * - ``l1_ret_data``, ``l1_ret_mask``, ``sfu_ret_data``, ``sfu_ret_mask``
     - S
     - M5
     - in eight groups, each under the staging macro of its 64 bits
   * - ``*_ret_valid``, ``*_ret_ready``, ``*_ret_quad``, ``*_ret_addr``
     - S
     - M7
     - at the spine's centre
   * - ``fill_out_*``
     - S
     - M7
     - a band at the spine's centre
   * - ``fill_in_*``
     - N
     - M7
     - a band at the spine's centre, above ``fill_out``
   * - ``scan_in``, ``scan_out`` of chains 0 to 31 and 32 to 63
     - N
     - M5
     - west and east quarters of the spine
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``ring_*``, scan chains 64 to 71
     - N
     - M5
     - middle half of the spine

Supplies and power grid
=======================

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the top's grid, 1.6 um wide at a 10.8 um pitch, which the chip's
grid lands on. Note that the LEF abstract also lists the M8 straps and the
M1 and M2 rails under ``VDD`` and ``VSS``. The chip should connect on M9
only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - quadrant
     - M1 and M2 rails, M5 straps (0.12 um at 5.472 um) and M6 straps
       (0.288 um at 5.4 um). The M6 straps are the quadrant's supply pins,
       and the macros' M4 pins take the M5 straps above them
   * - top
     - M1 and M2 rails in the spine and strips, M7 straps (0.544 um at
       10.8 um) landing on the quadrants' M6 straps, and M8 and M9 straps
       (1.6 um at 10.8 um). The staging macros get M7 straps of their own at
       2.7 um

The static IR-drop limit of 3% of the supply is shared between the levels,
because a cell inside a quadrant sees the top's drop to the quadrant's
supply pins plus the quadrant's own.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - share
     - measured
     - run
   * - quadrant
     - 1.0%
     - 0.684%
     - sign-off, layout run 015
   * - top
     - 2.0%
     - 1.634%
     - sign-off, layout run 018
   * - both
     - 3.0%
     - 2.317%
     - ``make check-ir-split`` on both runs

The drop assumes the macro power of the requirements at full access
(2.0 mW a register file macro, 0.8 mW a staging macro), so these figures
are estimates. The chip's own drop down to the M9 pins comes on top of them
and is not budgeted here.

Clocks
======

``clk`` is the main clock, 833 ps (1.2 GHz), half the memory-fabric clock,
so load returns cross synchronously. It comes from the chip's tree at the
``clk`` pin on the north edge, and the block's own tree carries it down the
spine to the four quadrants' clock pins. Every port budget counts from the
mean clock arrival at the port registers, not from the pin. On run 018 the
register that the budget table below takes as that reference was clocked
488.8 ps after the ``clk`` pin at SS (late arrival). The block's own tree
places each quadrant's registers within 11.9 ps of the top's own mean at
SS, so the same reference serves the top alone and the block timed flat. The timing models carry this latency in their
arcs, so the chip times the block from its ``clk`` pin.

``ring_clk`` is 10 ns (100 MHz) and asynchronous to ``clk``. Every path
between the two domains is a handshake or a word that one qualifies, bounded
to one main-clock period. ``test_mode`` drives the test clock mux. It is 0 in
functional use and in MBIST, where the ring domain runs on ``ring_clk``, and
1 in scan, where the ring domain runs on ``clk`` so that every chain shifts
on one clock. ``test_mode`` is static within a mode.

Resets
======

Both resets are active low and asynchronous at the pin, and each goes
through a two-flop synchronizer on its own clock. The clocks must run during
reset. ``ring_clk`` may stop at other times, and the ring and both handshakes
then wait until it runs again.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every main-domain control register: readies, collectors, reuse
       latches, write buffers, staging queues, credits and the BIST
       controller. Transfers in flight are lost
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring command unit, the ring registers and the ring halves of both
       handshakes

Neither reset touches the fill bus station or the ring's forwarding stage,
and the register file and staging macros keep their contents. The edge at
which each port closes and reopens, and what each reset does at each port,
are given in *Hailstone-RF interface*, section "Resets". Both resets may be
asserted together.

At power-up, ``ring_rst_n`` must be asserted no later than ``rst_n`` is
released. Otherwise the ring half of the command handshake may hold a high
request from power-up, which the main side executes as a command (see
*Hailstone-RF interface*, section "Resets").

Fill bus station
================

The SM's 576-bit fill bus crosses the block from ``fill_in`` on the north
edge to ``fill_out`` on the south edge through one register station near
the spine's midpoint. Its latency is exactly one ``clk`` cycle, and it has no
reset and no backpressure. ``fill_out_data`` holds the last word for which
``fill_in_valid`` was high. The station runs through either reset and
through MBIST, so the chip needs no fill traffic control around them.

Port budgets
============

Budgets are maximum input and output delays from the mean clock arrival at
the port registers, and the minimum is 0 at every port. Each input goes
straight into a port register and each output comes from one, except the
ring ports, whose one-cycle forwarding path has logic on both sides. The
constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load every
output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - interface
     - input
     - output
     - edge
   * - dispatch (``qN_disp_*``)
     - 333 ps
     - 333 ps
     - W or E
   * - operands (``qN_opnd_*``)
     -
     - 333 ps
     - W or E
   * - ALU writeback (``qN_wb_*``)
     - 375 ps
     - 375 ps
     - W or E
   * - load-return done (``qN_ldone_*``)
     -
     - 333 ps
     - W or E
   * - L1 and shared-function returns
     - 458 ps
     - 458 ps
     - S
   * - fill bus
     - 415 ps
     - 415 ps
     - N in, S out
   * - ring
     - 4.0 ns
     - 4.0 ns
     - N, on ``ring_clk``
   * - scan
     - 200 ps, 2.0 ns in ``shift``
     - 200 ps, 2.0 ns in ``shift``
     - N

These come from the requirements, and *Hailstone-RF specification*, section
"Timing budgets", derives the quadrant's budgets from them. The load-return
latency from ``l1_ret`` to ``qN_ldone`` is given in *Hailstone-RF
interface*, section "Load returns".

Per-partition timing budgets
============================

A quadrant's budgets follow from the top's. On the outer edge a path runs
from the die pin through the top's port buffer and across the strip to the
quadrant's pin, so the quadrant's budget is the top's plus the top's share.
The constraints give that share 50 ps, 10 ps more than the specification's
estimate of a ``BUFx2`` and 15 um of wire. On the inner edge a top register
in the spine drives or takes each pin, and the 808 ps left after setup
uncertainty are split about evenly, 400 ps to each side. The scan pins run
from the north edge down the spine, and the top keeps 300 ps of the
quadrant's 500 ps (2.0 of 4.0 ns in ``shift``).

``make budgets`` measures both sides at SS in every mode. The quadrant's
side is timed on the quadrant's final layout alone against its own
constraints. The top's side comes from flat sessions of both levels, with
each level's netlist and sign-off SPEF, in which each path through a
quadrant pin is split at the first cell inside the quadrant on the way in
and the last one on the way out. The quadrant's stub of each boundary net
therefore counts on both sides. Where the path has a top port, the top's
share is the delay between the port and that cell. Where a top register
drives or takes the pin, the share is counted from the budgets' reference
clock arrival (488.8 ps at SS on layout run 018), and on the way out that reference carries
the clock reconvergence credit of one dispatch path, not the path's own.
The top's side slack is its share's budget less the measured share, and
every figure is the worst over the four quadrants.

The table below is from layout runs 015 (quadrant) and 018 (top) (``make budgets``, which writes it
to build/budgets/table.rst). Slacks are given as func / mbist / shift, in
ps.

.. list-table::
   :header-rows: 1
   :widths: 8 5 11 14 11 17 17 17

   * - group
     - dir
     - top budget
     - top's share (budget, measured)
     - quadrant budget
     - top side slack
     - quadrant side slack
     - flat slack
   * - ``disp``
     - in
     - 333.0
     - 50.0, 173.0
     - 383.0
     - -123.0 / -123.0 / -123.0
     - 108.1 / 108.1 / 9275.1
     - 81.4 / 81.4 / 9249.4
   * - ``disp``
     - out
     - 333.0
     - 50.0, 52.5
     - 383.0
     - -2.5 / -2.5 / -2.5
     - 68.2 / 68.2 / 9235.2
     - 60.8 / 60.8 / 9224.1
   * - ``opnd``
     - out
     - 333.0
     - 50.0, 224.4
     - 383.0
     - -174.4 / -174.4 / -174.4
     - 45.6 / 45.6 / 9212.6
     - 50.9 / 50.9 / 9214.2
   * - ``wb``
     - in
     - 375.0
     - 50.0, 226.1
     - 425.0
     - -176.1 / -176.1 / -176.1
     - 24.9 / 24.9 / 9191.9
     - 18.7 / 18.7 / 9186.7
   * - ``wb``
     - out
     - 375.0
     - 50.0, 32.6
     - 425.0
     - 17.4 / 17.4 / 17.4
     - 97.7 / 97.7 / 9264.7
     - 102.9 / 102.9 / 9266.2
   * - ``ldone``
     - out
     - 333.0
     - 50.0, 47.3
     - 383.0
     - 2.7 / 2.7 / 2.7
     - 86.8 / 86.8 / 9253.8
     - 78.4 / 78.4 / 9241.7
   * - ``lret``
     - in
     - register
     - 400.0, 611.0
     - 400.0
     - -211.0 / -211.0 / -212.0
     - 93.5 / 93.5 / 9260.5
     - 16.4 / 16.4 / 9183.4
   * - ``lret``
     - out
     - register
     - 400.0, 153.6
     - 400.0
     - 246.4 / 246.4 / 226.6
     - 121.5 / 121.5 / 9288.5
     - 332.8 / 332.8 / 9499.8
   * - ``bist``
     - in
     - register
     - 400.0, 489.2
     - 400.0
     - -89.2 / -89.2 / -90.2
     - 108.3 / 108.3 / 9275.3
     - 77.1 / 77.1 / 9244.1
   * - ``bist``
     - out
     - register
     - 400.0, 249.6
     - 400.0
     - 150.4 / 150.4 / 130.6
     - 77.9 / 77.9 / 9244.9
     - 245.3 / 245.3 / 9412.3
   * - ``scan``
     - in
     - 200.0 (2000.0)
     - 300.0 (2000.0), 350.3
     - 500.0 (4000.0)
     - -50.3 / -50.3 / 958.3
     - 39.7 / 39.7 / 4652.6
     - 44.0 / 44.0 / 5556.0
   * - ``scan``
     - out
     - 200.0 (2000.0)
     - 300.0 (2000.0), 296.9
     - 500.0 (4000.0)
     - 3.1 / 3.1 / 1703.1
     - 75.7 / 75.7 / 5742.7
     - 85.8 / 85.8 / 7440.5

The quadrant keeps every one of its budgets. The top keeps its share on the
outputs that pass a port buffer alone (``disp_ready``, ``wb_ready`` and
``ldone``, 32.6 to 52.5 ps against 50 ps), but not where its hold repair has
put delay cells in front of a quadrant pin or behind one (the dispatch,
writeback and operand groups, 203 to 228 ps), nor on the return and BIST
broadcasts, which spend up to 583.5 ps after the reference (516.2 ps at SS)
on the buffered spine wire against 400 ps. These paths close in flat timing
because the quadrant's real paths behind those pins are shorter than its
budget: every group keeps at least 9.6 ps flat (writeback inputs). A new
quadrant layout that used its whole budget on these pins would fail flat,
so the top's share on them must come back under budget before the
quadrant's paths behind them grow.

Memory test
===========

The MBIST controller runs March C- over all 72 macros and is started and
read over the configuration ring. A run blocks the block's traffic, since
the controller drops ``l1_ret_ready``, ``sfu_ret_ready`` and every
``qN_disp_ready`` and ``qN_wb_ready`` until it ends, and it leaves every
register and staging entry at zero. The fill bus keeps running. A run takes
about 2,585 ``clk`` cycles (2.15 us) from START to ``done`` with an idle
block.

A host sends four-byte frames (hop count, command, address, data), and our
node takes a request whose hop count is 0 and replies in its place. For a
host next to our node:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - step
     - request
     - reply
   * - start BIST (write CTRL, START)
     - ``00 02 00 01``
     - ``80 02 00 01``
   * - poll STATUS until ``done`` is 1 and ``busy`` is 0
     - ``00 01 01 00``
     - ``80 01 01 0A`` (done, a fail bit set)
   * - read RESULT0 to RESULT8
     - ``00 01 02 00`` to ``00 01 0A 00``
     - ``80 01 05 08`` for RESULT3

Fail bit ``i`` is macro ``i``. Quadrant macros are ``16N + 4 x bank +
slice`` and staging macros ``64 + k``, so the RESULT3 reply above names
macro 27, quadrant 1, bank 2, slice 3. Register addresses and bits are given
in *Hailstone-RF interface*, section "Ring", and the sequence in section
"BIST".

Scan
====

Scan is full, with 72 chains: 16 through each quadrant (``scan_in[16N+15:16N]``)
and 8 through the top (chains 64 to 71). Shift and capture run at 10 ns with
``test_mode`` at 1. ``scan_en`` at 1 shifts, and at 0 the next ``clk`` edge
captures. The longest chain holds 1,025 flops, so a full load takes 1,025
shift cycles (10.25 us). Chains 15, 31, 47 and 63 invert, and the tester
must expect their output complemented. The chain lengths, their balance and
the shift simulation through every chain on the final netlists are recorded
in *Scan chains on the final netlists*.

Estimates
=========

The SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64``) have a
single typical timing view, which every corner uses with twice the usual
derate. Every figure of a path into or out of a macro is therefore an
estimate: the SRAM path margins, the top's setup miss on the return inputs,
which pass hold cells shared with the staging macros' write data, and the
MBIST timing. The port arcs of the timing models start and end at port
registers and do not pass through a macro. The IR-drop figures rest on the
estimated macro power given above.
