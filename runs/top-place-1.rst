top-place-1
===========

The top through placement with a stand-in top and stand-in lane views, to
bring up the floorplan, grid, scan and port scripts before the RTL was
complete. Its figures say nothing about the design's logic, but two of its
paths set what the flow does::

   Startpoint: axiw_bid[0] (input port clocked by clk)
   Endpoint: busy_q[4]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
                                 -172.64   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by clk)
       40   46.82  123.81   95.10  786.76 ^ place8750/Y (BUFx5_ASAP7_75t_L)
                 124.99    7.17  793.93 ^ reg_rdata[19]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)

The first runs through the stand-in's own logic and was not pursued. The
second is the scan enable tree: seven buffer levels
and 680 ps from the port to the farthest scan flop, timed against the 1 GHz
clock because the flow leaves ``scan_en`` free so that shift paths get hold
repair. Scan enable changes only at the 10 ns test clock, so the flow's
constraints at both levels now give paths from ``scan_en`` (and at the top
from ``test_mode``) nine clk periods (two of ``cfg_clk``) for setup, with hold
kept at the launch edge. The sign-off modes hold both at a constant and are
not affected.

=========================  ===================
item                       top-place-1
=========================  ===================
die, um                    505.44 x 252.72
placed cells               15,517
utilization                76.0% (lanes included)
WNS / TNS, flow, SS        -172.6 ps / -18,727 ps
worst hold, FF             0.0 ps
=========================  ===================
