top-route-5
===========

The top of top-place-10 again (the placement of top-route-4), now with the
north strip's clock tree and setup repair after global routing, meant to go
through detailed routing to GDS and sign-off. It ended in detailed routing,
when the machine was shut down. Built by ``make`` from commit 7d10734 on,
which redid the stages from the clock tree.

Clock tree
----------

The registers above the north row's middle (3,808 of them) got a tree of
their own under a root buffer at the mouth of the middle channel, tapped
from the main tree after it was built (``top_clock_strip.tcl``)::

   clock strip: tapped from clk, main 13053 registers at 635.9 / 344.8 ps, strip 3808 at 656.0 / 374.4 ps (late / early); wanted at the root 248.2 / 128.7
   clock strip: root driven from delaynet_15_clk, strip mean 16.0 ps from the main mean

Hold repair after the tree then met its 15 ps margin with 7,793 buffers,
and setup ended at -3.5 ps on placement parasitics, as in the scratch trial
of top-route-4's record. The stage took 16 minutes.

Global routing
--------------

Setup only was repaired after global routing (``top_global_route.tcl``).
On global-routing parasitics it went from -165.0 ps (1,819 endpoints, on
``u_axi_wr/u_queue/mem[1][284]``) to -39.2 ps::

   final |  5 | 339 | 65 | 35 | 70 | +0.0% | -39.239 | -138509.8 | -6791.8 | 542 | u_regs/reg_rdata\[13\]$_SDFF_PN0_/SE

What is left ends on scan-enable pins, which the flow leaves free and
sign-off holds by case analysis. The route had no overflow on any layer,
at 21.90% usage. The stage took 36 minutes without a stop.

Before this stage, a trial on top-route-4's tree database gave M2 to M7
adjustments of 0.60, 0.45, 0.20, 0.15, 0.15 and 0.15 in place of 0.10
everywhere, to leave M2 sparser for the detailed router, which began
top-route-4 with 35,000 violations on M2. The global router was still in
its extra iterations to remove overflow (18 of 30) after 45 minutes, where
the 0.10 route takes 7, so the trial was stopped and the stage kept 0.10.

Detailed routing
----------------

Fourteen threads, twenty iterations at most (``dcmp_route_iterations``).
From the router's log, as far as it ran::

   iteration   violations   elapsed
   0th         59,779       0:38:49
   1st         13,497       0:44:24
   2nd         11,050       0:33:19

The router was past its third iteration 2 hours 26 minutes in, the last
time its log was read. The machine was shut down after that, and the run
ended there. Its build folder
went with the machine, so there is no routed database, GDS or final count
from this run. The first three iterations took 1 hour 57 minutes, against
2 hours 2 minutes on twelve threads in top-route-4, with about the same
counts.

Sign-off
--------

Not run: the run ended in detailed routing. The last sign-off of the top is
top-route-4's.

Trials for the next top run
---------------------------

Three changes for the next run were tried beside this one, on top-route-4's
routed database and on a placement of their own. They are in the flow from
commits b3316de (clamp enables) and b0c2b38 (grid and bumps), and the next ``make`` rebuilds the top from synthesis.

Clamp enables. With one register for all 2,288 clamps and the clamps at
their lane pins, the enable's paths missed setup by 317.7 ps in ``func``
(top-place-9). With one register per lane, kept apart in synthesis, and the
clamps moved to their pins again (401 of them moved), the placed top of
top-place-11 reads at SS, placement parasitics and ideal clocks:

=========  ============  ============
mode       top-place-10  top-place-11
=========  ============  ============
func       -25.1 ps      -34.2 ps
lanes_off  -18.3 ps      -6.5 ps
shift      +4,249.1 ps   +4,251.4 ps
hold (FF)  -0.7 ps       -0.7 ps
=========  ============  ============

The bench passes on that RTL with one write beat per cycle (1000 per
kcycle), and so do coverage and the mutants (``make ci-bench-top``).

Bumps. Sign-off's drop analysis (``--only ir`` with other power sources)
on top-route-4's database:

===========================================  =======  =======  =======
power sources                                VDD      VSS      VDDL
===========================================  =======  =======  =======
top-route-4's bumps                          2.60%    2.21%    0.94%
every second bump of the top VSS row on VDD  1.50%    2.32%    0.94%
and lane bumps reaching into a channel VSS   1.50%    2.12%    1.01%
===========================================  =======  =======  =======

VSS peaked in the channel between lanes 1 and 2, at (296.35, 223.02), where
placement put 1,508 cells of ``u_window`` in a 14 by 55 um box.

Grid. The same database with its grid rebuilt by pdngen from a changed
``top_pdn.tcl`` and its signal wires removed, in a static analysis with
sign-off's instance powers, the last bumps and the layer resistances that
sign-off uses. This analysis reads 1.95% where sign-off read 2.12%, so only
its differences count:

====================================  =======  =======  =======
top grid                              VSS      VDD      VDDL
====================================  =======  =======  =======
as built (M5, M6, M7 every 5.4 um)    1.95%
M7 every 2.7 um                       1.89%
M5 every 2.7 um                       1.17%    0.96%    0.99%
M5, M6 and M7 every 2.7 um            1.12%
====================================  =======  =======  =======

The drop sits between the rails and M5, as it did in the lane
(lane-route-5), so the top's M5 straps now come every 2.7 um. That grid
has not yet been through routing.
