Run 005: return-link pins packed into the quadrant's lower half
================================================================

Same netlists as run 004. The floorplan check holds the quadrant's return
link and BIST pins to the half of its inner edge that the top turns toward
the die's middle, so the 590 pins now start at the south end of the band at
14.4 a micron (about 41 um) instead of 8.4 (about 70 um), and the supply
ports keep only their M6 straps as pins.

============================================  ===========  ===========
Figure                                         run 004      run 005
============================================  ===========  ===========
quadrant, worst setup placed                   +42.6 ps     +70.8 ps
quadrant, worst setup routed, before repair     met         -84.3 ps
quadrant, worst setup routed, after repair     +58.3 ps     +31.4 ps
quadrant, into / out of the macros (routed)   +103.8/+74.7  +87.5/+81.9
quadrant, gcell edges over derated capacity     2,160        3,316
top, worst setup placed                        +41.0 ps      -3.8 ps
top, worst setup routed, after repair          +23.2 ps    -108.7 ps
top, TNS routed, after repair                      0        -583.3 ps
============================================  ===========  ===========

The quadrant still closes on routes, and its SRAM paths keep more than
40 ps, but the denser link run crowds the east end of the band: before the
repair on routes ``rd_out`` into ``g_slot[8].u_slot.g_slice[3]`` read
-84.3 ps. At the top the worst paths now run from the load-return
distribution register to the quadrants' link pins::

  u_load_return.u_pipeline.u_distribution.g_slice[4].bits[43]$_DFF_P_
  -> u_quad0/lret_data[315]    arrival 839.4 ps, required 730.7 ps, -108.7 ps

Each distribution bit drives all four quadrants from near the spine's
midpoint. On routed wires the repair left a chain of eight BUFx2 stages
(about 100 ps each) on the branch to u_quad0, and the quadrant's view asks
77 ps of setup at the pin, where its port register sits behind the crowded
pins. At placement the top misses by -3.8 ps on
``u_load_return.u_l1_buffer.quad[0][1]`` into the staging queue's entry
fields, within the -42 ps target.

Not fixed in this run. The next attempts, in order: give the link run
back its length by starting it beside the south macros' top rows (the
lower half reaches 129.6 um) at 8.4 a micron, which keeps it under the
half; copy the distribution register per side of the spine, which is an
RTL change raised with the top's RTL engineer; and repair the top's
routed branches with larger buffers allowed on the spine's M6 and M7.
