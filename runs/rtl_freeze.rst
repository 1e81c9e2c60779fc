RTL freeze
==========

The RTL is frozen again at commit 3c23eb9 (rtl/ and models/), after two
changes that the first full pass called for. Later changes to rtl/ need a
reason from a sign-off report, a review row or a failing test, named in the
commit message, and are made as an ECO once the design is signed off.

Second freeze
-------------

The first freeze was at commit 271ae18. Two of the first full pass's misses
had their cause in the architecture:

* ``bench_ipc_milli`` read 989 against 1000 in both levels' whole runs,
  because a collector was busy for four cycles and four collectors left no
  spare cycle for a stall. A collector now takes a new descriptor in its own
  issue cycle, and ``disp_ready`` is the count of review row RV-1
  (commit 88c0da6). The bank arbiter's urgent write then yields its bank to
  a read for one cycle (commit 3c23eb9).
* The staging macros' inputs kept 10.1 ps of setup slack at SS against
  40 ps, because short and long arbitration paths met at the macro pins and
  shared the hold cells of the macros' 50 ps hold time. Every staging macro
  input now comes from a register beside its macro (commit dce2b66).

What the second freeze rests on, at commit 7e73a5a with layout run 013:

* every bench run passes in the simulator and in Verilator except the
  workload's throughput goal (999 against 1000, listed in signoff/pending),
  with the allocation and collector choice checks inside every quadrant;
* the sign-off command's mutant and coverage checks at both levels (the
  quadrant at 100% of lines and branches, the top at 99.85% and 99.60%);
* both levels reached GDS on the new RTL in layout run 013, and equivalence
  of both final netlists passes;
* the models pass (``make model``).

The quadrant synthesizes to 71,320 cells against 71,668 at the first freeze,
and its utilization at the floorplan stays at 62.9% (9,641 um2 of cells
against 9,662 um2), so the outlines below hold unchanged. The top grows
from 15,652 to 17,091 cells with the staging input registers, inside the
spine.

First freeze
------------

The RTL was first frozen at commit 271ae18.

What the freeze rests on:

* the bench passes at both levels in the sign-off command, with its mutants
  and with coverage of 100% of lines and branches at the quadrant and 99.8%
  and 99.6% at the top (coverage joined CI at this freeze);
* both levels reached GDS in layout run 007, and the quadrant's whole
  sign-off run passed every check but one port buffer, a layout matter;
* the four-state run of both final netlists passes after the last RTL
  change (the ring command hold-off, review row V-1).

Outlines
--------

The partitions start at 63% utilization of the quadrant's outline, macros
included. At that start the outlines are:

=======================  ==============================  ===========
Item                     Outline                         Area
=======================  ==============================  ===========
quadrant (``hrf_quad``)  196.992 x 259.200 um            51,060 um2
die (``hailstone_rf``)   554.688 x 527.040 um            292,343 um2
spine                    129.600 um wide
strips                   15.552 um beside each quadrant
channels                 8.64 um between two quadrants
=======================  ==============================  ===========

The quadrant's width is the smallest whole step of 1.728 um that gives 63%
or less at the fixed height of 259.2 um (62.9% at the floorplan). The die
holds a quadrant and its 15.552 um strip on each side of the spine, so it
is 554.688 um wide, and its height is two quadrant heights and the 8.64 um
channel.
