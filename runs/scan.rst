=================================
Scan chains on the final netlists
=================================

Every flop of both levels is a scan flop. The flow swaps the flops after the
floorplan and stitches them by location after the first global placement,
16 chains through each quadrant and 8 through the top, so the assembled
block has 72 chains from ``scan_in[c]`` to ``scan_out[c]``. The figures
below are from the final layouts of runs 015 (quadrant) and 018 (top), on
the netlists that ``make scan-shift`` writes from each final DEF.

Chains
======

The table is written by ``make scan-table`` from the scan shift log and
the chain traces that ``make check-targets`` makes in each final DEF.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops each
     - inverting
     - shift simulation
   * - 0 to 14 of each quadrant
     - ``hrf_quad``
     - 1019
     - yes
     - 1982 bits compared
   * - 15 of each quadrant
     - ``hrf_quad``
     - 1014
     - no
     - 1987 bits compared
   * - 64 to 70
     - ``hailstone_rf``
     - 1050
     - no
     - 1951 bits compared
   * - 71
     - ``hailstone_rf``
     - 1047
     - yes
     - 1954 bits compared

``hrf_quad``: 16 chains traced in the final DEF, 1014 to 1019 flops (0.5% apart), 16299 of 16299 scan flops on a chain.
``hailstone_rf``: 8 chains traced in the final DEF, 1047 to 1050 flops (0.3% apart), 8397 of 8397 scan flops on a chain.
Scan shift simulation: SCAN SHIFT PASS.

The requirement is that the chains of a level lie within 10% of each other.
The quadrant's are 0.5% apart and the top's 0.3%. Across both levels the
longest chain (1,050) is 3.6% longer than the shortest (1,014), so a
tester that loads all 72 chains together needs 1,050 shift cycles, 10.5 us
at 10 ns. The chain lengths that the simulation measures agree with the DEF
traces.

Chains 0 to 14 of each quadrant and chain 71 of the top give the
complement of their input. The simulation accepts a chain that inverts as
a whole, and the tester must expect it. Chain 71 carries the 109
flops of the ring domain at positions 2 to 110, between the two lockup
latches.

Runs
====

``make scan-shift`` runs the top's final netlist with the quadrant's final
netlist in all four places, in the simulator, with ``test_mode`` and
``scan_en`` at 1. It shifts 3,000 random bits into every chain at 10 ns and
compares ``scan_out`` with ``scan_in`` delayed by the chain's length once
the chain has filled. All 72 chains passed.

::

   chain 15: 1014 flops, not inverting, 1987 bits shifted through
   chain 64: 1050 flops, not inverting, 1951 bits shifted through
   chain 71: 1047 flops, inverting, 1954 bits shifted through
   72 chains, 0 errors
   SCAN SHIFT PASS

``make four-state-netlist`` runs the top's four-state testbench on the same
netlists from an unknown start. It holds both resets for their minimum
length, sends a little traffic through every interface, starts a BIST run
over the ring and polls it to its end, and fails if any control output is
unknown after reset or the BIST run reports a fail. It passed on these
netlists.

::

   resets released at 40000 ps
   BIST status 02 after 5 polls
   3503 main cycles, 0 errors
   FOUR STATE PASS

What these runs leave out
=========================

Both simulations use the kit's cell models without delays, so they check
the connection of the chains, not their timing. Shift and capture timing
is covered by the static timing of the ``shift`` mode at SS and FF, in each
level's sign-off and in the flat sessions. Capture is not simulated, and no
test patterns were generated, so the fault coverage of the chains is not
known. The broken-chain selftest of the scan shift run (``make
scan-shift-selftest``) was not run again on these netlists.
