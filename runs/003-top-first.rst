Run 003: first top level with the quadrant's views
==================================================

The top (15,607 cells, 7,706 registers) was placed with the LEF and the
three Liberty views written from run 002's placed quadrant. The die is
554.688 x 527.04 um: two 15.552 um strips, two quadrants of 196.992 um and
a 129.6 um spine, two quadrant heights and an 8.64 um channel. All 8,712
west and east pins landed on their quadrant pin's track, and the eight
chains held 963 to 965 flops, with the 109 ring-domain flops inside chain
71 between two lockup latches.

The fill bus exit failed, and the quadrants' outputs broke the slew limit
at the top::

  u_fill.g_slice[3].data[14]$_DFF_P_ -> fill_out_data[230]   -135.8 ps (placed)
  u_quad0/opnd_data[1454]   limit 320.00  slew 378.95  -58.95 (VIOLATED)

The fill station sits in its region at mid-height, so its output crosses
263 um of the spine. Placement repair had buffered it with BUFx3 stages
against the average wire values of all layers and had put a slow hold
buffer (HB1xp67) last in front of the pin. On global routes, which put
these wires on M7, the path read -91.5 ps. The 624 slew violations came
from the quadrant: with no limit on its outputs, its output registers
drove their pins weakly from up to 100 um away.

Fixes for the next run:

- estimates at the top take the wire values of M6 and M7, where its long
  wires run (global routing showed it);
- the hold buffers are kept out of setup repair at both levels;
- the quadrant's repair keeps its outputs' transition under 120 ps, so that
  the parent's wire beyond the pin starts from a hard edge;
- repair again on the global routes (run 004).
