Run 001: first quadrant netlist at full size
===========================================

The quadrant went through every stage up to detailed placement, at full
size, on the first netlist that synthesis made (57,540 cells, 13,899
registers). The stages took about 80 s on 8 threads.

The outline came out at 186.624 x 259.2 um (62.7 % with the 16 macros),
which left 8.2 um pin channels between the facing macros. Global
placement ended at -190 ps, and repair closed every path at placement
(WNS 0.0 ps, TNS 0). The 16 chains held 864 to 869 flops each.

The result does not count for the arbiter. Synthesis reported
``no clock of the constraints reaches 76 flip-flops, such as
g_bank[0].u_arbiter.write_select``: the RTL it read was in the middle of an
edit that left the arbiters' clock open, so the arbitration loop was not
timed. The run showed that the flow runs end to end on the full design;
its figures were not used.
