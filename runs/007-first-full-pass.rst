Run 007: first full pass, clock trees to GDS at both levels
===========================================================

Flow of commits 8118132 to 61a2fa6, RTL of 271ae18. Both levels now go
through the clock tree, repair behind the tree (setup, then hold in func and
shift at SS and FF), global and detailed routing, an ECO stage on the
extracted layout, fillers and the GDS stream. The quadrant's views for the
top come from its final stage, one corner a session.

Clock trees
-----------

The quadrant's tree is one tree of 2,169 buffers for 16,295 sinks, 298 to
319 ps of insertion and 20.6 ps of skew at placement. The 16 SRAM clock pins
are taken off while it is built and then hung on the nearest register leaf,
2 to 35 um away, so the macros are clocked with their flops and not on a
macro tree of their own. The clock gates sit about 200 ps early in the tree,
which their enables lose. In the first trial the wb_valid input into the
write-back slice gates missed by 11.5 ps at placement and 3.9 ps routed,
with 72 ps of setup at the RVT gate. The gates now go to SLVT before the
tree (their setup is 20 ps shorter at SS), and that path closed.

The top's tree is balanced to the quadrants' insertion from their views:
the quadrant clock pins are reached at about 140 to 220 ps and the top's own
registers at about 600 ps. The builder left the gated branches of the load
return queue 50 to 90 ps behind the free ones (registers over 560 to
700 ps), and every input port path into them then needed hold buffers. An
even-out pass of the tree behind it (a hook in tools/) pulled them into 560
to 620 ps in a trial. With that the top still took about 18,000 hold
buffers, so the register spread stays the top's main open item.

Figures
-------

====================================  ==================  ==================
Figure                                hrf_quad            hailstone_rf
====================================  ==================  ==================
worst setup behind the tree, placed   +25.8 ps            -17.6 ps
worst setup at global route           +8.0 ps             -54.7 ps
worst setup routed, extracted         +20.9 ps            -43.1 ps
worst setup after the ECO stage       no ECO needed       -7.1 ps (TNS -8.5)
worst hold, final                     +4.3 ps             +10.9 ps
router violations, final              0                   1 (V4 cut spacing)
hold buffers, all stages              9,514               18,004
cells, final (no fillers or taps)     about 101,700       about 43,900
utilization, final                    70 %                73 %
SLVT share, final                     17.0 %              20.2 %
detailed routing                      20 s                6 min, 6 min (ECO)
====================================  ==================  ==================

The one router violation at the top is a V4 cut-spacing error at the
die's south edge, (280.12, 0.04), between the pin vias of
fill_out_data[309] and l1_ret_data[266]. The quadrant's first route had
one as well, a full-height M5 spacing error between the last VDD strap and
a VSS strap that the grid generator adds 6 nm beside it when the straps are
snapped to the grid; the M5 straps now take their own pitch and spacing on
the track grid.

The top's misses are input port paths into the L1 and SFU return buffers
(l1_ret_valid, l1_ret_mask, sfu_ret_valid): the hold buffers that the
gated branches needed sit on the same paths and take the setup slack.

Sign-off
--------

The quadrant's first whole run (on a snapshot of the first final layout)
passed every layout check it reached and failed only where the scan enable
buffer of the stitch carried its net's name, which broke the netlist reader.
The second whole run, recorded, is in runs/signoff.csv, with the lines of
its report below.

Not run or not met in this pass: flat timing across both levels is in
runs/flat_timing.rst; the top's staging SRAM inputs keep 27.0 ps against
the 40 ps target (own SRAM path check).
