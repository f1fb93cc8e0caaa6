top-route-8
===========

The top rebuilt from its floorplan on top-route-7's synthesis and lane,
with three changes aimed at the 121 routing violations and the stopped ECO
of that run (findings C-3 and C-4): the AXI pins placed clear of the M5
straps, a band of M6 kept free outside each lane's pin edge, and an ECO
that legalises with padding, reroutes nets whose pins changed and runs pin
access again before its incremental global route ends.

Pins and straps (C-4)
---------------------

The pin placement skipped the M5 tracks under strap pairs taken as 5.4 um
apart and measured from their west edge. The grid has pairs every 2.7 um,
and pdngen places a strap by its centre, so a pair spans 0.06 um west to
0.252 um east of its centre (``NEW M5 120 + SHAPE STRIPE ( 586200 ...`` in
the DEF, 0.3 + 217 x 2.7 um). A scratch query of the M5 pins against the M5
straps within the north edge's last micron:

==============================  ===========  ===========
pins within 0.048 um of a strap top-route-7  top-route-8
==============================  ===========  ===========
north edge, 682 pins on M5      73           0
==============================  ===========  ===========

Six of top-route-7's 73 ended as shorts or spacing violations to VDD at the
north edge after detailed routing.

The pin edge of the north row
-----------------------------

105 of top-route-7's 121 violations lay on the north row's pin edge
(y = 159.84 um), all of one kind: nets that cross the north row on M7 came
down to the lanes' M5 pins at the edge itself, and the M6 and M5 pads of
their vias reached 0.001 to 0.011 um into the lane abstract's obstruction::

   Short M6 174.837 159.839 174.91 159.841 inst:u_lane1 net:u_axi_rd/net22651
   Short M5 174.864 159.84 174.888 159.851 inst:u_lane1 net:u_axi_rd/net22651

Global routing now starts with a 0.5 um band of M6 obstruction outside
every lane's pin edge (``top global route: 8 pin-edge bands of M6, 0.5 um
wide``), so that such a net leaves M6 away from the edge and meets its pin
on M5.

Placement, tree and global route
--------------------------------

=================================  ===========  ===========
figure                             top-route-7  top-route-8
=================================  ===========  ===========
placed cells                       86,007       86,048
setup func SS, placed              +18.2 ps     +9.1 ps
setup shift SS, placed             +4,303 ps    +4,306 ps
hold FF, placed                    -0.7 ps      -0.7 ps
strip tree from main mean          13.7 ps     15.3 ps
hold buffers after the tree        7,842        1
global route overflow              0 (21.0%)    0 (21.1%)
setup after repair, global route   -10.3 ps     -10.4 ps
=================================  ===========  ===========

Hold repair after the tree found 6,377 endpoints under its 15 ps margin and
inserted one buffer::

   final |       0 |       1 |            0 |    +0.4% | -34.883 | -52.030 | u_axi_wr/u_queue/mem[2][284]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The worst endpoint is a scan input in the write queue, launched from a
register on the main tree and captured on the north strip's tree. A
scratch session on the same database (placement parasitics with the
platform's wire settings, so not the stage's own figures) inserted 2,455
hold buffers in three passes, and left 312 endpoints that only a buffer
breaking setup would mend (worst ``u_axi_wr/beat_sent``, -119.8 ps; with
setup violations allowed, hold met and setup fell to -367 ps). Paths with
both setup and hold at their limit come from skew between launch and
capture, here across the border of the two trees, which is where the
closure issue asks for the cut. The tree was not changed in this run, so
hold is left to the ECO.
