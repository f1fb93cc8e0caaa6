top-place-17
============

The top with the design repairs (commit f32b55b) synthesized and placed on
lane-route-9's views, by ``make top-check``, to judge the deeper R queue at
placement. Its clock tree was started and stopped once this report was read.

Synthesis gave 102,799 cells against 93,470 for top-route-15's RTL, almost
all of the difference in the R queue's six new 261-bit entries (a scratch
Yosys count of ``dcmp_axi_rd`` alone: 9,334 cells with 6 entries, 18,635 with
12). Placement gave 96,673 cells at 84.8% utilization (86,540 and 84.0% in
top-route-15) and 21.2% SLVT. Setup missed by far more than before::

   setup_slack_slow_ps_func -162.4
   setup_tns_slow_ps_func -228250.6
   hold_slack_fast_ps_func -0.8

Every one of the worst endpoints is in the R queue, on one path shape::

   u_axi_rd/burst_done[4] -> u_dispatch (burst end, drop select) -> u_axi_rd lane_open
     -> oldest eligible entry -> shift of the entries above it -> g_entry[2].next[177]   -162.38 ps

About 330 ps of the path lies ahead of ``lane_open``, in the dispatcher's
choice of the chunk whose beats are dropped, and about 480 ps of the rest is
the buffer tree that carries the pick to the 261 bits of each entry. With 6
entries the same path was not among top-route-15's worst.

The fix (commit f354cbe) takes the drop term out of ``lane_open``: a beat of
a cancelled chunk now also waits for a free staging slot of its lane before
it is dropped with its credit, so the pick starts from the registered staging
counts. The bench and coverage passed unchanged (1000, 949 and 984 beats per
kcycle). Its placement is top-route-18's.
