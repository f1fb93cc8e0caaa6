lane-route-4
============

The lane of lane-route-2 through the ECO stage again, now writing its
database before the closing extraction, then its final report, GDS and
hand-off views, all made by ``make`` (ECO, final and hand-off in about
75 minutes on eight cores), and its whole sign-off run with ``--record``.
The ECO found the same figures as in lane-eco-2, since its input and thread
count were the same (``reports/.../eco.rpt``)::

   before  setup WNS -16.7 ps, TNS -44.3 ps, hold WNS 7.9 ps, slew violations 46, capacitance violations 0
   changed or new instances 20, nets routed again 33210
   after   setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 8.3 ps, slew violations 0, capacitance violations 0

The detailed router ended with no violation. The hand-off netlist, abstract
and the three Liberty views came out byte for byte as in lane-route-3; only
the GDS changed, because it now holds the router's patches.

``signoff run signoff/dcmp_lane.toml --record -j 5`` took 28 minutes::

   SIGNOFF OPEN dcmp_lane (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Before the run the three rows for routing, drc and lvs were taken out of
``signoff/pending``. All three checks now pass:

===========  ===========================  ==========================
check        lane-route-3                 lane-route-4
===========  ===========================  ==========================
routing      21,562 rule items            pass, 0 router violations
drc          12,769 items on 36 windows   pass
lvs          one M2 shape missing         pass
slack        pass, +1.1 ps SS setup       pass, the same figures
electrical   pass                         pass
ir           VDDL 0.450% (open)           VDDL 0.450% (open)
===========  ===========================  ==========================

Every figure of ``runs/signoff.csv`` came out as in lane-route-3, so the
``--record`` run left the file unchanged. VDDL IR drop (0.450% against
0.4%) stays open in ``signoff/pending``; it needs a change to the lane's
grid near its south row, which means routing the lane again.
