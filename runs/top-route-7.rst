top-route-7
===========

Both levels built by ``make`` from an empty build folder, on the changes of
commits 1137959 and e0840f9: the lane sized to reach 54% once routed,
channels of 11.664 um between the lanes, the scan ports gated by
``test_mode``, the flow's constraints ranking the paths that sign-off
times, and an incremental ECO at the top. Findings C-1 to C-5 are answered
below where this run decides them.

The lane (lane-route-6 and lane-route-7)
----------------------------------------

The lane's core is sized from the synthesized netlist with its standard
cells counted 8% larger, the growth from placement to the routed lane in
lane-route-5 (4,117.4 um2 routed for about 3,810 um2 estimated)::

   Lane core 135.216 x 120.960 um: cells 3755.5 um2 with scan, macros 4726.2 um2, about 2111 taps

Synthesis to the hand-off views took 62 minutes, detailed routing included,
with the top's synthesis and placement beside it. The routed lane holds
4,071.6 um2 of standard cells and 4,726.2 um2 of macros in 16,355.7 um2 of
core: 54.1% (sign-off's ``utilisation_pct``), against 55.9% in lane-route-5.
The lane's die is 135.216 x 121.5 um, 16,429 um2, within its goal of
16,500 um2.

``make signoff-lane`` (``-j 6``, 10.8 minutes)::

   FAIL  electrical   9 of 13 items passed, 88 s
           fail slew/func/SS: 18 pins over; worst u_copy/place4151/A 0.3271 ns (at most 0.32), u_copy/place4150/A 0.3268 ns (at most 0.32)
           fail slew/func/FF: 14 pins over; worst u_copy/_29968_/A2 0.3329 ns (at most 0.32), u_copy/_29967_/B 0.3329 ns (at most 0.32)
   FAIL  record       17 of 19 items passed, 0 s
           fail core_area_um2: 16356, recorded as 15807 (within 316)
           fail die_area_um2: 16429, recorded as 15879 (within 318)
   SIGNOFF FAIL dcmp_lane (not signed off): 27 passed; failed: electrical, record

The record check fails because the outline changed on purpose; the lane's
next sign-off run records its figures again (``SIGNOFF_ARGS=--record``).

The slew misses are the ECO's: its ``repair_design`` runs inside the
incremental global route and reads the global router's parasitics, on
which it found 2 slew misses where OpenRCX read 32::

   before  setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 32, capacitance violations 0
   [INFO RSZ-0034] Found 2 slew violations.
   after   setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 6.2 ps, slew violations 32, capacitance violations 0

The ECO now repairs slew to 15% under the limit, and hold with 12 ps of
margin, since flat timing reads a lane's hold 4 to 6 ps worse than the lane
alone and +6.2 ps at FF leaves too little. ``make`` ran the lane's ECO
again on the same routed lane (lane-route-7)::

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   changed or new instances 56, nets routed again 33194
   after   setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 11.7 ps, slew violations 0, capacitance violations 0

``make signoff-lane SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then passed and
recorded the new figures in ``runs/signoff.csv``::

   SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============  ============  ============  ============  ==================
figure           lane-route-5  lane-route-6  lane-route-7  limit
===============  ============  ============  ============  ==================
setup func SS    +11.7 ps      +10.4 ps      +15.0 ps      0
setup func TT    +112.7 ps     +118.2 ps     +116.3 ps     0
setup func FF    +147.0 ps     +164.7 ps     +163.0 ps     0
setup shift SS   +8,945 ps     +8,944 ps     +8,948 ps     0
hold SS          +36.6 ps      +33.9 ps      +34.4 ps      0
hold TT          +21.9 ps      +20.2 ps      +20.0 ps      0
hold FF          +9.9 ps       +6.2 ps       +11.7 ps      0
slew, worst      (passed)      0.333 ns      0.277 ns      0.32 ns
port skew SS     (passed)      18.0 ps       18.0 ps       53.3 ps
clock slew TT    (passed)      16.6 ps       16.2 ps       60 ps
IR VDDL          0.252%        0.281%        0.281%        0.4%
IR VSS           0.204%        0.153%        0.153%        0.4%
utilization      55.9%         54.1%         54.1%         54% within 1 point
power, workload  24.10 mW      24.11 mW      24.10 mW
===============  ============  ============  ============  ==================

Utilization is sign-off's ``utilisation_pct`` (cells, taps and macros over
the core). The lane's die is 135.216 x 121.5 um (16,429 um2), within its
goal of 16,500 um2. The targets check holds the routed lane to 54% within
one point; ``make check-targets-selftest`` shows the rule failing on
lane-route-5's 55.95% (finding C-5).

