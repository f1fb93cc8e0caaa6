lane-route-10
=============

The lane rebuilt on a new machine from an empty build folder, from synthesis
to its hand-off views and sign-off, by ``make -j2 signoff SIGNOFF_ARGS=--record``
in a checkout at commit fb7e280 (the lane's part of the run; the top's is
top-route-20). Against lane-route-9 the clock tree scripts hold the shared
procs for the flip-flop clock pins and the nearest leaf (commit fb7e280);
no other lane input changed.

The run repeats lane-route-9 figure for figure, which shows that the shared
procs changed nothing in the tree: 32,582 cells synthesized, 0 violations
after detailed routing, and the ECO's figures on the extracted wires::

   before  setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 32, capacitance violations 0
   after   setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 11.7 ps, slew violations 0, capacitance violations 0

Stage times at eight threads for detailed routing, with the top's
synthesis and placement beside it: synthesis under 1 minute, placement
3 minutes, clock tree 1, global route 4, detailed routing 26:57 (peak
14.3 GB), ECO and its route 27; from the start of ``make`` to the
hand-off views 66 minutes.

Sign-off, 12 minutes at six cores::

   SIGNOFF OPEN dcmp_lane (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open item is the workload's gate-level run from seed 2 at both
netlists (999 write beats per kcycle against 1000), as in lane-route-9 and
``signoff/pending``. The ``--record`` step wrote the 17 lane figures, the
same as those in ``runs/signoff.csv``. ``lock`` was not applicable in the
run's checkout, which has no copy of the locked limits beside it.

=========================  ==============  ==============
figure                     lane-route-9    lane-route-10
=========================  ==============  ==============
setup, func, SS            +15.0 ps        +15.0 ps
hold, FF                   +11.7 ps        +11.7 ps
power at TT (workload)     24.07 mW        24.07 mW
verdict                    FAIL: gatesim   OPEN: gatesim
=========================  ==============  ==============
