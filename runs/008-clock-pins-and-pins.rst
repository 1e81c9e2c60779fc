Run 008: SRAM clock buffers, kept port buffers, spread control pins
===================================================================

Flow of commit a908fd8, RTL of 271ae18. Three fixes from run 007 and its
sign-off runs went in together:

* the quadrant's bist_clear, bist_run and bist_hold inputs get a kept port
  buffer, and synthesis's own input buffers are kept through repair (the
  quadrant's whole run failed electrical on bist_hold);
* each SRAM clock pin gets a BUFx8 of its own on its register leaf (the run
  failed clocks on the collar flop of macro 8, whose shared leaf had 110 ps
  of slew at TT and sat 44.3 ps from the port registers' mean);
* the top builds its tree with clusters of 12 sinks within 20 um, which in a
  trial on the same placement put 99.8% of its registers within 540 to
  580 ps against 560 to 700 ps, and spreads the return control pins over
  16 um of the south edge.

=================================  ===============  ===============
Figure                             run 007          run 008
=================================  ===============  ===============
quadrant, worst setup, final       +20.9 ps         +28.3 ps
quadrant, worst hold, final        +4.3 ps          +8.8 ps
top, worst setup behind the tree   -17.6 ps         +1.6 ps
top, worst setup at global route   -54.7 ps         -28.1 ps
top, worst setup routed            -43.1 ps         -34.7 ps
top, worst setup, final (ECO)      -7.1 ps          +5.9 ps
top, TNS, final                    -8.5 ps          0
top, worst hold, final             +10.9 ps         +12.4 ps
router violations, final           0 / 1            0 / 0
top SRAM inputs (own check)        27.0 ps          8.7 ps
=================================  ===============  ===============

Both levels meet setup and hold in the flow's final reports and route with
no violation. The top's staging SRAM inputs got worse: the SRAM clock
buffers clock the macros later, and the hold repair for their input hold
time now puts more delay on the write data paths from the return buffers.
That miss stays in the pending list. The top still takes about 15,000 hold
buffers, most of them on input port paths into gated branches of the
return buffers.

Not run on this layout yet when this was written: the quadrant's whole
sign-off run (run 007's is the recorded one), flat timing and the port
clock check.

The top of this run was laid out from a netlist that synthesis had made
against run 007's quadrant views. The clean rebuild of CI at commit 23f8fef
synthesizes the top against run 008's views, and its final top keeps
+0.4 ps of setup and +9.3 ps of hold with no router violation.
