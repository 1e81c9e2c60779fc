Run 012: the quadrant's final stage extracts and times as sign-off does
======================================================================

Flow of commit b110ebe, on the quadrant netlist of layout runs 009 and 011
(RTL of 271ae18). The quadrant was laid out again from its tree stage, with
the stages up to placement taken over unchanged from run 011 (their input
checksums matched). The top was not laid out again.

What was wrong
--------------

Three things set the quadrant's flow apart from what sign-off sees.

The quadrant's stages timed the routed layout on the router's own
extraction, which reads less capacitance than sign-off's (the Tools
document, section Extraction). The top's final stage had already moved to
OpenROAD's extraction in run 011.

The port budgets count from the register nearest the mean clock arrival,
and the constraints choose that register when they are read. Sign-off times
each corner in a session of its own, so it picks the register nearest the
SS mean for the slow paths and the one nearest the FF mean for the fast
ones. A flow session that loads both corners in one mode picks one register
for both, the one with the smallest worst offset from either mean. We timed
the quadrant of run 009 on OpenROAD's extraction in four sessions of the
router:

==========================================  ================  ===========
session                                     func, SS setup    FF hold
==========================================  ================  ===========
both corners in each mode (as the flow)     +26.63 ps         +5.82 ps
SS alone                                    +24.87 ps         n/a
FF alone                                    n/a               +5.34 ps
one mode copy per corner (the new stage)    +24.87 ps         +5.34 ps
==========================================  ================  ===========

The mixed session read 1.8 ps more setup at SS and 0.5 ps more hold at FF
than the sessions of one corner.

The tree stage hung six of the sixteen SRAM clock pins on the clock buffer
of another SRAM rather than on a leaf of the register tree. The stage
listed the tree's leaves afresh for each SRAM, and once an SRAM had its own
buffer, that buffer's net counted as a leaf for the next one. The top's
tree stage had been mended for the same fault already.

Fixes
-----

===============================================  =====================================
change                                           where
===============================================  =====================================
leaves of the register tree listed once, before  quadrant tree stage
any SRAM clock pin goes back
extraction in OpenROAD on a DEF with the kit's   one extraction script that both
via resistance, constraints and SPEF read again  final stages source
each mode copied per corner, and each copy's     the same script, used by the
constraints read while the budgets see only      quadrant's final stage
that corner's scenes
every mode of the constraints (func, mbist,      quadrant final stage
shift) timed and repaired, in up to three ECO
rounds
===============================================  =====================================

The budgets' helper lists the corners from the session's scene list, so the
final stage narrows that list to one corner while each copy's constraints
are read. The stage stops when a constraint file reads without asking for
the list, because the choice would then not be the one intended. We
checked that it stops on a file that sets no budgets.

After the tree stage every SRAM clock buffer hangs on a net driven by a
leaf buffer of the register tree that also clocks registers, 16 of 16
(10 of 16 in run 011).

The top's final stage, run again with the shared script on run 011's
routed top, repeated run 011 round for round (-2.4, -0.4 and +0.4 ps of
setup, +12.4 ps of hold) and wrote the same netlist, DEF and SPEF, apart
from their date lines, in 8 min 21 s on 6 threads.

The views were already written one corner a session from constraints
without the input drivers, and they now read the final stage's extraction.
Reading the constraints again after the SPEF in the view sessions gave the
same slow and fast views byte for byte on run 009's layout, so the view
script was left as it was.

Figures
-------

==============================================  ===================  ===================
figure                                          run 009              run 012
==============================================  ===================  ===================
SRAM clock pins on a register leaf              10 of 16             16 of 16
setup behind the tree (estimates)               +7.3 ps              +23.9 ps
setup at global route, after repair             +19.8 ps             -6.6 ps (one end)
hold at global route                            +10.1 ps             +10.1 ps
routed, router's extraction, setup and hold     +28.3, +8.8 ps       +33.4, +7.9 ps
final, OpenROAD's extraction, setup at SS       +24.9 ps (1)         +33.2 ps
final, OpenROAD's extraction, hold at FF        +5.3 ps (1)          +5.2 ps
ECO rounds in the final stage                   none                 none
router violations, antennas                     0, 0                 0, 0
SRAM inputs, read data (SRAM path check)        +72.2, +93.3 ps (1)  +51.1, +59.1 ps
sign-off setup at SS, hold at FF                +33.6, +5.9 ps (2)   +51.1, +6.4 ps
sign-off clock latency, skew                    319.0, 45.8 ps (2)   319.7, 42.0 ps
sign-off port register skew                     23.7 ps (2)          22.0 ps
==============================================  ===================  ===================

