Run 006: return-link run lowered instead of packed
==================================================

Same netlists as runs 004 and 005. The 590 return-link and BIST pins go back
to 8.4 a micron (about 70 um of the inner edge), and the run now ends at the
quadrant's mid-height less the edge margin, so it starts at 58.4 um, beside
the top rows of the south macros, rather than at the south end of the band.
The lower half still holds all of it, as the floorplan check asks.

=============================================  ============  ============
Figure                                          run 005       run 006
=============================================  ============  ============
quadrant, worst setup placed                    +70.8 ps      +61.5 ps
quadrant, TNS routed, before repair           -3,146.5 ps       -5.1 ps
quadrant, worst setup routed, after repair      +31.4 ps      +60.7 ps
quadrant, into / out of the macros (routed)   +87.5/+81.9  +111.6/+98.2
quadrant, gcell edges over derated capacity      3,316         1,312
quadrant, SLVT share (routed)                    11.3 %        10.5 %
top, worst setup placed                          -3.8 ps      +18.7 ps
top, worst setup routed, after repair          -108.7 ps      +49.9 ps
top, TNS routed, after repair                  -583.3 ps          0
top, staging macros in / out (routed)        +113.1/+120.8  +86.4/+107.5
=============================================  ============  ============

Both levels now close at placement and on global routes with ideal clocks,
with no overflow (1,312 and 1 gcell edges over the capacity derated by
25 %, all with free tracks). Before the repair on routes the quadrant's read
data into the collar's compare flop of macro 4 had +6.2 ps, so the 40 ps of
the functional SRAM paths rest on that repair. The floorplan check passes at
both levels, and the early sign-off run on each placed DEF gives its best
verdict::

  SIGNOFF PARTIAL hrf_quad (not signed off): 5 passed
  SIGNOFF PARTIAL hailstone_rf (not signed off): 5 passed

Not checked in this run: hold (worst -9.3 ps at the quadrant and -5.4 ps at
the top with ideal clocks, no repair yet), clock tree, detailed routing and
DRC. The top was timed against the quadrant's views written from its placed
database, before the quadrant's repair on routes.
