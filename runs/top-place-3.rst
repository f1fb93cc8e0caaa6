top-place-3
===========

The top with the complete RTL through detailed placement, on the views of
lane-place-5 (ideal clocks, no insertion delay). The floorplan and scan
targets all hold::

   PASS outline: 574.56 x 287.28 um, ratio 2.000 (2:1 within 1%)
   PASS channels: 6 channels, widest 9.94 um (at most 12)
   PASS scan chains: 4 chains (16: 5400, 17: 5400, 18: 5399, 19: 165), target 4

Setup misses by far more than the 53 ps that placement may leave:

=========================  ===============================
item                       top-place-3
=========================  ===============================
die, um                    574.56 x 287.28 (spine 36.06)
placed cells (top only)    89,115
utilization                85.1% (lanes included)
SLVT share                 21.0%
WNS / TNS, func, SS        -477.8 ps / -907,130 ps
WNS / TNS, lanes_off, SS   -477.8 ps / -907,130 ps
WNS / TNS, shift, SS       +3,661 ps / 0
worst hold, FF             -0.8 ps (func), -0.4 ps (shift)
=========================  ===============================

The worst paths are logic depth in the RTL, not placement::

   Startpoint: u_cmd/slot_cancel[7]$_SDFFE_PP0P_
   Endpoint: u_axi_rd/u_ar.skid_data[32]$_DFF_P_
     ... 19 logic levels through u_dispatch, 213 um apart ...
                                 -477.83   slack (VIOLATED)

The request table's valid and cancel bits go through 19 to 25 levels into the
dispatcher, the window, the descriptor fetcher and the read master in one
cycle. Paths of that kind that stay within 50 um still miss by 410 to 450 ps,
so distance adds only about 50 ps. The lane mask from the register file and
the R queue's cancel and pick logic are the next two cones. The paths, with
levels, distances and a diagnosis each, went to the RTL owner. The spine
buses between the lanes and the top, which now cross up to 200 um in one
cycle, are not among them: paths into the lanes' inputs have +330 ps, out of
their outputs +318 ps, and into the line arbiter +102 ps.

One path was the flow's own. Chain 18 ends on a W-port flop at the north
edge, and the stitch script put the ``scan_out`` buffer beside it, so the
buffer drove 706 um to the west-edge port without repair (-378.5 ps in func).
The buffer now stands at its port.

The run also showed two faults in the scripts:

- The scan swap kept no synchroniser stage (``0 synchroniser stages kept``).
  The real synchronisers have a synchronous reset, which synthesis turns into
  an AND or NOR gate in front of D, and the swap looked only through buffers
  and inverters. It now looks through those two-input gates too, and finds
  the ten stages of the five synchronisers on the top's netlist.
- The grid check stopped the report on VDDL::

     [WARNING PSM-0039] Unconnected instance u_lane0/VDDL at location (104.991um, 186.846um).
     [ERROR PSM-0069] Check connectivity failed on VDDL.

  Each lane has its own VDDL grid on M7 to M9, fed by the bumps over it, and
  nothing joins the eight grids, so the top's VDDL is eight pieces. This is
  not fixed: joining them needs VDDL straps across the channels and the
  spine in the top grid. The report now writes its figures before the supply
  checks, so a grid fault no longer hides the timing.
