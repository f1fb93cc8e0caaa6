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

Fourteen threads, 1:20:56, peak 27.3 GB; violations after each iteration,
against top-route-21::

   top-route-22  69071  16928  13142   985  190  102   28
   top-route-21  56144  17435  13871  1138  354  141   71

Of the 28, 22 lie in the spine at x 302 to 306 um, y 135 to 141 um, below
the channel between lanes 1 and 2, among the nets of the retire window
(``u_window``) and the lanes' done status (13 shorts, 9 end-of-line
keep-out, 6 metal spacing, M2 and M3), just east of the spine's placement
density limit (which ends at x 294.2 um); 3 lie in the spine at x 154 um
(read master nets), and 3 in the rows. The spot at the limit's west edge,
where top-route-21 had 63, is gone; the crowding now meets the limit's east
edge.

ECO
---

On the ECO's extraction of the routed wires, before any change (the flow's
constraints, both corners)::

   top-route-22  setup WNS -101.3 ps, TNS -28976.6 ps, hold WNS -16.3 ps, slew violations 38, capacitance violations 0
   top-route-21  setup WNS -141.5 ps, TNS -71384.5 ps, hold WNS 1.0 ps, slew violations 349, capacitance violations 0

Read in a scratch session on the same extraction, slow corner: the worst
endpoints are inputs, ``axir_arready`` into the AR buffer's 52 output
registers (-101.3 ps) and ``axiw_wready`` into the W port's registers
(286 of the 400 worst endpoints). Under the flow's constraints their input
budget starts at the clock of ``u_desc/parse_clen[5]`` (731.4 ps), while the
AR registers on the north strip's tree are clocked at 580.6 ps; under the
SDC written by the flow's global route (``5_route.sdc``) the same input
reads -59.0 ps. The worst path between registers is the R queue's,
``u_axi_rd/staging[3]`` into ``g_entry[7].next[216]``, -47.2 ps (-141.5 ps
in top-route-21). Hold: -16.3 ps at FF from ``u_axi_rd/g_entry[4].next[43]``
into ``src_data[43]``.

The global route's estimate had read -47.0 ps at its worst endpoint (the W
port's output register ``u_axi_wr/u_w/out_data[235]``, behind
``axiw_wready``); extracted, the worst path between registers has -47.2 ps
and the inputs up to -101.3 ps under the flow's constraints (top-route-21:
-1.1 ps estimated, -141.5 ps extracted, between registers).

The slew round found 78 nets over its margin, inserted 45 buffers in 72 nets
and resized 10 cells (slew violations 38 to 2, setup unchanged on the old
wires). Its first route pass routed 265 nets with 113,116 held in 912 s and
left 36 violations on 36 signal nets::

   ECO route pass 1: 36 violations left, 36 signal nets in them

Its second pass routed those 36 nets with 113,345 held in 442 s and left
none::

   ECO route pass 2: 0 violations left, 0 signal nets in them

On the second extraction, after the routing (flow's constraints)::

   routed  setup WNS -119.0 ps, TNS -40579.7 ps, hold WNS -23.3 ps, slew violations 26, capacitance violations 0

The ECO's routing of its buffers' nets, with every other net held, again
cost setup (-101.3 to -119.0 ps) and hold (-16.3 to -23.3 ps), as in
top-route-21, if less.

The swap round's session then swapped 200 cells to a faster threshold
voltage (setup -119.0 to -115.8 ps on its estimate, 327 endpoints left, the
W port's output register ``u_axi_wr/u_w/out_data[235]`` worst) and stopped
in its hold swaps: among the endpoints under the hold margin was the output
port ``axir_araddr[0]``, which the script looked up as a pin by name
(STA-0363, STA-0511). The ECO stage therefore failed, and the final stages,
sign-off and the own checks of this run were not run. The hold swaps now
take each endpoint as the path gives it (``flow/scripts/eco_hold_swap.tcl``);
run by hand with that change on this run's routed ECO database and its
extraction (the ECO's own inputs to the round, scratch folder, four threads),
the session went through::

   ECO hold swaps: axir_araddr[0] left at -1.7 ps
   ECO hold swaps: 92 endpoints under 5 ps, 74 swaps tried, 74 kept
   swapped setup WNS -115.8 ps, TNS -28022.2 ps, hold WNS -12.4 ps, slew violations 26, capacitance violations 0, 255 cells swapped

Those swaps were written to the scratch folder only. The ECO stage then ran
again from its start at commit d60a9ce, by the same ``make``: the same
extraction, slew round and route passes (36, then 0 violations), the same
figures after the routing, and then the swap round and its application::

   swapped setup WNS -115.8 ps, TNS -28022.2 ps, hold WNS -12.4 ps, slew violations 26, capacitance violations 0, 255 cells swapped
   ECO swaps: 255 cells swapped, 113282 nets keep their wires

The final stages, sign-off and the own checks were started after it and are
not recorded here.

What the figures point to
-------------------------

- The worst endpoints before the ECO are the AR and W ports' inputs
  (``axir_arready``, ``axiw_wready``) into their output registers, whose
  input budget in the flow's constraints starts 150 ps after the north
  strip's tree clocks those registers; sign-off takes port budgets its own
  way, so the flow's figure there is to be read against sign-off's.
- Between registers the R queue (-47.2 ps) and, for hold, its entries into
  ``src_data`` (-16.3 ps at FF) are left; the queue's registers still lie in
  the north strip and the upper channels, where the plan puts the queue at
  the spine centre.
- The ECO's slew round now has 38 slew misses to mend, and its routing with
  every other net held cost 17.7 ps of setup and 7.0 ps of hold here.
- Detailed routing's crowding has moved to the east edge of the spine's
  placement density limit, below the channel between lanes 1 and 2.
