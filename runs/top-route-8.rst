top-route-8
===========

The top rebuilt from its floorplan on top-route-7's synthesis and lane,
with three changes aimed at the 121 routing violations and the stopped ECO
of that run (findings C-3 and C-4): the AXI pins placed clear of the M5
straps, a band of M6 kept free outside each lane's pin edge, and an ECO
that legalises with padding, reroutes nets whose pins changed and runs pin
access again before its incremental global route ends. Detailed routing
did not finish: the machine's memory stopped it twice. The run gave no
routed database and no sign-off figures.

Pins and straps (C-4)
---------------------

The pin placement skipped the M5 tracks under strap pairs taken as 5.4 um
apart and measured from their west edge. The grid has pairs every 2.7 um,
and pdngen places a strap by its centre, so a pair spans 0.06 um west to
0.252 um east of its centre (``NEW M5 120 + SHAPE STRIPE ( 586200 ...`` in
the DEF, 0.3 + 217 x 2.7 um). A scratch query of the M5 pins against the M5
straps within the north edge's last micron:

================================  ===========  ===========
pins within 0.048 um of a strap   top-route-7  top-route-8
================================  ===========  ===========
north edge, 682 pins on M5        73           0
================================  ===========  ===========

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

This run started global routing with a 0.5 um band of M6 obstruction
outside every lane's pin edge (``top global route: 8 pin-edge bands of M6,
0.5 um wide``). The violations moved rather than went: after 15 iterations
the same nets shorted on M6 inside lanes 1 and 2, to the lanes' VDDL and
VSS straps 1.5 and 6.4 um above the edge::

   Short M6 217.4610 161.3440 218.0270 161.3760 net:src_data\[145\] net:VDDL
   Short M6 369.0130 166.2080 369.7710 166.2400 net:u_axi_wr/net20048 net:VSS

The band is withdrawn (commit 7ef9250). A cause that this run points to but
did not test is the phase of the top's M5 straps against the lanes' pins.
The lanes stand at x = 12.096 um plus multiples of 146.88 um, which is not
a multiple of the 2.7 um strap pitch, so the lanes' pins, which keep clear
of the lanes' own straps, do not keep clear of the top's. A query of
top-route-9's floorplan finds 734 of the 5,104 lane signal pins in line with
a top M5 strap within 2 um of the pin edge (59 to 105 a lane). The top's
straps end 1.3 um short of the north row's edge, so those nets must reach
their pins on M4 or M6 within that 1.3 um, which is where the router's
violations gather. The lanes cannot simply move onto the strap pitch: they
also stay on the 0.432 um grid where the site and the M3 tracks meet, so
every lane in phase with the straps needs a lane pitch that is a multiple
of 10.8 um (140.4 or 151.2 um, channels of 5.184 or 15.984 um). The cure to
try next is to end the top's M5 straps further from the lanes' pin edges,
so that the nets reach those pins on M5 over a longer clear stretch.

Placement, tree and global route
--------------------------------

=================================  ===========  ===========
figure                             top-route-7  top-route-8
=================================  ===========  ===========
placed cells                       86,007       86,048
setup func SS, placed              +18.2 ps     +9.1 ps
setup shift SS, placed             +4,303 ps    +4,306 ps
hold FF, placed                    -0.7 ps      -0.7 ps
strip tree from main mean          13.7 ps      15.3 ps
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

Detailed routing
----------------

The first detailed route (``make``, 14 threads) was killed by the kernel's
out-of-memory handler in its third iteration, while CI ran beside it and
shortly after a scratch ECO had ended (``Command terminated by signal 9``,
26 GB peak for the router).
The second, by hand with the same ORFS targets and alone on the machine,
was killed in its 15th iteration, the router itself at 49 GB::

   Command terminated by signal 9
   Elapsed time: 1:23:48[h:]min:sec. ... Peak memory: 49010440KB.

====================  ===========  ===========
iteration             top-route-7  top-route-8
====================  ===========  ===========
0                     48,883       52,070
1                     14,680       16,268
2                                  13,604
14                                 76
15                    195          (stopped)
20                    121
====================  ===========  ===========

Top-route-7's 20 iterations finished in 88 minutes on the same machine, so
the router's growth in its 15th iteration is new with this floorplan; it
was not investigated further. The report after 15 iterations held 76
violations:

============================================  ==========  ======================================
place                                         violations  kind
============================================  ==========  ======================================
inside lanes 1 and 2, above the pin edge      38          M6 shorts to the lanes' VDDL and VSS
west die edge, pins on M4                     18          shorts and spacing to VDD pads
north die edge, pins on M5                    8           spacing to a VDD strap's end
lane side edges and other                     12          M2, M4 and M6 at lanes 1, 2 and 6
============================================  ==========  ======================================

The north-edge pins stood 0.048 um from a strap, which the strap end's
spacing does not allow, and the west pins lay within 0.03 um of a row
boundary, on the M4 pads of the rails' via stacks to the first M5 strap
pair. Commit 7ef9250 moves the north pins to 0.1 um from a strap and keeps
the west pins 0.078 um from any row boundary; a query of the new
floorplan finds neither (32 and 177 pins on this run's floorplan).

The ECO (C-3)
-------------

The ECO was tried on top-route-7's routed database in a scratch copy (four
threads), with that run's OpenRCX parasitics. Repair changed the same 615
cells as in top-route-7 and swapped the pins of 252 unchanged cells, whose
820 nets now lose their wires too::

   changed or new instances 615, nets touched 13557 (820 with other pins, 12092 more beside changed cells), wires removed 13279

With one free site either side of each changed cell while it is
legalised, the router still stopped on the same pin as in top-route-7
(``[ERROR DRT-1231] Pin u_axi_wr/u_w/skid_data\[243\]$_DFF_P_/SE does not
have access point``), between 10% and 20% of its first iteration. With
every signal wire removed instead, it went on past that point. With pin
access run again before ``global_route -end_incremental``, so that the
global router's guides follow the access points of the legalised
placement, the incremental route went past the point where it had stopped
(20% of its first iteration, 19,496 violations). It was stopped there, so
neither its end, its time nor its slack is known. Both changes are in
``flow/scripts/top_eco.tcl``, with the full route kept as the fallback
after two stops on pin access.

Not checked in this run
-----------------------

No routed database, so no final stage, sign-off, own checks on final
netlists, hand-off views or ECO on this run's placement. The figures in
``signoff/pending`` remain top-route-7's.
