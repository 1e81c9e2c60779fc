Runs
====

One row for each run that decided something. Stages: synthesis, placement
(place), global route (groute). Timing is at SS with 5% OCV, 25 ps setup and
8 ps hold uncertainty, and ideal clocks (no tree yet), so hold figures are
before hold repair. DRC counts wait for detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL / flow commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - synthesis 94f530c
     - hrf_quad
     - 94f530c
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 59,468 cells, 30,031 um2
   * - synthesis eef2877
     - hrf_quad
     - eef2877
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 71,684 cells, 31,677 um2, SLVT 3.9%
   * - synthesis a834514
     - hailstone_rf
     - a834514
     - synthesis
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 15,702 cells, SLVT 6.2%
   * - place-top-1
     - hailstone_rf
     - 186fc7d
     - place
     - -136 (fill_out_data)
     - -32,861
     - n/a
     - n/a
     - n/a
     - 72% of the die
   * - place-quad-2
     - hrf_quad
     - eef2877 / d5bbb90
     - place
     - 0 (worst +42.6)
     - 0
     - -9.7
     - n/a
     - n/a
     - 87,455 cells, 68%
   * - place-quad-2
     - hrf_quad
     - eef2877 / d5bbb90
     - groute
     - 0 (worst +58.3)
     - 0
     - -9.9
     - none above the adjusted capacity with free tracks
     - not run
     - 68%
   * - place-top-2
     - hailstone_rf
     - eef2877 / d5bbb90
     - place
     - 0 (worst +41.0)
     - 0
     - -5.4
     - n/a
     - n/a
     - 22,650 cells, 72% of the die
   * - place-top-2
     - hailstone_rf
     - eef2877 / d5bbb90
     - groute
     - 0 (worst +23.2; -14 before repair on routed wires)
     - 0
     - -5.4
     - none above the adjusted capacity with free tracks
     - not run
     - 72% of the die
   * - place-quad-3
     - hrf_quad
     - eef2877 / afcd8e9
     - place
     - 0 (worst +70.8)
     - 0
     - -10.4
     - n/a
     - n/a
     - 98,621 cells, 68.4%
   * - place-top-3
     - hailstone_rf
     - eef2877 / afcd8e9
     - place
     - -3.8 (staging queue entry)
     - -3.8
     - -5.3
     - n/a
     - n/a
     - 72% of the die

Records: runs/placement.rst (the fill-bus exit and the estimate layers),
runs/synthesis.rst (cell counts, COLLECTORS choice, worst paths),
model/README.rst (the ordering models' runs), runs/bist_sweep.rst where it
exists.
