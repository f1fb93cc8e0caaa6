History of runs
===============

First synthesis
---------------

The first synthesis of each level (Yosys with ABC) gave the lane 23,386 cells
and the top 61,245. Taking out waste brought the top to 51,246 cells, and
pipelining for the clock took it to 53,344.

First full pass and after
-------------------------

The first full pass from a clean build (``make signoff``) ran on the frozen
RTL.

The lane reached GDS and its hand-off views in lane-route-2. Its sign-off run
passed 24 checks, among them rtl, equiv, gatesim, drc, lvs, coverage and
mutants. Three checks failed: setup at SS by 22.0 ps on the ``rst_n`` paths,
the slew limit on 43 pins, and VDDL drop at 0.450% against 0.4%.

An ECO stage was then added on the routed database (``flow/scripts/eco.tcl``,
part of ``make``). It extracts the routed wires with OpenRCX, repairs slew,
setup with a 10 ps margin and hold, and routes the signal nets again. After
the ECO the lane met setup (+1.1 ps at SS), hold, the slew limit, the routing
rules, DRC and LVS in sign-off. 26 checks passed and only VDDL drop stayed
open (lane-route-4).

The top was placed and its clock tree built against the lane's routed views.
Its first global route overflowed (71,706 overflows, top-route-1) because the
global router gave M7 no capacity over the lanes. With the lanes read as
plain cells during routing, the top's global route had no overflow on any
layer at 21.8% usage (top-route-2). This met review finding DR-4 at global
route (congestion map ``runs/dcmp_congestion.png``).

The top's detailed routing brought its violations down from 57,237 to 67 in
twelve iterations and about four hours. It was then stopped when the machine
ran out of memory, because the lane's routing was running beside it
(top-route-3). The top had no GDS and no sign-off run yet, so the project's
own checks that read the top's final netlist (power-off proof, flat timing,
targets, the top's scan chains) did not run.

The lane's VDDL drop was traced to a row beside the line SRAM whose first via
to the grid lay 4.7 um in. With M5 straps every 2.7 um the lane was rebuilt
by ``make``, and its sign-off run gave SIGNOFF PASS with VDDL drop 0.252%,
VSS 0.204%, setup +11.7 ps at SS and hold +9.9 ps at FF (lane-route-5).

The top reached GDS in top-route-4. Detailed routing ran its 64 iterations in
five hours and left five violations against lane abstracts, and
``make handoff`` wrote the hand-off views of both levels. The top's first
sign-off run passed 18 checks, among them LVS, equivalence, rtl, gatesim,
power and coverage. It failed on setup (-200.0 ps at SS), hold (-100.0 ps at
FF), port skew (120.3 ps against 53.3), slew at the lane clamps, IR drop (VDD
2.60% and VSS 2.21% against 2%), unlisted crossings, and unlisted constant
outputs and unread inputs. The repair after global routing had stopped with
DRT-0073 in hold repair, so this run went without it. The top's ECO stage
passes the routed database on unchanged, because a change there means a
second detailed routing of about four hours.

The next top run (top-route-5) gave the registers above the middle of the
north row a clock tree of their own, tapped from the main tree where the two
mean arrivals meet. Setup repair after global routing took the top from
-165.0 ps to -39.2 ps, with the rest on scan-enable pins. The run ended in
detailed routing when its machine was shut down, so it has no sign-off run.

Since then each lane's clamps have an enable register of their own and are
placed at their lane pins (top-place-11), the top's M5 straps come every
2.7 um, and the bumps were moved to reduce the drop. The record of
top-route-5 gives the trials. On a new machine both levels were rebuilt from
an empty build folder (top-route-6). The lane repeated the figures of
lane-route-5 and passed sign-off again. The top's global route had no
overflow at 22.35% usage, and setup after repair was -35.9 ps on
global-routing parasitics, with the rest on scan-enable pins. The top has not
been routed with these changes, so its sign-off figures are still those of
top-route-4.