The top's placement
-------------------

Four placements of the top, each from its own synthesis:

============  ==========================================  ================  =========  =========  =========  =======
run           change                                      die (um)          func SS    flow SS    shift SS   hold FF
============  ==========================================  ================  =========  =========  =========  =======
top-place-13  new lane, 10 um channels, C-1's max delay,  583.2 x 291.6     -28.4 ps   -28.4 ps   +4,293 ps  -0.7 ps
              gated scan outputs
top-place-14  channels of 11.664 um                       587.952 x 293.76  +16.7 ps   -163.9 ps  n/a        -0.8 ps
top-place-15  scan ports on the test clock's periods in   587.952 x 293.76  -238.5 ps  -1.0 ps    +4,306 ps  -0.8 ps
              the flow
top-place-16  lane chain inputs gated by ``test_mode``,   587.952 x 293.76  +18.2 ps   +18.2 ps   +4,303 ps  -0.7 ps
              north row moved for global routing
============  ==========================================  ================  =========  =========  =========  =======

Setup at SS and hold at FF with ideal clocks and placement parasitics;
"func SS" under sign-off's ``func`` constraints, "flow SS" under the flow's
own. ``lanes_off`` read as ``func`` in top-place-16 (+18.2 ps). Top-place-16 is
the placement of top-route-7, with 86,007 placed cells. The die of
top-place-14 on is 172,717 um2, within its goal of
176,500 um2. With the wider channels the spine is 37.80 um once the north row moved (36.06 um
before).

In top-place-14 the flow's worst path was one that sign-off never times so:
a clamp enable through the clamp to ``scan_out[14]`` at a tenth of the
period (-163.9 ps), because the flow leaves ``test_mode`` free. The flow's
constraints now give the scan ports the whole periods of the capturing
clock that fit in the 10 ns test clock, as they did for ``scan_en`` and
``test_mode``. Top-place-15 then showed the same kind of path in the other
direction in ``func``: ``scan_in[6]`` to ``u_lane3`` at -238.5 ps, timed
by the lane's view whatever ``scan_en`` holds. The lane chains' inputs are
gated by ``test_mode`` like their outputs (commit e0840f9).

C-1: the flow's constraints
---------------------------

``make compare-endpoints-dcmp`` lists the 100 worst setup endpoints at SS
under the flow's SDC and under ``func.sdc`` on one database, and fails when
fewer than 90 are shared or the flow's worst is more than 5 ps below
func's. On top-place-14's database, with three versions of the flow's
SDC:

=======================================  =======  ===========  ===========  ======
flow SDC                                 shared   worst, flow  worst, func  result
=======================================  =======  ===========  ===========  ======
before C-1 (commit e163da6)              96       -163.9 ps    +16.7 ps     FAIL
C-1's max delay from the test inputs     96       -163.9 ps    +16.7 ps     FAIL
and the scan ports on the test clock     100      +16.7 ps     +16.7 ps     PASS
=======================================  =======  ===========  ===========  ======

At placement, with ideal clocks, the ``scan_en`` paths to ``cfg_clk``
flops are not among the worst, so C-1's max delay does not change this
table; the scan outputs do. The max delay of one ``clk`` period between
the clocks outranks the two-period multicycle on ``scan_en`` to
``cfg_clk``, as the path reports of top-route-5 and top-route-6 showed after
global routing (``u_regs/reg_rdata[5]`` SE at -35.9 ps). A max delay from
the test ports to ``cfg_clk`` is more specific than the one between the
clocks and now replaces it on those paths.

