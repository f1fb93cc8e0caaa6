top-route-4
===========

The top of top-place-10 (netlist, placement and clock tree against the lane
views of lane-route-5) through global and detailed routing to GDS and its
first sign-off run, built by ``make`` at commit 7a8c11e. This is the first
pass that the first full pass asks for, however dirty: the known misses are
listed here and in ``signoff/pending``.

Global routing with repair stopped
----------------------------------

With timing repaired after global routing (as top-route-3's record
planned), the stage stopped after 30 minutes in hold repair::

   [INFO RSZ-0046] Found 3353 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -118.367 | -31511.285 | u_axi_rd/desc_data[247]$_DFF_P_/D
   [ERROR DRT-0073] No access point for hold35300/A (BUFx2_ASAP7_75t_R).
   Command terminated by signal 6

Its setup repair had ended at -19.7 ps. The hold misses come from the clock
tree: after the tree, hold repair had left -71.0 ps (TNS -6,279.6 ps) with
140 buffers, and the worst path shows why (fast corner, placement
parasitics, scratch)::

   Startpoint: axir_rdata[246] (input port clocked by clk)
   Endpoint: u_axi_rd/desc_data[246]$_DFF_P_
     472.8   input external delay (the reference register's clock arrival)
     554.5   data arrival time
     ...
     502.0 ^ clkbuf_7_63_0_clk_regs/Y   (in the spine)
     594.7 ^ wire24307/A                slew 279.9 ps, 92.7 ps of wire
     680.0 ^ u_axi_rd/desc_data[246]$_DFF_P_/CLK
    -139.1   slack (VIOLATED)

The port registers in the north strip hang on long wires from branches in
the spine, as in top-route-3, so their clock arrives about 200 ps after the
mean that the port budgets count from. Buffers cannot mend that, so the
stage now skips the repair (``SKIP_INCREMENTAL_REPAIR``) and the top's ECO
stage passes the routed database on unchanged, because any change there
means a second detailed routing of about four hours.

Global routing without repair took 23 minutes: no overflow on any layer,
21.96% usage, 1,303,303 um of wire.

Detailed routing
----------------

Twelve threads, alone on the machine apart from scratch runs of two
threads each. The router ran all 64 iterations, from its log::

   iteration   violations   elapsed
   0th         59,331       0:42:49
   1st         13,523       0:47:31
   2nd         10,996       0:31:34
   3rd          1,297       0:18:38
   4th            493       0:07:27
   5th to 12th 248 to 100   2 to 3 minutes each
   13th to 20th 69 to 17    2 to 5 minutes each
   21st to 63rd 21 to 5     1.5 to 10 minutes each ("stubborn tiles")

   [INFO DRT-0267] cpu time = 35:41:58, elapsed time = 04:59:29, memory = 19992.00 (MB), peak = 30352.77 (MB)

Five violations were left, each between a top wire and a lane's abstract,
at the west edges of lanes 1 and 5 and the north edge of lane 5::

   Metal Spacing  M2  u_lane5 / u_dispatch/net20176  (155.075, 113.166)
   Metal Spacing  M2  u_lane1 / net18268             (155.075, 202.572)
   Short          M6  u_lane5 / net20544             (179.509, 113.984)
   Short          M6  u_lane1 / u_axi_rd/net18204    (155.088, 208.512)
   Short          M6  u_lane5 / net23586             (168.629, 114.560)

From the first iteration on, the router spent about 2.5 of its 5 hours
on the last 100 violations. The ECO stage passed the database on, and the
final stage wrote the top's GDS (``6_final.gds``, with the lanes' GDS
merged), its netlist and its parasitics. Those two stages were run by
``make`` with the tree and routing stages held at this run's results
(``make -o``), because commit 88bbbf7 had changed the tree's settings for
the next run in the meantime.

The clock tree for the next run
-------------------------------

