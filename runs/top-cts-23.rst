top-cts-23
==========

Both levels rebuilt from commit 46edbdf on a new machine: the lane from its
RTL to its hand-off views and its sign-off, the top through placement and
its clock tree. The clock tree ran three times, each with a trial for the
port-register skew that the sign-off of a clean build of commit 46edbdf
missed (100.74 ps at SS against 53.3 ps, 41 of 790 port registers of clk
over, the worst ``u_cmd/in_table[2]`` at 770.6 ps against their mean of
669.9 ps). No trial was taken, the top's global route was stopped, and no
top stage after the tree ran. The ECO's hold repair of commit f23bbb3 was
tried on the rebuilt lane's routed database.

The lane
--------

The lane repeats lane-route-10 figure for figure (ECO report)::

   before  setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 32, capacitance violations 0
   after   setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 11.7 ps, slew violations 0, capacitance violations 0

Its sign-off (``make signoff-lane-run``)::

   SIGNOFF OPEN dcmp_lane (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The open item is the workload's gate-level run from seed 2 at both
netlists, 999 write beats per kcycle against 1000, as listed in
``signoff/pending``.

This machine is slower than the last: the lane's detailed routing took
1:00:42 at eight threads (3,642 s) against 26:57 in lane-route-10, and the
lane's ECO with its full route about 55 minutes against 27. At that rate
the top's stages after the tree (global route, detailed routing, ECO,
final stages) and its sign-off take longer than a working session here.

Port registers after the tree
-----------------------------

Read in scratch sessions on the database after the tree, with the flow's
constraints, placement parasitics and the clock wires on M5 as the tree
stage sets them. The port registers of clk are the registers that a
functional input reaches, or that reach a functional output, through logic
alone (scan and test ports aside), traced in the netlist: 791 of them,
against the 790 that sign-off counts. On the tree that the committed flow
builds::

   port registers: 791 of clk, mean 746.7 / 422.1 ps, farthest 90.2 / 55.5 ps (late, SS / early, FF), 153 beyond 25 ps, 41 beyond 53.3 ps

As many lie beyond 53.3 ps as sign-off counted over its limit. They are the
command port's registers (``u_cmd``: ``in_table``, ``in_count``, ``in_id``,
``in_valid``, ``cmd_ready``), 81 to 90 ps late at SS, and the completion
port's (``u_cpl.cpl_data``), 47 to 53 ps late, all in the west strip below
the north strip's tree, on leaves of the main tree whose buffers' inputs
arrive at 713 to 770 ps.

Trials, none taken:

- Each port register beyond 25 ps moved to the leaf net within 40 um whose
  registers' mean arrival lies nearest the port registers' mean (in the
  tree stage): 153 moved; then 82 beyond 25 ps and 24 beyond 53.3 ps, the
  farthest 76.9 / 46.9 ps. Of the 24, 23 went onto one leaf that then had
  41 registers (+54 to +55 ps).
- The same with the leaf's driver within 30 um, 1 ps for each micron beyond
  the leaf's mean distance, at most 6 registers added to a leaf in a pass,
  four passes (scratch, on the tree above with the first trial's moves
  undone): 26 beyond 53.3 ps, the farthest 86.5 ps.
- A leaf buffer of its own for each late group, driven from the net of the
  tree within 60 um whose arrival suits it (scratch): no clock net within
  60 um of the west strip's groups arrives early enough (expected errors
  of 59 to 92 ps), and 73 lay beyond 53.3 ps after it.
- A tree of its own for the west strip, as the north strip has: the 933
  registers that clk still clocked west of the lanes under a root buffer at
  (5.62, 126.90) um, tapped after the tree from the main tree's net that
  brings their mean nearest the main tree's (in the tree stage). The best
  of the three candidates put them 51.8 ps early (the others 59 ps and
  83 ps late)::

     port registers: 791 of clk, mean 788.8 / 445.9 ps, farthest 50.3 / 38.5 ps (late / early), 143 beyond 25 ps, 0 beyond 53.3 ps

  The tree stage's repair then ended at setup -85.2 ps (743 endpoints, the
  worst on ``u_axi_wr/beat_sent``) against -76.8 ps in top-route-22, and at
  hold -61.3 ps on ``u_axi_rd/desc_data[0]`` with 10,414 hold buffers
  (RSZ-0064, hold TNS -8,384 ps) against +9.5 ps with 11,871. That hold
  path was not read. The trial was not taken.

The west strip's registers are late because the main tree reaches the die's
west edge through its deepest branches; a tree of their own balances them,
but its tap needs a candidate between the two that bracketed its target and
the hold miss needs reading first. The port-register skew stays listed in
``signoff/pending``.

The ECO's hold repair on the lane
---------------------------------

``flow/scripts/top_eco.tcl`` with ``DCMP_ECO_ROUNDS='slew hold swap'``, run
on the rebuilt lane's routed database in a scratch folder (eight threads,
six router iterations)::

   before   setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 32, capacitance violations 0
   repaired setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 15.1 ps, slew violations 0, capacitance violations 0
   changed or new instances 82, nets touched 643 (159 with other pins, 484 more beside changed cells), wires removed 561
   ECO route pass 1: 9 violations left, 11 signal nets in them
   ECO route pass 2: 1 violations left, 1 signal nets in them
   ECO route pass 3: 1 violations left, 1 signal nets in them
   routed   setup WNS -0.5 ps, TNS -0.8 ps, hold WNS 14.1 ps, slew violations 0, capacitance violations 0

The hold round inserted 74 hold buffers (70 endpoints under its margin).
The routing of the touched nets cost 1.0 ps of hold there, and the buffers
cost 4.7 ps of setup. The swap round then stopped, because it sources the
top's global-routing settings, which expect eight lanes; the lane's own ECO
is ``eco.tcl``, so this round was not judged here. The top's ECO with the
hold round has not run.
