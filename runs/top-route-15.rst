top-route-15 (release run)
==========================

Both levels from an empty build folder to GDS, sign-off and the project's
own checks, by ``make -j2 signoff`` and then ``make handoff``, on a new
machine. The lane's part of it is lane-route-8. The run began at commit
e66ced1 (the flow's repeated script blocks folded into shared files). Its
checkout was moved to commit ab4e4de before the top's synthesis began (two
RTL changes, below) and to 9fba0a0 before the top's ECO began (hold by
threshold-voltage swaps in the ECO's swap round). Each stage ran once, on
the inputs of the commit its checkout held when it started; at 9fba0a0 every
stage's input hash equals the run's, so ``make`` there redoes nothing. The
commits after 9fba0a0 change only documents and records.

RTL changes
-----------

Both come from top-route-14's reports and are listed in the plan's RTL
freeze:

- One lane reset register per lane in ``dcmp_pwr`` (kept apart in
  synthesis), so that each can stand beside its lane. From one register the
  lane reset crossed the die through three top buffers (424 ps) into the
  lane's reset tree (412 ps), and the flat timing check missed setup by
  72.1 ps at SS on it.
- ``dcmp_desc`` hands the window a registered one-hot entry select in place
  of valid and entry. The window's decode ahead of its 32 x 50 table write
  selects missed setup by 25.7 ps at SS after top-route-14's ECO.

The top's bench, coverage and mutant checks passed on the new RTL (CI's
checks, 858 s for the mutants): 27 of 30 mutants caught (two proved
equivalent, one set aside by rule and drawn again) and 17 of 20 control
mutants. The survivors and their reasons are in the plan. Synthesis gives
eight ``lane_rst_n`` registers (41 flip-flops in ``dcmp_pwr`` against 34
before, in a scratch synthesis of that unit alone).

Lane (lane-route-8)
-------------------

The lane rebuilt from synthesis to its hand-off views reproduced
lane-route-7 figure for figure: SIGNOFF PASS, 28 passed (lock not
applicable in the run's checkout, which has no lock to compare), setup
+15.0 ps at SS, hold +11.7 ps at FF, 24.10 mW at TT, 54.1% utilization,
no routing, DRC or LVS fault. ``signoff run signoff/dcmp_lane.toml
--release`` on the same build, from the project's checkout, gave::

   SIGNOFF PASS dcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top placement and clock tree
----------------------------

The floorplan is top-route-14's (die 587.952 x 293.76 um, north row at
y = 159.30 um, spine 38.22 um). Placement gave 86,540 cells at 84.0%
utilization and 20.1% SLVT; the placed report (``make top-check``, ideal
clocks, placement parasitics) read::

   setup_slack_slow_ps_func -34.4
   setup_slack_slow_ps_lanes_off -34.4
   setup_slack_slow_ps_shift 4285.4
   hold_slack_fast_ps -0.6

The worst placed paths are the core reset from ``u_rst_sync`` through ten
placement buffers into the write master's skid registers, which repair
after the tree and after global routing work on. The floorplan check
passed every item.

The north strip's tree took 4,604 registers, driven from the main tree's
``delaynet_10_clk`` with its mean 12.1 ps from the main mean::

   clock strip: root driven from delaynet_10_clk, strip mean 12.1 ps from the main mean

Hold repair after the tree inserted 8,431 buffers (8,159 in top-route-12).

Global and detailed routing
---------------------------

Global routing ended with no overflow on any layer (21.1% usage), and
repair after it took setup from -55.6 ps to -34.3 ps (flow's estimate;
-24.9 ps in top-route-14)::

   Total          9230609       1947893           21.10%             0 /  0 /  0

Detailed routing took 1:47:17 at ten threads, peak 24.6 GB, ending after
its 6th iteration::

   61614  15596  12177  1330  247  154  127

Of the 127 violations, 101 lie in the band along the north row's pin edge
and 25 in one spot of the spine (``u_dispatch``, x 208 to 211 um, y 131 to
138 um: M2 and M3 shorts and spacing among its own nets), and one is M2
spacing at lane 5's side.

Cause at the north row's pin edge (C-4)
---------------------------------------

