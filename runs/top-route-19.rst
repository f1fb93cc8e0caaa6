top-route-19
============

Detailed routing of top-route-18's global-routed database, by ``make -j2
signoff SIGNOFF_ARGS=--record`` in a checkout at commit e776d13, on the same
machine as top-route-18. Commit e776d13 put the clock tree scripts back to
their content of f0c8f6c, so that the lane's stages (lane-route-9) and the
top's stages through global route (top-route-18) stood for the checkout and
make began with the lane's sign-off and the top's detailed routing. The
machine was shut down during detailed routing, and nothing of the run's
build folder is left: no routed database, ECO or top sign-off.

Lane sign-off
-------------

The lane's sign-off ran again on lane-route-9's routed lane, with the top's
testbench of f0c8f6c and the open rows of ``signoff/pending``::

   SIGNOFF OPEN dcmp_lane: 26 passed; open: gatesim

The open item is the workload's gate-level run from seed 2 at both
netlists (999 write beats per kcycle against 1000), as in lane-route-9. The
``--record`` step wrote its 17 lane figures, the same as those committed in
``runs/signoff.csv``.

Detailed routing
----------------

Detailed routing ran at ten threads. Its first iteration ended with 78,468
violations, against 61,614 in top-route-15 at the same stage, after about 80
minutes (top-route-15's whole detailed routing took 1:47:17). The second
iteration had reached 30% about 22 minutes later; the run ended in it.

The higher count and the slower iterations have not been traced: the run's
logs and databases went with the machine. Global routing's usage was
higher than in top-route-15 (23.13% against 21.10%, top-route-18), with
9,745 hold buffers from the tree against 8,431.

=========================  ================  ================
figure                     top-route-15      top-route-19
=========================  ================  ================
violations, iteration 0    61,614            78,468
detailed routing           1:47:17           stopped in iteration 1
=========================  ================  ================
