RTL freeze
==========

The RTL is frozen at commit 271ae18 (rtl/ and models/). Later changes to
rtl/ need a reason from a sign-off report, a review row or a failing test,
named in the commit message, and are made as an ECO once the design is
signed off.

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
