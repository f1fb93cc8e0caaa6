lane-route-5
============

The lane of lane-route-4 with a denser grid, rebuilt by ``make`` from the
floorplan on.

Cause of the VDDL drop
----------------------

Sign-off of lane-route-4 read 0.450% of drop on VDDL against 0.4%, at the
clock leaf buffer ``clkbuf_leaf_187_clk`` (114.9, 0.8 um)::

   clkbuf_leaf_187_clk,VDD,M1,114.9120,0.8100,0.696853
   PHY_EDGE_ROW_0_3_Left_121,VDD,M1,114.4260,0.8100,0.696868
   clkload214,VDD,M1,115.0740,0.8100,0.696969
   output441,VDD,M1,115.4790,0.8100,0.697205

All 13 instances below 0.6975 V stand at that spot, in a row that begins at
x 114.4 um beside the line SRAM. The M5 VDDL straps stood at x 113.7 and
119.1 um (offset 0.3 um, pitch 5.4 um), so the first strap that crosses the
row's rail, and the first via to it, lies 4.7 um into the row. Over that
length the 18 nm M2 rail fed a clock buffer, its dummy load and output
buffers.

Fix
---

M5 straps every 2.7 um instead of 5.4. The lane's pins on the south edge
keep clear of the added straps as of the old ones. M5 carried 5.9% of the
lane's signal demand in the global route of lane-route-4, so the straps cost
little.

Before the run the grid was rebuilt on the routed lane of lane-route-4 in a
scratch session and fed as sign-off feeds it (the lane's M6 pins as sources,
the same instance powers and layer resistances):

=====================  =================  ==============
grid                   VDDL drop          average drop
=====================  =================  ==============
as routed              0.45% (3.15 mV)    0.28 mV
rebuilt, M5 at 5.4 um  0.45% (3.15 mV)    0.28 mV
rebuilt, M5 at 2.7 um  0.20% (1.40 mV)    0.12 mV
=====================  =================  ==============

The rebuilt grid at the old pitch gives the sign-off figure again, so the
comparison holds. These are estimates on the old placement. The lane's own
figure comes from its next sign-off run.

Run
---

``make`` rebuilt the lane from the floorplan on. The grid check of the
placed lane passed on both rails, and the floorplan check passed every item
(utilization 54.0%). Each M2 to M5 via stack of the added straps takes
tracks on M3 and M4, so the global router had fewer of them, still without
overflow:

=======  ==============  ==============
layer    lane-route-4    lane-route-5
=======  ==============  ==============
M3       450,997         432,244
M4       333,687         328,985
M5       381,915         356,348
usage    19.1%           19.8%
=======  ==============  ==============

The placed lane read +36.7 ps of setup slack at SS and -10.9 ps of hold at
FF before the tree, against +39.4 ps for lane-place-6. After detailed
routing (no violation) the ECO stage read more to repair than in
lane-route-4::

   before  setup WNS -54.9 ps, TNS -2139.1 ps, hold WNS 10.9 ps, slew violations 97, capacitance violations 0
   changed or new instances 346, nets routed again 33210

The ECO stage then spent over 90 minutes on one thread in the global
router's incremental step (``global_route -end_incremental``, maze routing),
where lane-route-4's took minutes, and it was stopped. That step ran after
every signal wire had been removed. With the incremental step moved ahead
of the removal, the stage reached detailed routing within 7 minutes, and
``make`` went on::

   before  setup WNS -54.9 ps, TNS -2139.1 ps, hold WNS 10.9 ps, slew violations 97, capacitance violations 0
   changed or new instances 346, nets routed again 32634
   after   setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 9.9 ps, slew violations 0, capacitance violations 0

The router took 16,741 violations in its first iteration down to 0 in about
66 minutes, with its last two violations taking from the 8th iteration to
the 34th.

Sign-off
--------

``signoff run signoff/dcmp_lane.toml --record -j 10`` passed every check
but one: the pending row for VDDL drop now had nothing under it::

   {'name': 'drop/VDDL', 'status': 'pass', 'text': '0.25157 % (at most 0.4), 1.76 mV at clkbuf_5_20__f_clk (76.518, 10.53)'}
   {'name': 'drop/VSS', 'status': 'pass', 'text': '0.20357 % (at most 0.4), 1.43 mV at clkbuf_4_10_0_clk (76.626, 10.26)'}
   {'name': 'pending/drop/VDDL', 'status': 'fail', 'text': 'nothing fails under the pending row dcmp_lane:ir:drop/VDDL: remove the row'}

The row was taken out of ``signoff/pending``, and the whole run again
(``-j 10``, 15 minutes) gave::

   SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=========================  ==============  ==============
figure                     lane-route-4    lane-route-5
=========================  ==============  ==============
VDDL drop                  0.450%          0.252%
VSS drop                   0.361%          0.204%
setup, func, SS            +1.1 ps         +11.7 ps
setup, func, TT / FF       +96.3 / +144.3  +112.7 / +147.0
setup, shift, SS           +8,934 ps       +8,945 ps
hold, SS / TT / FF         +33.6 / +20.0   +36.6 / +21.9
                           / +8.3 ps       / +9.9 ps
power at TT                24.01 mW        24.10 mW
cell area                  4,066.4 um2     4,067.4 um2
utilization                55.9%           55.9%
wire length                206,119 um      208,792 um
=========================  ==============  ==============

The lane's hand-off views were written by ``make`` from this lane. The top
has not yet been built against them.
