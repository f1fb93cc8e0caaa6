lane-place-3
============

The first lane run from the committed tree with the complete RTL, through
global and detailed placement. It was also the first run of the placed report
with ``check_placement`` and ``check_power_grid`` on each supply net, and the
grid check stopped it::

   [WARNING PSM-0038] Unconnected shape on net VDDL at (18.738um, 0.261um) - (78.354um, 0.279um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VDDL at (115.668um, 0.261um) - (134.352um, 0.279um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_line/_3744_/VDD at location (70.389um, 0.270um).
   [ERROR PSM-0069] Check connectivity failed on VDDL.

All 86 unconnected cells sit in the first row, on the VDDL rail at 0.27 um,
between the SRAMs on the south edge. The pins were spread evenly over every M5
track of that edge, so nearly every M5 strap pair had a pin under it. pdngen
cut each such strap short of the pin, and the rail below lost all its vias to
the grid. Earlier runs had the same fault, unseen, because nothing checked the
grid before routing.

The pin script now leaves free the M5 tracks under each strap pair, and one
track either side. The 638 pins still take only a quarter of the remaining
tracks. The top's north-edge pins got the same rule before its next run.

Timing and size were already in range, and were read from the placed database
with the sign-off constraints (ideal clocks, SS for setup, FF for hold):

=========================  ===================
item                       lane-place-3
=========================  ===================
placed cells               29,374
utilization                52.6%
SLVT share                 23.1%
WNS / TNS, func, SS        +41.9 ps / 0
WNS, shift, SS             +8,975 ps
worst hold, FF             -10.1 ps
=========================  ===================

Utilization came out 1.4 points under the 54% target, as in lane-place-2,
because the core is sized from the synthesized netlist and global placement
removes most of its buffers. lane-place-4 fixed that.