On top-place-16, the placement of top-route-7, the comparison passes::

   PASS endpoints: 100 of the flow's 100 worst are among func's 100 worst (at least 90); worst slack flow 18.2 ps (u_axi_rd/g_entry[4].next[140]$_DFF_P_/D), func 18.2 ps (u_axi_rd/g_entry[4].next[140]$_DFF_P_/D)

After global routing the flow's worst endpoints are now functional ones,
where top-route-5 and top-route-6 ended on scan-enable pins::

   final |  2 | 101 |  6 |  7 | 41 | +0.0% | -10.291 | -136113.4 | -471.7 | 101 | u_axi_wr/u_w/out_data\[287\]$_DFF_P_/D

Clock tree
----------

The north strip's tree took 3,890 registers and was tapped from the main
tree's ``delaynet_9_clk``::

   clock strip: tapped from clk, main 12978 registers at 618.4 / 344.7 ps, strip 3890 at 647.9 / 378.7 ps (late / early); wanted at the root 223.2 / 123.5
   clock strip: root driven from delaynet_9_clk, strip mean 13.7 ps from the main mean

Repair after the tree met setup (+0.2 ps on placement parasitics) and
brought hold from -80.5 ps (6,249 endpoints, the worst at ``u_cmd``'s
table and at ``u_axi_rd/desc_data`` behind ``axir_rdata``) to within its
15 ps margin less 14.4 ps. The stage's summary line read only 19 hold
buffers (``RSZ-0032``), while its progress table passed 5,948 before its
count restarted; the database after the tree holds 7,842 cells named
``hold*`` (5,748 in top-route-6), out of 106,158 instances. The
hold buffers were not cut at the tree in this run: the input-port hold
misses come from registers clocked after the mean arrival that the port
budgets count from, and the strip's mean lies 13.7 ps from the main one.

Global routing
--------------

With the north row moved, the global route needed 13 extra iterations and
ended with no overflow::

   M2             1225158        436779           35.65%             0 /  0 /  0
   M5             1107886        127444           11.50%             0 /  0 /  0
   M6              858928        288857           33.63%             0 /  0 /  0
   Total          9201756       1932462           21.00%             0 /  0 /  0

Repair then took setup from -29.96 ps (2,754 endpoints) to -10.3 ps
(101 endpoints) on global-routing parasitics, the rest on the write
master's W buffer (``u_axi_wr/u_w/out_data``). The stage took 28 minutes.

Global routing at the lanes' pin edge
-------------------------------------

The first global route of this run (on top-place-15's successor with the
gated chain inputs) ran its 30 extra iterations and stopped::

   M3             1579773        505440           31.99%             0 /  1 /  9
   M5             1099049        112321           10.22%             0 /  2 / 81
   M6              865609        288424           33.32%             2 /  0 / 85
   M7             3211583        171828            5.35%             1 /  1 / 27
   Total          9197869       1950129           21.20%             3 /  4 / 202
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every one of the 176 congested GCells in its report lies on the north row's
pin edge (GCells from y = 159.60 to 161.31 um), each with one net from a
lane pin::

   violation type: Horizontal congestion
   	srcs: net:g_boundary\[1\].u_iso.lane_line_entry\[2\]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (289.5600, 160.1700) - (290.1300, 160.7400) on Layer -

The global router's GCells are 0.57 um square, and a GCell inside a lane
has no capacity on the lane's layers. With the wider channels the die grew
to 293.76 um, and the north row's south edge came to y = 160.11 um, 0.06 um
below a GCell boundary: the GCell of the pins (0 to 0.192 um above the
edge) then lay wholly inside the lanes. In top-route-6 the same edge lay
0.06 um above a boundary, so nine tenths of that GCell were inside and its
global route needed ten extra iterations. The lane placement now moves the
north row down by whole rows until the pins' GCell reaches at least
0.24 um below the lanes' edge (``flow/scripts/top_macros.tcl``).

C-3: the incremental ECO, tried on the lane
-------------------------------------------

