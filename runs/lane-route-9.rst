lane-route-9
============

The lane rebuilt on a new machine from an empty build folder, from synthesis
to its hand-off views, by ``make signoff-lane-run`` at commit 53658be. No lane
input has changed since lane-route-8, and the run repeats its figures: setup
+15.0 ps at SS, hold +11.7 ps at FF, 32,582 cells synthesized, 135.216 x
121.5 um. Its views served the top's runs top-place-17 and top-route-18.

Sign-off ran twice on the routed lane. Its gate-level runs and its bench use
the top's testbench, so they follow the top's RTL and testbench, which
changed under the run (the design repairs, commits f32b55b to f0c8f6c).

The first run, begun with the checkout at f32b55b, failed coverage, gatesim
and record::

   SIGNOFF FAIL dcmp_lane (not signed off): 25 passed; failed: coverage, gatesim, record

- coverage: Verilator's C++ of the testbench did not compile
  (``__Vfork_1__sync`` not declared), mended at cbc2769 by ending the
  testbench's two forks with ``join_none`` and a flag.
- gatesim: every run from the all-ones start failed at the first clk edge on
  the new assertion ``ctrl_hold_stable``, where ``$past`` has no earlier
  value; mended at f0c8f6c (the assertions count from the second cycle out
  of the receiver's reset). The workload run failed from seed 2 as below.
- record: the bench's figures had moved with the new throughput runs.

The second run, from the checkout at f0c8f6c with ``--record``::

   SIGNOFF FAIL dcmp_lane (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail synth/test=workload fails from seed2: ERROR cycle 7622: write_beats_per_kcycle 999 is below the bound 1000
   fail final/test=workload fails from seed2: ERROR cycle 7622: write_beats_per_kcycle 999 is below the bound 1000

The 20 other gate-level items pass from seeds 1 to 3 and from ones. The
workload run draws each burst's read and B latency at random, and sign-off
reseeds the draw: at the bench's seed the figure is 1000, at seed 2 it is
999. An RTL run of the workload at seed 2 with a monitor on the W channel
showed where: the window runs from cycle 321 to 6790 (6463 beats in 6469
cycles), and the 6 cycles without a W beat are 324 to 327 and 334 to 335,
while the lanes' first lines are still ramping up; after them the W channel
carries a beat in every cycle. Both items stand in ``signoff/pending``.

=========================  ==============  ==============
figure                     lane-route-8    lane-route-9
=========================  ==============  ==============
setup, func, SS            +15.0 ps        +15.0 ps
hold, FF                   +11.7 ps        +11.7 ps
power at TT (workload)     24.10 mW        24.07 mW
IR drop VDDL, VSS          0.281%, 0.153%  0.281%, 0.154%
verdict                    SIGNOFF PASS    FAIL: gatesim
=========================  ==============  ==============

The power moved with the workload run's activity (2 KB chunks at a ratio of
0.80 in place of 5 to 6.4 KB at about 2:1).