(1) Measured here on run 009's final layout, extracted by OpenROAD and
timed one corner a session. Its own flow had read +28.3 and +8.8 ps on the
router's extraction, and the SRAM path check +62.6 and +85.3 ps.
(2) The whole run at ee352df.

The one miss at global route (``opnd_data[59]``, an INVx1 with 258 ps of
slew into its output buffer) was gone once routed. The SRAM margins fell
by 21 ps (inputs) and 34 ps (read data) but keep the 40 ps. The worst read
data path runs from ``g_macro[2]`` into its collar's compare register, and
the repair stops at its own margins once a path has them, so the SRAM
paths are not improved past those.

The flow's final timing by mode and corner, and sign-off's on the same
layout (``signoff run signoff/hrf_quad.toml --only slack,electrical,clocks
-j 4``):

============  =================  ==================  ===============  ================
scene         flow setup         sign-off setup      flow hold        sign-off hold
============  =================  ==================  ===============  ================
func SS       +33.2 ps           +51.1 ps            +23.3 ps         +21.2 ps
func FF       +175.0 ps          +176.1 ps           +5.2 ps          +6.4 ps
mbist SS      +33.2 ps           +54.0 ps            +23.3 ps         +21.2 ps
mbist FF      +175.0 ps          +176.1 ps           +5.2 ps          +6.4 ps
shift SS      +4653.2 ps         +4651.4 ps          +23.3 ps         +21.2 ps
shift FF      +5307.0 ps         +5308.3 ps          +5.2 ps          +6.4 ps
============  =================  ==================  ===============  ================

The two picked different reference registers at SS, each within 0.1 ps of
the mean (sign-off ``u_wbuf.g_entry[1].u_entry.g_lane[6].lane_data[26]``
at 319.7 ps, the flow ``g_slot[6].u_slot.g_slice[0].slice_data[111]``
against a mean of 319.6 ps). Paths into registers and macros agree within
about 2 ps, for example ``wd_in[114]`` of ``g_macro[5]`` at +51.1 ps in
both and ``wb_data[164]`` hold at FF at +5.3 and +6.4 ps. Output ports do
not. The flow reads ``opnd_data[1179]`` at +33.2 ps of setup at SS where
sign-off reads +68.5 ps, and ``opnd_tag[5]`` at +17.3 ps of hold at FF
where sign-off reads +40.3 ps. For the setup path the router times the
reference register's clock at its early arrival (296.5 ps, plus 13.1 ps of
pessimism removed), while sign-off's figure fits that register's late
arrival of about 342.7 ps. The hold gap is the same spread at FF the other
way. The flow's output checks are therefore pessimistic by 23 to 35 ps. It
costs repair on output paths but no sign-off margin, and the flow keeps it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 823 s
   PASS  slack        54 of 54 items passed, 827 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       15 of 15 items passed, 4276 s
   figures: period_ns=0.833 setup_slack_ns=0.051093 hold_slack_ns=0.006379
   SIGNOFF PARTIAL hrf_quad (not signed off): 3 passed; not run: lock, design, ...

Run times
---------

On 6 threads: tree 14 s, repair behind the tree 80 s, global route 91 s,
detailed route 77 s, final stage 139 s (74 s of it in OpenROAD's
extraction), stream and the four views 122 s. The sign-off run took 71
minutes, 14 of them for slack and electrical.

Not run
-------

The top was not laid out on this quadrant, and neither flat
timing nor the rest of the sign-off checks (DRC, LVS, IR drop,
equivalence) were run on it.
