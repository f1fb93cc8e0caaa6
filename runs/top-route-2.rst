top-route-2
===========

The top of top-route-1 (the same netlist, placement and clock tree, against
the lane views of lane-route-4, which are byte for byte those of
lane-route-3), routed globally again after the cause of its overflow was
found.

Cause of the overflow
---------------------

The global router's resource table in top-route-1 gave M7, the top's upper
layer, 815,000 units of capacity, where the die holds about 3.5 million. The
router takes a layer over a macro as unreachable when the macro blocks the
layer below it and the layer above it is out of range. The lane's abstract
blocks M1 to M6, so every lane lost its M7. The nets between the spine and
the north strip then had no legal path over the north row, and the
router's overflow report named 344 such nets, each over about 230 gcells of
a lane with ``capacity:0``. Of the 20,000 items that the report lists,
17,922 were such crossings, and the items in the spine overflowed by 2,780
in all.

A global route of the lanes alone, with every other cell removed, showed it
(resources of M7 in the router's table, scratch runs)::

   lane as BLOCK   M7  Vertical   814993   707730  13.16%
   lane as CORE    M7  Vertical  3541943  3074133  13.21%

The top's global routing hook now gives the lane's master the class CORE
while the router runs, for which the router applies each obstruction to its
own layer, and gives it back the class BLOCK for pin access, placement,
repair and detailed routing. The hook also reserves a tenth of each layer as
the lane's does. The top had kept the platform's quarter.

Result
------

A global route of the 4_cts database with the hook and without pin access
(scratch, six threads) removed every overflow in ten rounds and 6.4
minutes. Five rounds had left 3,739 overflows on 16 nets, repair buffers
placed in the channels on both sides of a lane, whose straight path crossed
the lane. The router then found the way round through the spine::

   M2    1117335   422892   37.85%   0 / 0 / 0
   M3    1537465   492712   32.05%   0 / 0 / 0
   M4    1130405   444972   39.36%   0 / 0 / 0
   M5    1083990   179970   16.60%   0 / 0 / 0
   M6     804361   275613   34.26%   0 / 0 / 0
   M7    3074133    93273    3.03%   0 / 0 / 0
   Total 8747689  1909432   21.83%   0 / 0 / 0

The flow's global route (``make``, four threads) then gave the same: no
overflow on any layer at 21.8% usage, after pin access (18 minutes) and ten
rounds (8 minutes), 30 minutes for the stage. Review finding DR-4 is met at
global route, with the spine as planned::

   Total          8747689       1910242           21.84%             0 /  0 /  0

The congestion map of that route is ``runs/dcmp_congestion.png``
(``make runs/dcmp_congestion.png``, three threads, 10 minutes). The lanes
show as full there, because the map counts their blocked layers M2 to M6
with M7. In the spine, the gcells between x = 145 and 470 um have a median
usage of 83% (94% at the 90th percentile), and those at its ends 56%.

In the first run of that stage, the flow's timing repair after the route
stopped after 54 minutes with ODB-0372. Setup repair had stayed at -25.7 ps on ``scan_out[14]`` (1,880
endpoints, 4,716 ps at the start and 1,710 ps at the end) and then tried to
swap the input pins of a lane clamp, whose input net is kept from repair.
The clamps are now kept from repair as well, and the top's repair after
global routing is left to the ECO stage, which repairs on extracted
parasitics. The clock tree stage reads neither setting, so its database was
kept and its stamp set to the new input hash by hand.

Trials not taken further
------------------------

Before the cause was known, two placements were tried side by side in
scratch folders: placement density 0.45 on the same die, and a 36 um west
strip (die 598.3 x 299.2 um, spine 47.9 um) at density 0.50. The first
spread the cells over every channel and strip, and repair after the tree
stayed at -85.7 ps on 3,180 endpoints for 25 minutes. The second missed
setup by 390.7 ps on ``scan_out[7]`` after the tree, and its repair stopped
with the same ODB-0372. Both were stopped, and neither is judged here.

Timing after global routing
---------------------------

The 5_1_grt database was timed at SS and FF in a separate session with the
flow's constraints and placement parasitics, the clock wires estimated on M5
as the tree was built: setup -10.6 ps, hold -68.1 ps, setup TNS -27.8 ps.
Two causes stand out for the ECO stage and the next placement.

- Lane scan-out paths. On ``scan_out[14]`` the lane's clock-to-output takes
  463 ps, and its clamp 191 ps, because the lane output net (kept from
  repair) runs a long way with 34 fF to a clamp placed toward the west edge.
  The path met by 1.9 ps in that session and missed by 25.7 ps with the
  flow's global-route parasitics. Clamps placed at the lane pins would
  remove most of it.
- Port registers in the north strip are clocked late. The branch to them
  goes through two long-wire buffers that the repair after the tree added
  (``wire24046``, ``wire24047``), about 200 ps after the spine's registers,
  so hold on paths from the spine (``u_axi_wr/u_w/out_data``,
  ``u_axi_wr/b_error``) needs padding, which the repair after the tree
  left at -50.9 ps.

Detailed routing
----------------

``make`` went on into detailed routing on twelve threads (peak memory
24 GB). Its first pass ended with 57,237 violations after 62 minutes, where
the lane's had 13,726, and the run was in its second pass when this record
was written. Its result, the ECO stage and the top's sign-off are not in
this record::

   [INFO DRT-0199]   Number of violations = 57237.
   [INFO DRT-0267] cpu time = 11:07:41, elapsed time = 01:02:19, memory = 21284.89 (MB), peak = 24356.69 (MB)