The routed database shows what the three earlier attempts missed. The
spine's grid has a VSS strap on M7 every 5.4 um, and every one of them ends
at y = 159.228 um, 0.072 um below the north row's pin edge (159.30 um),
with its M7-to-M8 via at its end::

   END VSS 390.552 391.096 y 124.94-159.228
   ...
   START VSS 454.488 455.032 y 159.3-279.297   (the lanes' own grid, offset)

Over the lanes those x positions carry no strap, so the detailed router
takes them for nets from the spine to the north strip, which cross the
north lanes on M7. Such a net has to leave M7 between the strap's end and
the lane, where there is 0.072 um. Each of the 101 edge violations stands
at one of those straps' x positions (175, 186, 197, 207, 218, 229, 251,
272 and 343 to 423 um, all over lanes 1 and 2): the M7 shorts to VSS are
the nets' wires touching the straps' ends at y = 159.221 to 159.228 um, and
the M5 and M6 spacing to the lanes, the end-of-line and the cut spacing
faults are the same nets' via stacks squeezed against the lane. The
routing-grid row across the edge, which the earlier attempts moved or
guarded, is not the cause. The fix closes each such track over the north
row with an M7 obstruction from the strap's end to 1 um inside the lane,
0.1 um wider than the strap on each side; M7 over a lane has no layer to
jog on, so such a net crosses on a free track. Its probe is below.

ECO
---

The swap round on the extracted wires (flow's constraints, slow and fast
corners)::

   before  setup WNS -103.7 ps, TNS -66598.7 ps, hold WNS -52.5 ps, slew violations 330, capacitance violations 1
   ECO hold swaps: 37 endpoints under 5 ps, 35 swaps tried, 35 kept
   swapped setup WNS -39.4 ps, TNS -2441.2 ps, hold WNS -45.6 ps, slew violations 325, capacitance violations 1, 391 cells swapped
   ECO swaps: 391 cells swapped, 99204 nets keep their wires

356 cells went to SLVT for setup and 35 to a slower threshold voltage for
hold, 33 of them input port buffers (``input317`` to ``input377``) moved to
RVT. The flow's worst hold after it (-45.6 ps) is the scan-enable pin of
``u_cmd/in_count[2]``, which sign-off does not time in func (``scan_en``
is held by case analysis there).

(The ECO's own log was overwritten when a later ``make handoff``, whose
make read the input list of a newer commit, began the ECO again and was
stopped at once; the lines above were read from it before, and eco.rpt,
the swap list and the databases are the run's. The stage's input list
gained ``eco_hold_swap.tcl`` at 9fba0a0, after the run's make had read its
makefiles at e66ced1, so the run hashed the ECO without that file although
it ran it; ``make`` at 9fba0a0 or later would run the ECO again on the same
content. The hand-off was made with the run's list given on the command
line.)

Sign-off
--------

