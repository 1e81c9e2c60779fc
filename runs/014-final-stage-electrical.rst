Run 014: ports, slew and the threshold mix in the final stages
===============================================================

RTL of 3c23eb9, flows of 140d9d0 to 2825978 on run 013's routed quadrant
and a top laid out again on the new quadrant views.

Quadrant
--------

The quadrant's whole run on layout run 013 failed its electrical check on
two items (runs/013-revised-rtl.rst): an HB1 hold cell in front of a far
macro pin with 402 ps of slew, and ``wb_valid`` with no buffer before its
logic. The final stages of both levels now share an ECO file that, in each
round, looks for ports that meet logic with no buffer or inverter and
buffers them, counts slew and capacitance misses in every scene, and runs
``repair_design`` after the timing repair. The first version counted only
buffers as port cells and found 661 bare ports on the quadrant, where
sign-off found one; an inverter counts too, as sign-off counts it.

.. code-block:: text

   ECO round 1: setup miss 0, hold miss 1, bare ports 1, slew and capacitance misses 24
   ports buffered here: 1 (wb_valid)
   after ECO round 1:
     func_slow    setup      6.1 ps  hold   34.0 ps
     func_fast    setup    149.3 ps  hold    8.5 ps

The new port buffer costs 50.8 ps on ``wb_valid``, which enables the write
port register's clock gates, so the quadrant's worst setup fell from
+46.1 ps to +6.1 ps. The SRAM paths keep +66.9 ps (inputs) and +58.6 ps
(read data).

Top
---

The top was laid out again on the new quadrant views (commit 140d9d0). It
closed at +0.7 ps of setup and +12.7 ps of hold after one ECO round, on
``l1_ret_valid`` into the return buffer's clock gates. The placed design's
floorplan check then failed on the threshold mix:

.. code-block:: text

   vt: 31779 logic cells: RVT 19376, LVT 2031, SLVT 10372 (32.6%), 18748 physical cells left out
   FAIL vt: SLVT cells are 32.6% of the logic cells, over 32%

About 8,700 of the SLVT cells are the kept buffers at the quadrant pins.
The final database held 31.9% (15,035 of 47,188). A threshold step that
moves cells with 40 ps of setup margin back to LVT was added to the top's
final stage. Its first version stopped on a kept cell (ODB-0368), and the
kept flag is now lifted around the swap alone.

The same step at placement, with estimated wires and ideal clocks, brought
the placed design to 31.0% (521 cells), but the tree and repairs after it
came out differently, and the final stage ended at -19.0 ps on
``u_quad0``'s operand outputs after three ECO rounds, with ``u_quad0``'s
input setup at -8.8 ps at the same time, so no clock delay could help. The
step was taken out of placement again. The placed design's share stays at
32.6% and is listed in signoff/pending; the final databases are held to
the limit.
