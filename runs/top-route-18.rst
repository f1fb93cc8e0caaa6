top-route-18
============

The top with the design repairs, from synthesis on lane-route-9's views, by
``make`` of the top's final stage, in a checkout at commit f0c8f6c (the RTL of
f354cbe with the two handshake assertions counted from the second cycle out
of reset, which synthesis drops). The flow adds, against top-route-15, the
north-edge guards at global routing (e6c1dea) and the move of far registers
to a nearer leaf after the tree (bafdd93). The run was started again from
synthesis once, after a second make begun beside it redid the synthesis on
the newer RTL; the figures below are the second start's.

Placement
---------

95,327 placed cells at 84.7% utilization and 21.3% SLVT (86,540 and 84.0% in
top-route-15, 96,673 in top-place-17). Placed timing (ideal clocks,
placement parasitics)::

   setup_slack_slow_ps_func -2.5
   setup_tns_slow_ps_func -28.5
   hold_slack_fast_ps_func -0.7
   setup_slack_slow_ps_shift 3493.9

The worst paths run from the port ``axiw_wready`` into the W buffer's output
registers (``u_axi_wr/u_w/out_data[197]``, -2.48 ps); the R queue's pick,
-162.4 ps in top-place-17, is no longer among them.

Shift mode at the lanes' pins (``flow/scripts/shift_lane_paths.tcl`` on the
placed database, through ORFS's run target as ``make top-shift-lanes`` does)::

   u_lane0: 4 paths into scan_in, 4 from scan_out      (each of the 8 lanes alike)
   lanes without timed scan paths: 0
   u_lane0/scan_in[1]  hold  +152.56 ps
   u_lane0/scan_in[0]  setup +4613.85 ps

With commit 53658be's ``shift.sdc`` (``scan_en`` held at 1) the same script
finds no path at any lane's scan pins and fails::

   lanes without timed scan paths: 8

The reset-x check passed on the placed netlist of top-place-17 (the same
register file, written from its 3_place.odb) with lane-route-9's lane
netlist, 38 of 38 items, with the handshakes' toggles and hold registers
without reset.

Clock tree
----------

The north strip's tree was tapped from ``delaynet_11_clk``, its mean 12.7 ps
from the main mean. Two registers lay about 140 um from their leaf buffer and
were moved to the nearest leaf of their tree::

   far sinks: u_axi_rd/g_entry\[10\].next\[8\]$_DFF_P_ from clknet_leaf_137_clknet_north (140.1 um) to clknet_leaf_21_clknet_north (3.5 um)
   far sinks: u_window/dlen_m1\[466\]$_DFF_P_ from clknet_leaf_324_clknet_north (142.8 um) to clknet_leaf_298_clknet_north (2.4 um)

Repair after the tree left setup at -11.3 ps (flow's estimate, on
``u_axi_wr/u_w/out_data[171]``, 87 endpoints) and inserted 9,745 hold
buffers (8,431 in top-route-15), with hold met to its 15 ps margin.

Global route
------------

The guards were made when global routing began::

   lane side guards: 16 M7 strips made, 0 found
   north edge guards: 100 M7 strips made, 0 found

Global routing removed its overflow in 13 extra iterations and ended with
none on any layer, at 23.13% usage (21.10% in top-route-15), in 16:52::

   Total          9217968       2132215           23.13%             0 /  0 /  0

On global-routing parasitics setup began at -129.5 ps (2,465 endpoints, the
window's destination table first); the repair after it (28.6 minutes, 105
buffers, 151 cells resized, 129 of them to a faster threshold voltage) ended
at +0.1 ps with no endpoint missing, against -34.3 ps in top-route-15 (flow's
estimate)::

   final |  3 | 151 | 105 | 4 | 38 | +0.0% | 0.099 | -135835.6 | 0.0 | 0 | u_window/dst\[65\]$_DFF_P_/D

Detailed routing began at ten threads. The run was stopped in it when the
session ended, so it has no routed database, ECO or sign-off run; the next
run continues from this stage's database or rebuilds it by ``make``.

=======================  ================  ================
figure                   top-route-15      top-route-18
=======================  ================  ================
placed cells             86,540            95,327
utilization              84.0%             84.7%
placed setup, func SS    -34.4 ps          -2.5 ps
hold buffers (tree)      8,431             9,745
far registers moved      0                 2 (140 um each)
GRT overflow, usage      0, 21.10%         0, 23.13%
setup after GRT repair   -34.3 ps          +0.1 ps
=======================  ================  ================
