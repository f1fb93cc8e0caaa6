Runs
====

Each run is named by its level, its last stage and its place in the sequence.
Setup figures are at SS with 5% OCV and the setup uncertainty, hold figures at
FF, both read from the placed database with ideal clocks and placement
parasitics. From lane-place-3 on they come from the sign-off ``func``
constraints, and before that from the flow's own. The stand-in runs placed
early RTL and stand-in views to bring up the scripts, and their figures say
nothing about the design's logic.

Overflow is given once a run reaches global routing and the DRC count once it
is routed, so every row so far has neither. Utilization counts cells, taps and
macros over the core, so at the top it includes the lanes.

The first full pass from a clean build ran in this order: lane-route-2 (the
lane to GDS and sign-off), top-route-1 (the top to its clock tree, and a
global route that did not remove its overflow), lane-eco-1 and lane-eco-2
(the ECO stage on the routed lane) and lane-route-3 (the lane after the ECO,
signed off). Then came lane-route-4 (the ECO stage writing its database
first), top-route-2 (the top's global route once the router was given M7
over the lanes), top-route-3 (the top's detailed routing, stopped short of
its end), lane-route-5 (the lane with a denser grid) and top-route-4 (the
top to GDS, hand-off and its first sign-off run). Then came top-route-5
(top-route-4's placement with a new clock tree, which ended in detailed
routing when its machine was shut down) and top-route-6 (both levels rebuilt
on a new machine, the lane signed off again and the top taken to global
route). Top-route-7 rebuilt both levels with the lane sized for 54% once
routed (lane-route-6, and lane-route-7 after the lane's ECO was given slew
and hold margins), wider channels and the scan ports gated by
``test_mode`` (top-place-13 to top-place-16). Top-route-8 placed the top
again on top-route-7's synthesis with the pins moved clear of the grid, and
its detailed routing was stopped by the machine's memory in its 15th
iteration. Top-route-9 rebuilt both levels from synthesis with the shared
flow settings and was stopped in detailed routing; top-route-10 added a
band free of rows and M5 straps in front of the lanes' pin edges and went
through the ECO to a sign-off run; top-route-11 moved the north row two
rows down and reached global route. Top-route-12 placed the top again with
M7 kept clear of the lanes' side edges and was stopped in detailed routing
by the machine's memory in its 11th iteration; top-route-13 took its
placement and tree with M6 kept clear of the north row's pin edges into
detailed routing, where it was killed by memory after its 5th iteration.
Top-route-14 routed top-route-12's tree again, stopping after the 6th
iteration, and went through the swap ECO to sign-off and the own checks.
Top-route-15, the release run, rebuilt both levels on a new machine from an
empty build folder by ``make signoff`` and ``make handoff`` (the lane's part
is lane-route-8), with two RTL changes and hold swaps in the ECO, and went
through sign-off with drc, the own checks and the hand-off; its routed
database showed the cause of the north-edge violations. Top-route-16 probes
the guard against that cause: top-route-15's clock tree, global-routed and
detailed-routed again with M7 obstructions over the tracks that run into
the spine's straps. On the next new machine, lane-route-9 rebuilt the lane
(figure for figure lane-route-8), top-place-17 placed the top with the
design repairs and showed the deeper R queue's pick 162 ps short, and
top-route-18 took the repaired RTL with that path mended, the north-edge
guards and the far-register move through the clock tree and global route.
Top-route-19 signed off the lane again and began top-route-18's detailed
routing, and ended in its second iteration when the machine was shut down.
On the next new machine lane-route-10 rebuilt the lane with the clock tree's
shared procs (figure for figure lane-route-9) and signed it off, and
top-route-20 took the top on it through detailed routing (564 violations in
the spine) into the ECO, whose second route pass stopped on an escaped net
name and was then run by hand.
Top-route-21 placed the same RTL again with cells limited to 65% of the
spine under lane 1 and of the south channels beside lane 5 during global
placement; a first try with the spine alone limited stopped in global
routing with 30 overflows in one of those channels, and the second went
through global routing with no overflow and detailed routing with 71
violations into the ECO. Taken up again from its routed database, its ECO's
route passes did not converge (72, 51, then 98 violations) and its slew
round cost setup, and its sign-off failed (setup -209.45 ps at SS, 170
router violations); hold, the clocks' skew and slew, IR drop and the
power-off proof passed. Scratch sessions on its databases showed the
global route's estimate about 100 ps optimistic on long wires, and
top-route-22 ran the same top with the flow's signal-layer parasitics
scaled to the extraction: detailed routing left 28 violations and the ECO's
second route pass none, setup before the ECO was -47.2 ps between registers
(-101.3 ps on an AR input), and the ECO stopped in its hold swaps on an
output port endpoint; run again with that mended, it ended at -115.8 ps.
Its sign-off is not recorded here; the sign-off of a clean build of commit
46edbdf, which is top-route-22's flow, read hold -12.4 ps at FF,
port-register skew 100.74 ps at SS and setup -56.87 ps. top-cts-23 rebuilt
both levels on a new machine (the lane as lane-route-10, sign-off OPEN),
took the top to its clock tree, and tried four ways to bring the west
strip's port registers within the skew limit, none taken; the top's ECO
gained a hold round before its routing (commit f23bbb3), tried on the
lane's routed database only. Top-route-24 took that flow on the same
machine from its placement through the tree and global route (figure for
figure top-route-22) into detailed routing, which was stopped in its
fourth iteration; scratch sessions on its global route found the AXI ready
inputs the worst paths, and trials on its tree gave the present flow's
port-register tap, the W port's later clock and the handshake inputs held
from hold repair, with which the top was taken again from its tree
through global routing (no overflow, setup -8.5 ps on the estimate after
repair, against -47.0 ps), and in a later session through detailed
routing (37 violations), the ECO (setup -32.9 ps and hold +7.0 ps on its
extraction) and sign-off of both levels: the top read setup -14.2 ps at
SS and +67.5 ps at TT, hold and the port-register skew met, and 42
router violations.
Records of each are in
this folder under the run's name
(``lane-eco.rst`` holds both ECO runs). Sign-off figures name the check that
gave them; the others are the flow's own.

