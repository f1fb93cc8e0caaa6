top-route-22
============

The top of top-route-21 (the repaired RTL, the placement density limits)
with the flow's wire estimates scaled to the extracted top (commit ece4b4c,
``flow/scripts/top_layer_rc.tcl``): the signal layers' resistance times 1.10
and capacitance times 1.15 on M2 to M7, at every stage ahead of detailed
routing. Run by ``make -k -o signoff-lane-run signoff-top-run signoff-checks
SIGNOFF_ARGS=--record`` in a checkout at that commit, on lane-route-10's
lane, whose stages were not redone. The top's synthesis and floorplan ran
again, since the top's configuration changed, and wrote the same netlist
as top-route-21 (``1_2_yosys.v`` byte for byte).

Why the change
--------------

Top-route-21 had -1.1 ps on the global route's estimate and -141.5 ps on the
extracted wires before its ECO. Scratch sessions on its databases (recorded
in top-route-21, "Estimate against extraction") found the global route's
wires as long as the routed ones and the clock arrivals close, and every
long wire slower on extraction; with these factors the same estimate came
within 35.8 ps of the extraction on the 31 worst paths on average, against
103.6 ps.

Placement and clock tree
------------------------

Global placement took 7:42 and the whole placement about 10 minutes. The
clock tree's stage took 10:50. Its setup repair started from -134.3 ps
(2,971 endpoints, the W port's output register) and ended at -76.8 ps on
855 endpoints, the worst on ``u_axi_wr/beat_sent``; hold repair inserted
11,871 buffers and stopped at +9.5 ps, short of its 15 ps margin::

   top-route-22  setup -76.8 ps (855 endpoints), hold +9.5 ps, 11,871 hold buffers
   top-route-21  setup -17.1 ps,                 hold +15.0 ps, 9,755 hold buffers

Global route
------------

No overflow on any layer, 23.92% usage (23.38% in top-route-21), 1,485,375
um of wire (1,453,607). Setup repair on the global route's estimate started
from -133.5 ps (4,898 endpoints) and ended at -47.0 ps on 372 endpoints,
the worst on the W port's output register ``u_axi_wr/u_w/out_data[235]``,
after 232 resizes (191 of them threshold-voltage swaps), 15 buffers and 35
pin swaps. The stage took 16:51::

   Total          9218110       2205268           23.92%             0 /  0 /  0

Detailed routing
----------------

Detailed routing (fourteen threads) began at the end of the global route; its
first iteration ended with 69,071 violations (56,144 in top-route-21). It was
still running at this record.
