lane-place-4
============

The lane with the new core sizing and with pins kept off the strap tracks.
Utilization came to 53.9% and VDDL was whole, but the grid check stopped the
run on VSS::

   [INFO PSM-0040] All shapes on net VDDL are connected.
   [WARNING PSM-0038] Unconnected shape on net VSS at (18.738um, -0.009um) - (76.626um, 0.009um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (113.940um, -0.009um) - (132.624um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

This time the rail was the VSS rail on the die's south edge, and the grid
builder said why while it built it::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (27.3000 um, 0.0010 um) for VSS

A via stack centred on the die edge would reach outside the die, so pdngen
drops it, and a rail on the edge gets no via at all. The cores of both levels now
start 0.54 um (two rows) above the south edge. The lane's pins stay on the die
edge, the SRAMs and the south row of lanes stand on the core edge, and the
lane's sizing keeps the 13.5 um difference between width and height for the
top's 2:1 outline.

=========================  ================  ================
item                       lane-place-3      lane-place-4
=========================  ================  ================
core, um                   134.35 x 120.96   132.62 x 119.34
placed cells               29,374            29,324
utilization                52.6%             53.9%
SLVT share                 23.1%             23.1%
WNS / TNS, func, SS        +41.9 ps / 0      +38.9 ps / 0
WNS, shift, SS             +8,975 ps         +8,972 ps
worst hold, FF             -10.1 ps          -10.5 ps
VDDL / VSS connected       no / yes          yes / no
=========================  ================  ================

The early sign-off check ran on this database and failed only its SDC check,
on a clock port without a driving cell::

   fail driver/func: clk: no set_driving_cell for both edges, min and max

The lane's clock now has the same BUFx2 as its data inputs, since the top
drives it from one leaf of its tree.