The top runs placed these states of the RTL:

============  ===============================================================
run           RTL
============  ===============================================================
top-place-1   a stand-in top on stand-in lane views
top-place-2   commit 8d0a148, before any pipelining
top-place-3   commit 8d0a148
top-place-4   commit 8d0a148
top-place-5   the working tree of the second pipelining round before it was
              committed, identical to commit 9887052 (same synthesis hash)
top-place-6   commit 9887052 (second pipelining round), the netlist of
              top-place-5
top-place-7   commit b0cf647, the write master's lookup moved to the push
top-place-9   commit b0cf647, the RTL of top-place-7 (and of top-place-8)
top-place-10  commit b0cf647 (the placement of top-route-4 and top-route-5)
top-place-11  commit b3316de, one clamp enable register per lane
top-place-12  commit b3316de's RTL, with the grid of commit b0c2b38
              (top-route-6)
top-place-13  commit 1137959, the scan outputs gated by ``test_mode``
top-place-14  commit 1137959's RTL, channels of 11.664 um
top-place-15  commit 1137959's RTL, scan ports on the test clock's periods
top-place-16  commit e0840f9, the lane chain inputs gated as well
              (top-route-7)
top-route-8   commit e0840f9's RTL, top-route-7's netlist, pins clear of
              the straps (commit 772c1ea)
top-route-9   commit e0840f9's RTL, both levels rebuilt from synthesis at
              commit 7ef9250 (pins 0.1 um from the straps and off the rail rows)
top-route-15  commit ab4e4de, one lane reset register per lane and the
              window's registered entry select
top-place-17  commit f32b55b, the design repairs (R queue of 12 entries)
top-route-18  commit f0c8f6c, the R queue's pick from the staging counts
              (f354cbe) and the handshake assertions
