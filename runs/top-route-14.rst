top-route-14
============

Top-route-12's placement and clock tree, global-routed and detailed-routed
again at commit a00afd4, with the ECO's swap round alone, the final stage,
a sign-off run without drc and the project's own checks. The flow differs
from top-route-12's in two settings: no M6 strip in front of the north row's
pin edges (top-route-13's strip is gone), and a detailed route of ten
threads that ends after its 6th iteration, ahead of the guides-tiles
iterations that took top-route-12 and top-route-13 past the machine's memory.
The run reached sign-off for the first time since top-route-10.

A first try at commit 72b1657 moved the global router's grid with
``global_route -grid_origin {0 330}`` so that the grid row at the north
row's pin edge would lie 0.51 um outside the lanes. The check on the routed
grid stopped the stage::

   Error: global_route.tcl, 121 routing grid: g_lane6.u_lane6 pin edge at 122040, cell row 60 dbu inside the lane

The grid in the database was unchanged: the option shifts only the guides
that the router writes, not its grid. The change was undone (a00afd4).

Routing
-------

Global routing gave top-route-12's result (0 overflow, setup -24.9 ps after
repair). Detailed routing took 1:47:01 at ten threads, with a peak of
24.2 GB, and gave top-route-12's count at every iteration::

   59883  14946  11040  1124  230  113  105

Of the 105 violations, 97 lie at the north row's pin edge (y 159.2 to
159.3 um), as in top-route-12, and 8 elsewhere: one M4 spacing at a lane side
(the one left after the side strips), one M6 short at lane 6's side, and six
in the spine. Sign-off's routing check reads the same 105 on the final
database, 29 of them shorts: M7 shorts to VSS at the edge (27), M5 and M6
spacing to the lanes (24 and 27), end-of-line keep-out on M6 and M7, and
cut spacing on V5 and V6.

ECO and sign-off
----------------

The ECO's swap round read the routed wires through OpenRCX and swapped
1,265 cells to a faster threshold voltage, all 98,501 wired nets keeping
their wires (7 minutes)::

   before  setup WNS -132.5 ps, TNS -94372.0 ps, hold WNS -36.6 ps, slew violations 245
   swapped setup WNS -25.7 ps, TNS -1007.2 ps, hold WNS -36.6 ps, slew violations 243, 1265 cells swapped

``signoff run`` without drc, on the final database::

   SIGNOFF FAIL dcmp (not signed off): 16 passed; failed: ir, levels; open: routing, lvs, slack, clocks, electrical

ir and levels fail only on their pending rows, under which nothing fails any
more. The figures:

====================================  =====================  ==================
figure                                top-route-10           top-route-14
====================================  =====================  ==================
setup, func and lanes_off, SS         -109.2 ps              -25.7 ps (317 endp.)
setup, func, TT and FF                +32.7, +82.3 ps        +59.9, +100.5 ps
hold, SS, TT, FF                      +21.1, +13.8, +6.8 ps  -26.6, -20.3, -19.1 ps
port-register skew, SS                56.2 ps (13 of 789)    59.6 ps (52 of 789)
port-register skew, TT and FF         40.1, 30.8 ps          42.3, 32.4 ps
clock slew, TT                        30.6 ps                115.2 ps (1 pin)
slew pins over 0.32 ns, SS            149                    190
static drop VDD, VDDL, VSS            21.5%, within, within  1.19%, 1.17%, 0.93%
routing violations (sign-off)         120                    105 (29 shorts)
LVS shorts                            4                      1
power on the workload, TT             not in its record      247.4 mW
====================================  =====================  ==================

The hold misses are port inputs (``axir_rdata[217]`` to
``u_axi_rd/desc_data[217]``, 16 endpoints at SS, 65 at FF), which
top-route-10's ECO mended with its repair round, and this run did not run
it. The clock slew is one flop's clock pin
(``u_line_arb/.../g_queue.u_queue/mem[0][285]``). The slew pins are long
nets (``wire32611/A`` 0.444 ns). The VDD drop is mended by commit 2a4c727,
routed here for the first time. The one LVS short joins VSS, a lane-6
boundary net and two north-edge nets, at the router's violations.

Own checks on the final netlists
--------------------------------

========================  ==========================================
check                     result
========================  ==========================================
check-power-off           PASS, 163 of 163
check-scan                PASS
check-reset-x             FAIL, 37 of 38 (cmd_ready, the listed miss)
check-flat-timing         FAIL, 11 problems
check-targets             PASS
========================  ==========================================

Flat timing reads setup -72.1 ps at SS in func (1,904 endpoints) where
sign-off reads -25.7 ps: the lane reset from ``u_pwr.lane_rst_n`` reaches
``u_lane3``'s reset tree through three top buffers (424 ps) and then the
lane's own tree (412 ps), and the lane views give the lane's ``rst_n`` input
no such load. lanes_off and shift read as sign-off does. Hold is -23.4 ps
(SS), -23.8 ps (TT) and -24.3 ps (FF) in func. check-targets passes with
VDD 1.485%, VDDL 1.808% and VSS 1.354% at 1.25 times peak against 3%, once
the check skips sign-off's own pending item in the ir report, which holds no
drop and which it had failed as unreadable; its bad twin failed to fail,
because its ``sed`` no longer matched the indented report, and now edits
the report with Python and fails as it must.

North pin edge, third attempt
-----------------------------

The nets that leave M7 at the north row's pin edge are spine-to-north-strip
nets (72 here) whose guides place their stack from M7 down to M5 in the grid
row across the edge, 0.27 um of which lies outside the lanes. We moved those
stacks one grid row lower in the guides, and routed those nets and the nets
of the router's violations again with every other net held. The probe ran
on top-route-10's routed database (63 such nets, 108 violations), outside
the flow: 84 nets routed, 98,920 held, 2,117 s of detailed routing at four
threads, 14.2 GB, and every one of the 98,821 untouched wired nets kept its
wires exactly. The edge did not clear: 118 violations after six
iterations, the stacks again at the edge itself (M5 and M6 shorts to the
lane, M7 spacing to VSS at y 159.77 to 159.84 um), so the router does not
keep to a guide row there. The three attempts at this edge (no strip,
top-route-12 and -14; an M6 strip, top-route-13; the lowered stacks) are
in ``signoff/pending``.

Repair round with held nets (C-3)
---------------------------------

The ECO's repair round was run on this run's routed database outside the
flow, at ten threads: 460 cells changed (30 slew buffers, 326 resized, 133
pin swaps, 169 hold buffers), reaching +5.1 ps setup and +5.0 ps hold in its
own estimate. A first try showed why every earlier ECO rerouted the whole
block: ``pin_access`` writes the database back with no signal wire (0 of
98,799 nets wired afterwards), so that call is gone from the round. The
second try routed the 11,957 touched nets (10,912 of them only beside a
changed cell) with the other 86,844 held, in 3,660 s, from 10,633 violations
at iteration 0 to 583 after iteration 6, at a peak of 20.7 GB, and the
splice then stopped on 4 nets left without wire. C-3 is not met: the round
touches too many nets through its one-micron neighbour rule, and the router
does not finish them in six iterations. Its swap round and sign-off did not
run.