``flow/scripts/top_eco.tcl`` extracts in a child session, repairs inside an
incremental global route, legalises only the changed cells with the rest
locked, removes the wires of the nets on changed cells alone, and routes
those. It was first run on lane-route-6's routed and filled lane (in a
scratch copy, four threads)::

   before  setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 32, capacitance violations 0
   changed or new instances 5, nets touched 14, wires removed 10
       Completing 100% with 0 violations.
   after   setup WNS 4.5 ps, TNS 0.0 ps, hold WNS 5.2 ps, slew violations 0, capacitance violations 0

It took 18 minutes from start to its second extraction, of which the
detailed router's first iteration over the whole lane took about six; the
lane's own ECO (``eco.tcl``), which routes all 33,194 nets again, takes
about as long on eight threads. The slew misses that OpenRCX read went from
32 to none with two buffers, and the router ended with no violation. The
lane keeps its own ECO in this run; the top runs this one.

Detailed routing (C-4)
----------------------

Detailed routing ran its 20 iterations on 14 threads in 88 minutes (193
minutes to the same point in top-route-4, on the earlier machine) and left
121 violations::

   Completing 100% with 48883 violations.      (iteration 0)
   Completing 100% with 14680 violations.      (iteration 1)
   Completing 100% with 195 violations.        (iteration 15)
   Completing 100% with 121 violations.        (iteration 20)

From iteration 5 on it spent about a minute an iteration on 200 to 400
violations. The report after iteration 15 (195 violations) places them in
three groups:

==========================================  ==========  ===================================
place                                       violations  kind
==========================================  ==========  ===================================
north row's pin edge (y = 159.8 um)         105         M5 and M6 shorts with the lane
                                                        abstract, M7 spacing to VSS straps
north die edge, AXI read pins on M5         62          shorts and spacing to VDD M5 straps
west die edge, command and completion       25          M4 spacing and shorts to VDD
pins on M4
other lane edges                            3           M2 and M4 spacing to lane 6
==========================================  ==========  ===================================

None of them lies in the spine or the channels, where the logic is. Each
group is a clash between pins or edges and the grid, read from the report
and the floorplan but not yet tried: the north row was moved down 0.27 um
in this run for global routing, so the top's M6 and M7 straps stand
differently against the lanes' pin row than they did; the AXI pins on the
north edge meet the M5 straps, which come every 2.7 um since b0c2b38; and
the west pins on M4 meet VDD within 0.4 um of the west edge, where the
first M5 strap (0.3 um from the edge) has its via stack. The next route
needs pins placed between straps and straps phased to the lanes' pin row
(finding C-4). Separately, the top's VSS M5 straps reach 0.023 um above
the die's north edge, as the lane abstract's obstruction reaches 0.023 um
above the lane.

The top's ECO (C-3)
-------------------

The first ECO on the routed top read, with OpenRCX's parasitics::

   before  setup WNS -127.0 ps, TNS -130472.6 ps, hold WNS -21.3 ps, slew violations 347, capacitance violations 1

so the routed wires cost the line arbiter's paths into the write queue
(``u_axi_wr/u_queue/mem[1][290]``) about 117 ps against the global
route's estimate, as in top-route-4. Repair fixed 106 slew misses, took
setup to about -1 ps on its own estimate and added 213 hold buffers::

   changed or new instances 615, nets touched 1236, wires removed 958
   [ERROR DRT-1231] Pin u_desc/u_queue/mem\[0\]\[377\]$_DFF_P_/SE does not have access point

The router then stopped on a scan-enable pin next to a new hold buffer, a
net that the ECO had not touched. The ECO now also removes the wires of the
signal nets on cells within a micron of a changed cell, and if the router
still stops on a pin without access point, it reads the pin from its log,
removes that net's wires and routes again, three times at most.

With that change the ECO removed far more wires and stopped again, this
time on a pin whose own net had already lost its wires::

   changed or new instances 615, nets touched 13422 (12186 beside changed cells), wires removed 13144
   [ERROR DRT-1231] Pin u_axi_wr/u_w/skid_data\[243\]$_DFF_P_/SE does not have access point
   Error: top_eco.tcl, 209 top ECO: detailed routing stopped on pin access, and no wire was left to remove: DRT-1231