============  ===============================================================

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core (um)
     - utilization
   * - lane-place-1
     - lane, stand-in
     - placed
     - +72.9
     - 0
     - -13.9
     - n/a
     - n/a
     - 115.78 x 102.06
     - 54.5%
   * - top-place-1
     - top, stand-in
     - placed
     - -172.6
     - -18,727
     - 0.0
     - n/a
     - n/a
     - 505.44 x 252.72
     - 76.0%
   * - lane-place-2
     - lane
     - placed
     - +20.2
     - 0
     - -10.9
     - n/a
     - n/a
     - 134.78 x 120.96
     - 52.4%
   * - lane-place-3
     - lane
     - placed, stopped by the grid check (VDDL)
     - +41.9
     - 0
     - -10.1
     - n/a
     - n/a
     - 134.35 x 120.96
     - 52.6%
   * - lane-place-4
     - lane
     - placed, stopped by the grid check (VSS)
     - +38.9
     - 0
     - -10.5
     - n/a
     - n/a
     - 132.62 x 119.34
     - 53.9%
   * - lane-place-5
     - lane
     - placed, all checks passed
     - +31.1
     - 0
     - -10.0
     - n/a
     - n/a
     - 133.06 x 118.80
     - 54.0%
   * - lane-place-6
     - lane
     - placed, all checks passed (the CI build)
     - +39.4
     - 0
     - -9.9
     - n/a
     - n/a
     - 133.06 x 118.80
     - 54.0%
   * - top-place-2
     - top
     - stopped in the floorplan's timing repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 574.56 x 286.74
     - n/a
   * - top-place-3
     - top
     - placed, stopped by the grid check (VDDL)
     - -477.8
     - -907,130
     - -0.8
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.1%
   * - top-place-4
     - top
     - placed, stopped by the grid check (VDDL)
     - -456.2
     - -796,515
     - -0.7
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.1%
   * - top-place-5
     - top, pipelined RTL before its commit
     - placed (report not run)
     - -35.6 (flow)
     - -760
     - -0.7
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.1%
   * - top-place-6
     - top
     - placed, all checks passed
     - -111.0
     - -566
     - -0.6
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.1%
   * - top-place-7
     - top
     - placed, all checks passed
     - -49.8
     - -187
     - -0.8
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.2%
   * - top-place-8
     - top
     - placed, lane-output nets kept from buffering (the CI build)
     - -11.5
     - n/a
     - -0.8
     - n/a
     - n/a
     - 574.56 x 286.74
     - not recorded
   * - lane-route-1
     - lane
     - routed, signed off (FAIL: rtl, macros, slack, record)
     - -43.3 (sign-off)
     - n/a
     - +10.4 (sign-off)
     - 0
     - 0
     - 133.06 x 118.80
     - not recorded
   * - lane-route-2
     - lane
     - routed from a clean build, signed off (FAIL: ir, slack, electrical, record)
     - -22.0 (sign-off)
     - -129
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - 133.06 x 118.80
     - 55.9%
   * - lane-eco-1
     - lane
     - ECO, stopped in detailed routing
     - -16.7 (OpenRCX, before)
     - -44
     - +7.9
     - n/a
     - 1,217,008 (first iteration)
     - 133.06 x 118.80
     - n/a
   * - lane-eco-2
     - lane
     - ECO, routed again (the database was written after extraction)
     - +6.0 (OpenRCX, after)
     - 0
     - +8.3
     - n/a
     - 0 (router)
     - 133.06 x 118.80
     - n/a
   * - lane-route-3
     - lane
     - after lane-eco-2, signed off (FAIL: ir, routing, drc, lvs)
     - +1.1 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 21,562 routing rule items
     - 133.06 x 118.80
     - see lane-route-3
   * - top-route-1
     - top
     - clock tree built, global route stopped with overflow
     - +0.9 (flow, after the tree)
     - n/a
     - -50.9 (flow)
     - 71,706 (three rounds)
     - n/a
     - 574.56 x 286.74
     - n/a
   * - lane-route-4
     - lane
     - ECO writing its database before extraction, signed off (OPEN: ir)
     - +1.1 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0
     - 133.06 x 118.80
     - 55.9%
   * - top-route-2
     - top
     - global route with M7 over the lanes
     - -25.7 (flow, global route, before repair)
     - n/a
     - -50.9 (flow, after the tree)
     - 0
     - n/a
     - 574.56 x 286.74
     - n/a
   * - lane-route-5
     - lane
     - M5 straps every 2.7 um, routed, ECO, signed off (PASS)
     - +11.7 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 133.06 x 118.80
     - 55.9%
   * - top-place-9
     - top
     - placed with the clamps moved to their lane pins, all checks passed (hook taken out)
     - -317.7
     - -85,949
     - -0.8
     - n/a
     - n/a
     - 574.56 x 287.28
     - n/a
   * - top-route-3
     - top
     - detailed route stopped by the out-of-memory killer in its 13th iteration
     - -10.6 (placement parasitics, after global route)
     - -27.8
     - -68.1 (placement parasitics, FF)
     - 0
     - 67 (router, 12th iteration)
     - 574.56 x 286.74
     - n/a
   * - top-route-4
     - top
     - routed to GDS, signed off with misses
     - -200.0 (sign-off, func SS)
     - -116,287.5 (flat timing, func SS)
     - -100.0 (sign-off, FF)
     - 0
     - 5 (router, 63rd iteration)
     - 574.56 x 287.28
     - n/a
   * - top-place-11
     - top
     - placed with one clamp enable register per lane, clamps moved
     - -34.2
     - n/a
     - -0.7
     - n/a
     - n/a
     - 574.56 x 286.74
     - n/a
   * - top-route-5
     - top
     - detailed route ended by the machine's shutdown after its 3rd iteration
     - -39.2 (global-routing parasitics, after repair)
     - -138,509.8
     - +15.0 (margin met after the tree, placement parasitics)
     - 0
     - 11,050 (router, 2nd iteration)
     - 574.56 x 287.28
     - n/a
   * - top-place-12
     - top
     - placed, grid with M5 every 2.7 um
     - -35.5
     - -887.7
     - -0.7
     - n/a
     - n/a
     - 574.56 x 286.74
     - 85.2%
   * - top-route-6
     - top
     - global route, no overflow; not routed further
     - -35.9 (global-routing parasitics, after repair)
     - -137,672.2
     - +15.0 (margin met after the tree, placement parasitics)
     - 0
     - n/a
     - 574.56 x 286.74
     - 85.2%
   * - lane-route-6
     - lane
     - outline for 54% routed, ECO without slew margin, sign-off FAIL (18 slew pins)
     - +10.4 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 135.216 x 120.96
     - 54.1%
   * - lane-route-7
     - lane
     - ECO again with slew and hold margins, signed off (PASS, 28 passed)
     - +15.0 (sign-off)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0
     - 135.216 x 120.96
     - 54.1%
   * - top-place-13
     - top
     - placed, new lane, 10 um channels, gated scan outputs
     - -28.4
     - -946.8
     - -0.7
     - n/a
     - n/a
     - 583.20 x 291.06
     - 85.3%
   * - top-place-14
     - top
     - placed, channels of 11.664 um
     - +16.7
     - 0
     - -0.8
     - n/a
     - n/a
     - 587.952 x 293.22
     - 84.0%
   * - top-place-15
     - top
     - placed, scan ports on the test clock's periods in the flow
     - -238.5
     - -591.4
     - -0.8
     - n/a
     - n/a
     - 587.952 x 293.22
     - 84.0%
   * - top-place-16
     - top
     - placed, lane chain inputs gated, north row moved (top-route-7)
     - +18.2
     - 0
     - -0.7
     - n/a
     - n/a
     - 587.952 x 293.22
     - 84.0%
   * - top-route-7
     - top
     - global route with no overflow, detailed route (see its record)
     - -10.3 (global-routing parasitics, after repair)
     - -471.7
     - +0.6 (after the tree, placement parasitics)
     - 0
     - see its record
     - 587.952 x 293.22
     - 84.0%
   * - top-route-8
     - top
     - global route with no overflow; detailed route stopped by memory in
       iteration 15 (see its record)
     - -10.4 (global-routing parasitics, after repair)
     - n/a
     - -0.7 (placed); hold not repaired after the tree
     - 0
     - 76 after iteration 14
     - 587.952 x 293.22
     - 84.0%
   * - top-route-9
     - top
     - clock tree (8,606 hold buffers); the lane rebuilt to its hand-off,
       identical to lane-route-7; routing not reached in this session
     - +17.6 (placed)
     - 0
     - -0.8
     - n/a
     - n/a
     - 587.952 x 293.22
     - 84.0%