``signoff run signoff/dcmp.toml -j 6`` (the whole run, drc included, 5,000
s for drc on 354 of the die's 1,770 windows)::

   SIGNOFF FAIL dcmp (not signed off): 22 passed; failed: drc, record; open: routing, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  =====================  ==========================
figure                                 top-route-14           top-route-15
=====================================  =====================  ==========================
setup, func and lanes_off, SS          -25.7 ps (317 endp.)   -39.4 ps (326 endp.)
setup, func, TT and FF                 +59.9, +100.5 ps       +66.7, +109.4 ps
hold, SS, TT, FF                       -26.6, -20.3, -19.1    -14.7 (1), -7.1 (1),
                                       ps (16 to 65 endp.)    -22.2 ps (2 endp.)
port-register skew, SS, TT, FF         59.6, 42.3, 32.4 ps    91.3, 83.0, 79.0 ps
                                       (52 of 789 over)       (1 of 789 over)
clock slew, TT                         115.2 ps (1 pin)       224.9 ps (7 pins)
slew pins over 0.32 ns, SS             190                    313
routing violations                     105 (29 shorts)        127 (35 shorts)
LVS shorts                             1                      7
DRC markers                            not run                13
static drop VDD, VDDL, VSS             1.19, 1.17, 0.93%      1.19, 1.17, 0.93%
power on the workload, TT              247.4 mW               247.5 mW
logic cells (synthesized)              78,446 (93,503)        78,854 (93,325)
=====================================  =====================  ==========================

- Setup: the worst paths are now the core reset from ``u_rst_sync.rst_n``
  (west strip) through ten buffers into the write master's skid registers
  in the north strip, launched on the register tree's delayed branch 116 ps
  after the north strip's registers are clocked. The window path of
  top-route-14 is gone from the list. TT and FF pass.
- Hold: the 33 input buffers moved to RVT cleared top-route-14's port-input
  misses. Left: one scan hop with no cell to swap (``u_desc/u_queue``
  ``mem[0][437]`` to ``mem[0][78]`` SI, -14.7 ps SS) and ``cmd_data[18]`` to
  ``u_cmd/in_count[2]`` (-22.2 ps FF).
- Clocks: one register, ``u_cmd/in_count[2]`` at x = 7.6 um, hangs on a
  leaf buffer at x = 148 um (``clknet_leaf_363_clk_regs``, with seven
  ``u_desc`` registers). It stood there from placement on; the tree builder
  put it on that leaf. That one register gives the clock slew, the port skew
  and the FF hold miss; the other 788 port registers are within 53.3 ps.
- Routing, LVS and DRC: the 101 edge violations have the cause above; the
  seven LVS shorts and the 13 DRC markers lie at the router's violations
  (the north edge at x = 218 um, and the ``u_dispatch`` spot).
- record: the top's recorded figures were top-route-4's (die 165,060 um2,
  setup -200 ps); renewed from this run's database with ``--record``.

Own checks on the final netlists
--------------------------------

The make skipped the five own checks once the top's sign-off failed: an
order-only prerequisite on a failed target stops make even under ``-k``.
They were run by hand on the same build, each recorded as ``make signoff``
records it, and commit 1b87da2 makes the steps succeed and leaves the
verdict to the summary.

========================  ==================================================
check                     result
========================  ==================================================
check-targets             PASS (IR at 1.25 times peak with the lane's share:
                          VDD 1.486%, VDDL 1.808%, VSS 1.356% against 3%;
                          lane utilization 54.1%; SLVT 20.8% lane, 18.5% top)
check-scan                PASS, 20 chains shift at both levels
check-flat-timing         FAIL, 11 problems (below)
check-power-off           PASS, 163 of 163 items (258 s)
check-reset-x             PASS, 38 of 38 items; ``u_cmd/cmd_ready``, the
                          listed miss of top-route-14, is low in reset in
                          this synthesis
========================  ==================================================

Flat timing (both netlists, each copy of the lane with its own SPEF):

=========  ====================  ====================  ====================
mode       SS setup / hold       TT setup / hold       FF setup / hold
=========  ====================  ====================  ====================
func       -39.4 / -14.7 ps      +61.8 / -7.1 ps       +108.6 / -23.5 ps
lanes_off  -39.4 / -14.7 ps      +66.7 / -7.1 ps       +109.4 / -22.2 ps
shift      +3,005 / -14.7 ps     +3,525 / -15.6 ps     +3,781 / -30.7 ps
=========  ====================  ====================  ====================

The lane reset no longer leads: flat func setup at SS is sign-off's -39.4 ps
(385 endpoints against sign-off's 326, the rest on the same core reset and
on data into the lanes), where top-route-14 read -72.1 ps on the lane reset
into ``u_lane3``'s reset tree. Every hold miss is ``u_cmd/in_count[2]``
(from ``cmd_data[18]``, and in shift from ``scan_en``) or the scan hop into
``u_desc/u_queue/mem[0][78]``.

Hand-off
--------

``make handoff`` wrote every view (26 lines of MANIFEST, commit 1b87da2,
the mk fix alone after 9fba0a0) once it built the bump table that it
copies: its first try stopped on the missing ``bumps.tsv``, which no rule
before it made. The top's Liberty at each corner came from a session of its
own.

Probe of the north-edge guards (top-route-16)
---------------------------------------------

Top-route-16 takes top-route-15's clock tree (``4_cts.odb``) through
global routing and detailed routing again in a scratch folder, outside
``make``, with the guard of ``flow/scripts/north_edge_guards.tcl`` called
from the global-routing hook beside the lane side guards. The guard made
100 M7 obstructions (one for each spine strap that ends below a north lane;
the lanes' side guards made their 16). Global routing ended with no
overflow (21.11% usage, M7 resource 3,177,827 against 3,180,173 without
the guards). Detailed routing at eight threads was stopped twice by this
machine's memory guard in its first iteration (at 06:08 and 07:13, while
sign-off and the flat timing check ran beside it), and was started a third
time at twelve threads, with nothing else running. It took 1:35:03, peak
25.3 GB, ending after its 6th iteration::

   62493  15761  12655  1119  255  103  78

Against top-route-15's 127, 3 of the 78 lie in the band along the north
row's pin edge (101 there before: an M2 spacing, an M7 spacing and an M7
short, at x = 159, 196 and 369 um), 66 in the ``u_dispatch`` spot of the
spine (x 205 to 213 um, y 128 to 140 um; 25 there before: M2 and M3 shorts
and end-of-line faults among its own nets), and 9 elsewhere. The guard
clears the edge; the spine spot, a placement density at the dispatcher's
cells, is now most of what is left. The probe ran outside ``make`` and did
not go on to the ECO or sign-off; wiring the guard into the flow changes
the global route of the released run, so it waits for the next full run.
