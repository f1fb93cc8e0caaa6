top-route-6
===========

Both levels rebuilt by ``make`` from an empty build folder on a new machine,
from commit b0c2b38 (one clamp enable register per lane, the clamps moved to
their lane pins, the top's M5 straps every 2.7 um and the new bumps), then
the top's global route again with the fix below. The run was taken to
global routing and stopped there: the top's detailed routing takes more
time than the session had left.

The lane
--------

The lane's stages gave the same figures as lane-route-5 at every step that
prints one, for example the ECO stage::

   before  setup WNS -54.9 ps, TNS -2139.1 ps, hold WNS 10.9 ps, slew violations 97, capacitance violations 0
   changed or new instances 346, nets routed again 32634
   after   setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 9.9 ps, slew violations 0, capacitance violations 0

Detailed routing ran 16,309 violations down to 0 in 31 minutes on eight
threads (66 minutes in lane-route-5, on the earlier machine). The lane took
74 minutes from synthesis to its hand-off views, with the top's synthesis
and placement beside it.

``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on this lane
took 9.5 minutes and passed again::

   SIGNOFF PASS dcmp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The 17 figures that it wrote left ``runs/signoff.csv`` unchanged: they are
lane-route-5's.

The top's placement (top-place-12)
----------------------------------

Synthesis took 2 minutes and global placement 8.5. The clamp hook moved
393 clamps to their lane pins::

   placed_cells 86081
   utilization_pct 85.2
   slvt_pct 22.8

=========  ============  ============  ============
mode       top-place-10  top-place-11  top-place-12
=========  ============  ============  ============
func       -25.1 ps      -34.2 ps      -35.5 ps
lanes_off  -18.3 ps      -6.5 ps       -13.3 ps
shift      +4,249.1 ps   +4,251.4 ps   +4,249.0 ps
hold (FF)  -0.7 ps       -0.7 ps       -0.7 ps
=========  ============  ============  ============

Setup at SS and hold at FF with ideal clocks and placement parasitics, from
``make top-place``'s report. Top-place-11 and top-place-12 differ only in
the grid.

Clock tree
----------

The north strip's tree took 3,923 registers and was driven from the main
tree's ``delaynet_14_clk``::

   clock strip: tapped from clk, main 12945 registers at 634.5 / 344.2 ps, strip 3923 at 659.7 / 376.4 ps (late / early); wanted at the root 244.0 / 126.6
   clock strip: root driven from delaynet_14_clk, strip mean 11.9 ps from the main mean

Repair after the tree ended at +0.1 ps of setup on placement parasitics, and
hold met its 15 ps margin with 5,748 buffers (7,793 in top-route-5). The
stage took 7 minutes.

Global routing
--------------

The first try stopped in setup repair after 12 minutes::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_boundary\[3\].u_iso.u_clamp.u_and\[11\]/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net21550

With one enable register per lane, repair tried to buffer a lane's enable
net ahead of its clamps, which the flow keeps from repair. The nets into
the clamps are now kept from repair as well
(``flow/scripts/top_global_route.tcl``), and the stage ran again.

The second try ran through in 25 minutes. The global route had no
overflow on any layer, at 22.35% usage (M2 38.98%, M4 39.23%, M5 17.62%
with the denser straps), after ten extra iterations to remove overflow.
Repair then inserted 32 buffers for slew and mended setup from -75.5 ps
(2,012 endpoints) to -35.9 ps on global-routing parasitics::

   final |  8 | 225 | 27 | 18 | 22 | +0.0% | -35.892 | -137672.2 | -3918.9 | 232 | u_regs/reg_rdata\[5\]$_SDFF_PN0_/SE

What is left ends on scan-enable pins, as in top-route-5. Detailed routing
was not started: in top-route-4 and top-route-5 it took over three hours,
and the session had not that long left.
