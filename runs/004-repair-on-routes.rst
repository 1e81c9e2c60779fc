Run 004: repair on global routes, output transition and wire values
===================================================================

Same netlists as runs 002 and 003. The changes are those listed in their
records: the quadrant's outputs are held to a 120 ps transition in repair,
hold buffers are out of setup repair, the top estimates its wires with the
M6 and M7 values, and the global-route stage repairs on routed wires with
40 ps to spare.

==========================================  ===========  ===========
Figure                                       run 002/003  run 004
==========================================  ===========  ===========
quadrant, worst setup placed                  0.0 ps      +42.6 ps
quadrant, worst setup at global route        +16.1 ps     +58.3 ps
quadrant, into the macros at global route    +17.0 ps    +103.8 ps
quadrant, out of the macros at global route  +26.5 ps     +74.7 ps
quadrant, SLVT share                          6.2 %       12.1 %
top, worst setup placed                    -135.8 ps      +41.0 ps
top, worst setup at global route            -91.5 ps      +23.2 ps
top, slew violations                          624          0
top, staging macros in / out (routed)     not judged   +104.8 / +111.6 ps
==========================================  ===========  ===========

Before the repair on routes the quadrant's SRAM paths read +35.7 ps in
and +17.0 ps out, and the top's fill exit -14.0 ps. The repair on routes
brought the quadrant's SRAM paths past 40 ps, for 5.3 more points of SLVT
(12.1 %, under the 32 % limit). At the top the fill exit is still the worst
path after it::

  u_fill.g_slice[6].data[2]$_DFF_P_ -> fill_out_data[434]   +23.2 ps

so the 40 ps margin was not reached there. Overflow stayed at 0 at both
levels (2,160 and 2 gcell edges over the derated capacity, all with free
tracks).

Not checked in this run: hold (no clock tree yet; the worst hold slack
with ideal clocks is -9.9 ps at the quadrant, and the macros' 50 ps hold
will need buffers at every input), detailed routing and DRC, and the top
with views of the repaired quadrant (the views come from the placed
database, before the repair on routes).