Scratch trials from the same placed top (top-place-10), each through the
tree stage with its timing repair and read with placement parasitics and
clock wires on M5, tried a tree of its own for the registers that the tree
of this run clocks late (``flow/scripts/top_clock_strip.tcl``). Their clock
pins go onto a net under a root buffer in the spine at the mouth of the
channel between lanes 1 and 2, the builder gives that net its own tree, and
afterwards the root is driven from the net of the main tree whose arrival
brings the two means closest (``delaynet_11_clk`` and ``delaynet_15_clk``,
both on the builder's latency-balancing chain).

==========================  ==========  ====================  =========  ==================
registers taken             registers   clk registers at SS   outside    hold after repair
                                        (ps)                  53 ps
==========================  ==========  ====================  =========  ==================
north strip alone           2,699       590 to 732, mean 625  349        -49.9 ps
above the north row's       3,808       618 to 685, mean 642  1          +15.0 ps (margin),
middle                                                                   7,793 buffers
==========================  ==========  ====================  =========  ==================

With the strip alone, the late ones were the upper ends of the channel
between lanes 2 and 3 (``u_axi_wr/launch_reg``, up to 693 ps) and of the
west strip (``u_regs``, up to 732 ps). Taking every register above the
north row's middle brought them in. In that trial the 794 registers on
``clk`` port paths lay at 613 to 668 ps at SS (mean 635) and 342 to 369 ps
at FF (mean 355), within 34 and 14 ps of their mean. The flow takes this
tree from commit 88bbbf7 on.

Repair after global routing, on that tree (scratch):

- The flow's repair stopped again with DRT-0073 in hold repair, after setup
  repair had ended at -39.2 ps on scan-enable paths (the flow leaves
  ``scan_en`` free, and sign-off holds it by case analysis).
- Hold repair places its new buffers before it legalises them, and 79 of
  4,531 stood over a lane in a trial that repaired hold under placement
  parasitics. With global-routing parasitics the router then looks for pin
  access on such a buffer and stops. Repaired that way, under placement
  parasitics, hold came to -37.9 ps but setup fell to -125.4 ps (TNS
  -34,611 ps) with global-routing parasitics, so that is no way out either.
  The flow's repair after global routing now mends setup only
  (``flow/scripts/top_global_route.tcl``), and hold is repaired after the
  tree. On that tree in scratch, the stage so ran through in 61 minutes
  without a crash: setup came from -165.0 ps to -39.2 ps, the rest on
  scan-enable paths (542 endpoints), and hold read -73.5 ps with
  global-routing parasitics, on a shift path into ``u_window/dst[360]``
  (SI), where the estimate after the tree had met its 15 ps margin.

Sign-off
--------

``make signoff-top`` with ``SIGNOFF_ARGS=--record`` (the top's first run,
which writes its row in ``runs/signoff.csv``), after ``make signoff-lane``
had given SIGNOFF PASS dcmp_lane again (28 passed) in the same session.
The checks as they completed::

   PASS  lock, placement, design, bench, coverage, equiv, grid, macros,
         gatesim, power, parasitics, corners, mutants, lvs, exceptions,
         constrained, sdc, rtl
   OPEN  size         78,722 cells against 54,000 (pending)
   FAIL  structure    28 constant output bits and 99 unread input bits not
                      listed under [[allow]]
   FAIL  crossings    126 crossings with no [[crossing]] entry
   FAIL  electrical   436 pins over the slew limit at SS, worst 0.889 ns at
                      g_boundary[3].u_iso.u_clamp.u_and[2]/A
   FAIL  slack        setup func SS -199.95 ps (u_line_arb/west_valid to
                      u_axi_wr/u_queue/mem[2][284], 2,704 of 36,839
                      endpoints); output setup func SS -157.4 ps (u_lane3
                      scan_out[1] to scan_out[7]); hold -47.6 ps SS,
                      -79.4 ps TT, -100.0 ps FF (axir_rdata[247] to
                      u_axi_rd/desc_data[247])
   FAIL  clocks       port skew 120.3 ps at SS against 53.3 (339 of 793 port
                      registers over); clock slew 129.8 ps at TT against 60
                      on 3 pins
   FAIL  ir           VDD 2.60%, VSS 2.21% against 2%; VDDL passes
   FAIL  routing      the router's five violations against lane abstracts
   PASS  drc          on 337 of the die's 1,682 windows; 422,615 markers in
                      19 rules that stock blocks break too, not judged
   PASS  levels, goals
   N/A   record       18 figures written to runs/signoff.csv (first run)

   SIGNOFF FAIL dcmp (not signed off): 21 passed; failed: structure, crossings, routing, ir, slack, clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The run took 80 minutes on eleven cores, DRC most of it (4,788 s). Power
at TT on the workload: 249.6 mW, each lane counted with the 24.1 mW of its
own run.

The setup miss is the repair that the flow did not do: with global-routing
parasitics the same path read -221.8 ps on the next run's tree (scratch),
and only -3.5 ps with placement parasitics after the tree. The hold misses
and the port skew are the clock arrival at the north strip's registers,
which the next tree mends. The crossings are now listed in
``signoff/dcmp.toml`` with the specification's reasons (the register
handshakes, the power request and both resets). With them, ``signoff run
--only crossings`` on the same routed top passed, 10 of 10 items (a partial
run, not a sign-off).

The project's own checks on the final netlists, run by their ``make
signoff-check-*`` targets:

=====================  ======  ==============================================
check                  status  result
=====================  ======  ==============================================
check-flat-timing      fail    the timing misses: func SS setup -199.9 ps
                               (2,694 endpoints), func FF hold -117.5 ps
                               (1,295), lanes_off FF hold -100.0 ps, shift
                               setup +2,957 ps SS; 20 and 22 minutes a corner
check-power-off        pass    every lane-to-top net through a clamp; no top
                               output or always-on flop unknown while the
                               lanes are off
check-reset-x          pass    no control output unknown after reset
check-scan             pass    lane and top chains shift
check-targets          fail    IR VDD 2.603% at the workload, 3.253% at 1.25
                               times peak (at most 3.0%); IR VSS 2.205% +
                               lane 0.204%, 3.011% at 1.25 times; IR VDDL
                               1.493% at 1.25 times passes; SLVT share lane
                               21.1%, top 19.7%; lane utilization 55.9%;
                               outline 574.56 x 287.28 um (2.000); widest
                               channel 9.94 um; each SRAM instance's power
                               at or above its required figure
=====================  ======  ==============================================

``make signoff-summary`` on these steps (the lane's from this session)::

   signoff-lane: exit 0, SIGNOFF PASS dcmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-top: exit 1, SIGNOFF FAIL dcmp (not signed off): 21 passed; failed: structure, crossings, routing, ir, slack, clocks, electrical; open: size; ...
   check-scan: exit 0, check-scan: lane exit 0, top exit 0
   check-power-off: exit 0, check-power-off: PASS, 163 of 163 items passed, 361 s
   check-reset-x: exit 0, check-reset-x: PASS, 38 of 38 items passed, 172 s
   check-flat-timing: exit 2
   check-targets: exit 2

The steps ran as ``make signoff``'s own targets, the top's and the own
checks side by side, rather than as one ``make signoff``, so that they fit
in the session.

``make handoff`` wrote the hand-off views from this run: the top's GDS,
netlist, abstract and Liberty at each corner, the lane's views, the
sign-off SPEF of both levels at SS, TT and FF, the SDC and the UPF.
