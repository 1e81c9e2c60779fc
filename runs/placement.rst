Placement of both levels
========================

The first top placement (place-top-1, flow of commit 186fc7d) missed by
-136 ps, with every failing path on the fill-bus exit::

   u_fill.g_slice[3].data[14]$_DFF_P_/QN   80.1 ps
   six BUFx3 and one HB1xp67 in a chain   448.7 ps
   fill_out_data[230] (out)               528.8 ps arrival, 393.0 ps required

The fill station sits near the spine's midpoint, as the specification asks,
so each exit bit crosses about 263 um of the spine to the south edge. The
placer's wire estimate used the platform's default layer values, which are
far slower than the M6 and M7 wires that global routing gives these nets,
and repair then strung buffers (including a hold buffer) on a path that had
no real problem. We set the estimate to M6 and M7 for the top
(`design(estimate_layers)`), barred the hold buffers from setup repair, and
gave the quadrant's outputs a transition limit so that each output register
drives the parent's wire hard enough. Repair on routed wires now runs at
global route with a 40 ps setup margin.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - worst setup slack (ps)
   * - place-top-1
     - hailstone_rf
     - place
     - -135.8
     - -135.8
   * - place-top-2
     - hailstone_rf
     - place
     - 0
     - +41.0
   * - place-top-2
     - hailstone_rf
     - groute, before repair
     - -14.0
     - -14.0
   * - place-top-2
     - hailstone_rf
     - groute, after repair
     - 0
     - +23.2
   * - place-quad-2
     - hrf_quad
     - groute, after repair
     - 0
     - +58.3

The functional SRAM paths of the quadrant at global route (place-quad-2,
ideal clocks) have +103.8 ps on the worst macro input (address of
``u_banks.g_macro[4]``) and +74.7 ps on the worst read-data path, both above
the 40 ps the specification asks. These are estimates before the clock tree
and before extraction, and the macros' Liberty is a single typical view.

Not run yet: clock tree, hold repair, detailed routing, GDS, and the whole
sign-off at either level.