So at the top the pin's access is taken by the legalised cells beside it
and by wires of nets that stay, not by its own net's wires as on the
smaller blocks where removing them sufficed. The ECO stage therefore did not
produce a database in this run, and ``make`` stopped there. The next try
legalises the new cells with placement padding, so that no cell abuts a
flip-flop's scan-enable pin, and removes the wires of every net within the
reach of a stopped pin rather than only its own.

To have sign-off figures of the routed top, the final stage was run by hand
on the routed and filled database without the ECO (``5_route.odb`` as the
route stage wrote it), with the same ORFS targets that ``make`` runs
(``do-finish`` and ``do-gds`` with ``flow/dcmp/final.mk``).

Sign-off of the routed top, without the ECO
-------------------------------------------

``signoff run signoff/dcmp.toml -j 12 --only ...`` on that database, with
the checks that need the source model (bench, coverage, mutants, gatesim,
rtl, equivalence) and drc left out to fit the session; the routing and
goals checks had not finished when this record was written.
What it read, against top-route-4:

=====================================  =================================  ========================================
check                                  top-route-4                        top-route-7 (no ECO)
=====================================  =================================  ========================================
setup, func and lanes_off, SS          -200.0 ps, 2,704 endpoints         -127.0 ps, 3,669 endpoints
output setup (scan outputs), func      -157.4 ps                          met (C-2)
hold SS / TT / FF                      -47.6 / -79.4 / -100.0 ps          -28.6 / -22.2 / -21.3 ps
slew, SS                               436 pins, worst 0.889 ns (clamps)  302 pins, worst 0.504 ns (write master)
IR VDD / VSS                           2.60% / 2.21%                      2.574% / passes
structure, crossings                   failed                             pass
LVS                                    pass                               4 shorts
port skew, SS                          120.3 ps, 339 of 793 over          57.1 ps, 22 of 789 over
clock slew, TT                         129.8 ps, 3 pins                   73.7 ps, 1 pin
sdc, constrained, exceptions           (passed)                           pass
size                                   failed (93,478 against 54,000)     pass (78,446 against 120,000)
=====================================  =================================  ========================================

The scan outputs no longer miss in the functional modes, the clamp inputs
left the slew list, and hold at the port registers came from -100.0 ps to
-21.3 ps at FF. The setup miss is the line arbiter's paths into the write
queue, as in top-route-4: 117 ps more on the routed wires than on the
global route's estimate, which the ECO's repair had mended to about -1 ps
before its router stopped. The VDD drop and three of the four LVS shorts
sit at the north die edge, where the AXI pins meet the VDD M5 straps.

Own checks on the final netlists
--------------------------------

The project's own checks were run later (in the session of top-route-8) on
this run's final netlists, written by the final stage by hand without the
ECO, with the lane of lane-route-7:

=====================================  ========================================================
check                                  result
=====================================  ========================================================
``make check-power-off``               PASS, 163 of 163 (two windows, 3 of 3 completions
                                       right)
``make check-reset-x``                 FAIL, 37 of 38: ``cmd_ready`` not low in reset at
                                       7000 ps, the second ``clk`` edge after reset
``make check-scan``                    PASS, lane 2 of 2 chains, top 20 chains in 11,304
                                       cycles
``make check-flat-timing``             FAIL: setup -127.0 ps at SS in func and lanes_off,
                                       hold -27.6 ps SS, -24.3 ps TT, -23.5 ps FF in func
``make check-targets``                 FAIL: VDD 3.218% at 1.25 times peak; VDDL 1.515% and
                                       VSS 1.217% pass
``make handoff``                       every view present (manifest written)
=====================================  ========================================================

The reset miss is X-pessimism in the synthesized logic rather than a
register left without reset. ``u_cmd/cmd_ready`` is reset synchronously,
and synthesis folded the reset into its next-state logic so that in reset
its D input is the AND of two terms, one holding ``occupancy[3]`` and the
other its complement. Both registers are unknown until the first edge in
reset, so the four-state simulation gives X for one more cycle than the RTL,
where silicon gives 0. The check stays failing and is listed.

Flat timing agrees with sign-off on this database: the same setup miss at
SS (3,720 endpoints flat against 3,669), and hold 1.0 to 2.2 ps apart.