CI flow steps
-------------

``make ci-flow`` runs the lane through placement with its legality, supply,
timing and floorplan checks, writes the lane views, synthesizes the top, and
runs the early sign-off check of each level, the lane's on its placed
database and the top's on its synthesized netlist. From an empty build folder
it took 740 s (12.3 minutes) on four cores, and both early checks ended with
SIGNOFF PARTIAL and no failed item::

   SIGNOFF PARTIAL dcmp_lane (not signed off): 5 passed; not run: ...
   SIGNOFF PARTIAL dcmp (not signed off): 4 passed; not applicable: placement; not run: ...
   ci-flow wall 739.74 s

The first timing attempt was stopped, because under ``make -j2`` ORFS ran
yosys twice side by side on the top (two of its synthesis targets share one
recipe). Each ORFS call now runs with ``-j1``.

The top is not placed in CI, so its legality and grid checks run only in
``make top-place``.

The whole of ``.ci/run`` (model tests, lock, design, bench, coverage and
mutants at both levels, and ``make ci-flow``, side by side at four cores each)
passed on a clean clone of commit a5d35d3 in about 21 minutes, the top's
mutant check (880 s) being the longest part::

   PASS test-model
   PASS ci-bench-top
   PASS ci-bench-lane
   PASS ci-flow
   4 passed, 0 failed

Lane routing trial
------------------

lane-route-trial-1 took the placed lane of lane-place-6 through the stock
ORFS clock tree, global route and detailed route, run by hand in a scratch
folder and not through ``make``, to see how far the lane is from routing.
The tree has one macro net (the four SRAMs) and one register net of 3,430
sinks. Hold repair after the tree inserted 4,003 buffers and after global
routing 217 more. Global routing had no overflow on any layer, at 35% of M2
and M3 and 23% overall, and the flow's clock slack after repair was
+10.0 ps::

   Total          1559107        364220           23.36%             0 /  0 /  0
   [INFO FLW-0009] Clock clk slack 10.026

Detailed routing was still in its first iterations at this record (9,803
violations at 30% of the second pass) and is not judged here. The hooks for
the tree, the SRAM clock pins and routing are the next work, and their runs
will go through ``make``.
