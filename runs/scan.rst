=================================
Scan chains on the final netlists
=================================

Every flop of both levels is a scan flop. The flow swaps the flops after the
floorplan and stitches them by location after the first global placement,
16 chains through each quadrant and 8 through the top, so the assembled
block has 72 chains from ``scan_in[c]`` to ``scan_out[c]``. The figures
below are from the final layouts of run 011 (the quadrant's layout of run
009), on the netlists that ``make scan-shift`` writes from each final DEF.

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
     - 1018
     - no
     - 1983 bits compared
   * - 15 of each quadrant
     - ``hrf_quad``
     - 1025
     - yes
     - 1976 bits compared
   * - 64 to 71
     - ``hailstone_rf``
     - 964
     - no
     - 2037 bits compared

``hrf_quad``: 16 chains traced in the final DEF, 1018 to 1025 flops (0.7% apart), 16295 of 16295 scan flops on a chain.
``hailstone_rf``: 8 chains traced in the final DEF, 964 to 964 flops (0.0% apart), 7712 of 7712 scan flops on a chain.
Scan shift simulation: SCAN SHIFT PASS.

The requirement is that the chains of a level lie within 10% of each other.
The quadrant's are 0.7% apart and the top's are equal. Across both levels
the longest chain (1,025) is 6.3% longer than the shortest (964), so a
tester that loads all 72 chains together needs 1,025 shift cycles, 10.25 us
at 10 ns. The chain lengths that the simulation measures agree with the DEF
traces.

Chain 15 of each quadrant holds seven more flops than the others, and its
output is the complement of its input. The simulation accepts a chain that
inverts as a whole, and the tester must expect it. Chain 71 carries the 109
flops of the ring domain at positions 2 to 110, between the two lockup
latches.

Runs
====

``make scan-shift`` runs the top's final netlist with the quadrant's final
netlist in all four places, in the simulator, with ``test_mode`` and
``scan_en`` at 1. It shifts 3,000 random bits into every chain at 10 ns and
compares ``scan_out`` with ``scan_in`` delayed by the chain's length once
the chain has filled. All 72 chains passed. The run took 3 min 13 s after
2 min for writing the two netlists.

::

   chain 15: 1025 flops, inverting, 1976 bits shifted through
   chain 64: 964 flops, not inverting, 2037 bits shifted through
   72 chains, 0 errors
   SCAN SHIFT PASS

``make four-state-netlist`` runs the top's four-state testbench on the same
netlists from an unknown start. It holds both resets for their minimum
length, sends a little traffic through every interface, starts a BIST run
over the ring and polls it to its end, and fails if any control output is
unknown after reset or the BIST run reports a fail. It passed in 9 s.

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
