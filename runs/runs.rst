Runs
====

One row for each run that decided something. Stages: synthesis, placement
(place), global route (groute), and the final stage with its GDS. Timing is
at SS with 5% OCV, 25 ps setup and 8 ps hold uncertainty. Runs 001 to 006
have ideal clocks, so their hold is before hold repair and they have no DRC
count; runs 007 to 011 are timed on the extracted layout with the clock
trees, and their DRC column is the router's count on the final database.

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
   * - `001 <001-quad-first-netlist.rst>`_
     - hrf_quad
     - working tree of a834514
     - place
     - 0.0 (arbiter untimed)
     - 0
     - -10.6
     - not run
     - not routed
     - 57,540 cells; 186.624 x 259.2 um, 62.7 %
   * - `002 <002-quad-full-netlist.rst>`_
     - hrf_quad
     - eef2877 / 186fc7d
     - groute
     - 0.0 / 0.0 (worst +16.1 routed)
     - 0 / 0
     - -9.6
     - 0
     - not routed
     - 71,684 cells; 196.992 x 259.2 um, 68 %
   * - `003 <003-top-first.rst>`_
     - hailstone_rf
     - eef2877 / 186fc7d
     - groute
     - -135.8 / -91.5 (fill_out_data)
     - -32,861 / -6,804
     - -8.9
     - 0
     - not routed
     - 554.688 x 527.04 um, 72 %
   * - `004 <004-repair-on-routes.rst>`_
     - hrf_quad
     - eef2877 / d5bbb90
     - groute
     - +42.6 / +58.3
     - 0 / 0
     - -9.9
     - 0
     - not routed
     - 68 %
   * - `004 <004-repair-on-routes.rst>`_
     - hailstone_rf
     - eef2877 / d5bbb90
     - groute
     - +41.0 / +23.2 (-14.0 before repair)
     - 0 / 0
     - -5.4
     - 0
     - not routed
     - 72 %
   * - `005 <005-link-pins-lower-half.rst>`_
     - hrf_quad
     - eef2877 / 2ad1213
     - groute
     - +70.8 / +31.4 (-84.3 before repair)
     - 0 / 0 (-3,146 before repair)
     - -10.5
     - 0
     - not routed
     - 68.4 %
   * - `005 <005-link-pins-lower-half.rst>`_
     - hailstone_rf
     - eef2877 / 2ad1213
     - groute
     - -3.8 / -108.7 (lret_data into u_quad0)
     - -83.5 / -583.3
     - -5.3
     - 0
     - not routed
     - 72 %

   * - `006 <006-link-run-lowered.rst>`_
     - hrf_quad
     - eef2877 / 6a7dab4
     - groute
     - +61.5 / +60.7
     - 0 / 0
     - -9.3
     - 0
     - not routed
     - 196.992 x 259.2 um, 68 %
   * - `006 <006-link-run-lowered.rst>`_
     - hailstone_rf
     - eef2877 / 6a7dab4
     - groute
     - +18.7 / +49.9
     - 0 / 0
     - -5.4
     - 0
     - not routed
     - 554.688 x 527.04 um, 72 %

   * - `007 <007-first-full-pass.rst>`_
     - hrf_quad
     - 271ae18 / 61a2fa6
     - final (GDS)
     - +20.9 (routed, extracted)
     - 0
     - +4.3
     - 0
     - 0
     - 70 %, SLVT 17.0 %
   * - `007 <007-first-full-pass.rst>`_
     - hailstone_rf
     - 271ae18 / 61a2fa6
     - final (GDS)
     - -7.1 (after the ECO stage)
     - -8.5
     - +10.9
     - 0
     - 1
     - 73 %, SLVT 20.2 %
   * - `008 <008-clock-pins-and-pins.rst>`_
     - hrf_quad
     - 271ae18 / a908fd8
     - final (GDS)
     - +28.3
     - 0
     - +8.8
     - 0
     - 0
     - 70 %
   * - `008 <008-clock-pins-and-pins.rst>`_
     - hailstone_rf
     - 271ae18 / a908fd8
     - final (GDS)
     - +5.9 (after the ECO stage)
     - 0
     - +12.4
     - 0
     - 0
     - 73 %
   * - `009 <009-grid-and-partition-clocks.rst>`_
     - hrf_quad
     - 271ae18 / d064897
     - final (GDS)
     - +28.3
     - 0
     - +8.8
     - 0
     - 0
     - 70 %
   * - `009 <009-grid-and-partition-clocks.rst>`_
     - hailstone_rf
     - 271ae18 / d064897
     - final (GDS)
     - -0.5 (after the ECO stage)
     - -0.7
     - +10.0
     - 0
     - 0
     - 73 %
   * - `010 <010-top-clock-and-eco.rst>`_
     - hailstone_rf
     - 271ae18 / 38cadab
     - final (GDS)
     - -1.4 (after two ECO rounds; -157.3 at groute, -170.7 routed)
     - -3.3
     - +5.9
     - 18 edges, 18 tracks (groute)
     - 0
     - 73 %, SLVT 29.9 %
   * - `011 <011-top-extraction.rst>`_
     - hailstone_rf
     - 271ae18 / 43322bb
     - final (GDS)
     - +0.4 (after three ECO rounds; -171.4 routed), OpenROAD extraction
     - 0
     - +12.4
     - as run 010 (same routed database)
     - 0
     - 73 %, SLVT 28.3 %
   * - `012 <012-quad-extraction.rst>`_
     - hrf_quad
     - 271ae18 / b110ebe
     - final (GDS)
     - +33.2 (no ECO round), OpenROAD extraction, every mode at SS
     - 0
     - +5.2
     - 0
     - 0
     - as run 009
   * - `013 <013-revised-rtl.rst>`_
     - hrf_quad
     - 3c23eb9 / 90f0686
     - final (GDS)
     - +46.1 (one ECO round)
     - 0
     - +8.4
     - 0
     - 0
     - 71,320 cells at synthesis; 62.9 % at the floorplan
   * - `013 <013-revised-rtl.rst>`_
     - hailstone_rf
     - 3c23eb9 / 90f0686
     - final (GDS)
     - +11.1 (one ECO round; -5.0 routed)
     - 0
     - +12.8
     - 0
     - 0
     - 17,091 cells at synthesis
   * - `014 <014-final-stage-electrical.rst>`_
     - hrf_quad
     - 3c23eb9 / 140d9d0
     - final (GDS)
     - +6.1 (one ECO round; wb_valid's new port buffer)
     - 0
     - +8.5
     - 0
     - 0
     - SLVT 15.4 %
   * - `014 <014-final-stage-electrical.rst>`_
     - hailstone_rf
     - 3c23eb9 / 2825978
     - final (GDS)
     - +0.7 (one ECO round); flat -31.3
     - 0
     - +12.7
     - 0
     - 0
     - SLVT 30.0 % final, 32.6 % placed
   * - `015 <015-quadrant-clocks.rst>`_
     - hrf_quad
     - 3c23eb9 / ff71d7f
     - final (GDS)
     - +24.9 (one ECO round; 8 threads)
     - 0
     - +8.4
     - 0
     - 0
     - 71,320 cells at synthesis; SLVT 15.4 %
   * - `015 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / ff71d7f
     - final (GDS)
     - +0.7 (one ECO round); flat -31.3 on 143 endpoints, port clocks 45.9 ps off
     - 0
     - +12.7
     - 0
     - 0
     - SLVT 30.0 %
   * - `016 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / dfd67ae without the port buffer change
     - final (GDS)
     - +3.7; flat -0.1 on 1 endpoint, port clocks pass
     - 0
     - +12.7
     - 0
     - 0
     - SLVT 30.0 %
   * - `017 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / trial, not kept
     - final, stopped in ECO round 3
     - +2.8 (ECO round 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `018 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / dfd67ae
     - final (GDS)
     - +5.7 (one ECO round); flat +3.0, port clocks 19.5 ps off
     - 0
     - +12.7
     - 0
     - 0
     - 45,523 cells, SLVT 30.0 %
   * - `019 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / trial on 8a5ee16, not kept
     - final (GDS)
     - -3.0 (three ECO rounds; -8.2 routed)
     - -6.9
     - +12.1
     - 0
     - n/a
     - SLVT 3.5 % placed, 14.1 % final
   * - `020 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / trial 098d1e7 on 6d6fade, not kept
     - final (GDS)
     - +0.5 (two ECO rounds; -2.5 routed); flat -6.5 on 236 endpoints, port clocks pass
     - 0
     - +12.7
     - 0
     - 0
     - 47,672 cells, SLVT 31.0 % placed, 30.0 % final
   * - `021 <015-quadrant-clocks.rst>`_
     - hailstone_rf
     - 3c23eb9 / trial e552fa9 on run 020, not kept
     - final (GDS)
     - +5.2 (three ECO rounds; -2.5 routed); flat -2.3 on 2 endpoints, port clocks pass
     - 0
     - +12.7
     - 0
     - 0
     - 47,995 cells, SLVT 31.0 % placed, 30.0 % final
   * - `release 1.0 <release-1.0.rst>`_
     - hrf_quad
     - 3c23eb9 / a5ad16c, clean clone
     - final (GDS)
     - +24.9 (as run 015); sign-off +25.9, SIGNOFF PASS, release bars PASS
     - 0
     - +8.4
     - 0
     - 0
     - 71,304 cells at synthesis, 70.25 % utilization
   * - `release 1.0 <release-1.0.rst>`_
     - hailstone_rf
     - 3c23eb9 / a5ad16c, clean clone
     - final (GDS)
     - +5.7 (as run 018)
     - 0
     - +12.7
     - 0
     - 0
     - SLVT 30.0 % final
   * - `022 <016-merge-owner.rst>`_
     - hrf_quad
     - 3480839 / e3e07f5
     - final (GDS)
     - +13.1; sign-off +11.2
     - 0
     - +8.9
     - 0
     - 0
     - 71,772 cells at synthesis, 71 % utilization, SLVT 14.0 % final
   * - `022 <016-merge-owner.rst>`_
     - hailstone_rf
     - 3480839 / e3e07f5
     - final (GDS)
     - -0.5 (three ECO rounds; -9.1 routed); flat -5.6 at 28 endpoints
     - -1.0
     - +12.6
     - 0
     - 0
     - 17,011 cells at synthesis, 73 % utilization, SLVT 30.0 % final
   * - `023 <016-merge-owner.rst>`_
     - hailstone_rf
     - 3480839 / trial, not kept
     - final (GDS)
     - -0.2 (return input clock gates delayed)
     - -2.4
     - +12.6
     - 0
     - 0
     - SLVT 30.0 % final
   * - `024 <016-merge-owner.rst>`_
     - hailstone_rf
     - 3480839 / 514f5a3
     - final (GDS)
     - +0.7 (19 operand port buffers BUFx6f); sign-off +0.7 (partial run); flat -5.1 at 31 endpoints, port clocks pass
     - 0
     - +12.6
     - 0
     - 0
     - 73 % utilization, SLVT 30.0 % final
   * - `025 <017-flat-reference.rst>`_
     - hailstone_rf
     - 3480839 / trial branch, not kept
     - final (GDS)
     - -1.6 (quadrant clocks within 1.3 ps of the top's, flat mean +0.4 estimated; L1 gate enables)
     - -2.8
     - +12.6
     - 0
     - 0
     - SLVT 30.0 % final
   * - `026 <017-flat-reference.rst>`_
     - hailstone_rf
     - 3480839 / trial branch, not kept
     - final (GDS)
     - +0.7 (gate clock buffers trimmed); flat -0.0 at 1 endpoint
     - 0
     - +12.6
     - 0
     - 0
     - SLVT 30.0 % final
   * - `027 <017-flat-reference.rst>`_
     - hailstone_rf
     - 3480839 / a1219ad
     - final (GDS)
     - +3.3 (flat margin 1 ps); sign-off +1.8 (whole run, SIGNOFF OPEN on the throughput goal); flat +3.2, port clocks pass
     - 0
     - +12.6
     - 0
     - 0
     - SLVT 30.0 % final

Runs 001 to 006 give WNS at placement / at global route after the repair on
routed wires, with ideal clocks; runs 007 to 027 give it on the extracted
final layout with propagated clocks, and their hold is after repair; overflow counts gcell edges over their
full capacity. Records: 001 to 005 as linked, runs/placement.rst (the
fill-bus exit and the estimate layers),
runs/synthesis.rst (cell counts, COLLECTORS choice, worst paths),
model/README.rst (the ordering models' runs), runs/bist_sweep.rst where it
exists. The release 1.0 rows are the build inside one ``make signoff`` from a
clean clone of a5ad16c, whose final DEFs a second clean clone rebuilt byte
for byte (runs/release-1.0.rst).
