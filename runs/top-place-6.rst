top-place-6
===========

The top on the RTL of the second pipelining round (commit 9887052, the RTL
at the head of main), with a new M8 and M9 mesh, on the lane views of
lane-place-6. Synthesis was not run again, because its input hash (RTL,
constraints, configuration and lane views) matched the one that top-place-5
synthesized. Both runs therefore placed the same netlist, and only the
floorplan and the stages after it are new. This is the first top run in which
every placed check passes.

One supply grid
---------------

Each lane had a macro grid of its own on M7 to M9 (VDDL and VSS). Where a
macro grid uses a layer, pdngen removes the top grid's straps on that layer
over the instance, so the lanes' M8 and M9 straps stopped at the lane edge and
nothing joined them to each other or to the top's. VDDL was eight pieces, and
the report stopped on it::

   [WARNING PSM-0039] Unconnected instance u_lane0/VDDL at location (104.991um, 186.846um).
   [ERROR PSM-0069] Check connectivity failed on VDDL.

VSS was never reached in the report, but it was broken the same way. A check
of all three nets on the old grid, run apart on the floorplan database, also
failed VSS, with the top's VSS in one piece and each lane's in another::

   [WARNING PSM-0039] Unconnected instance u_lane4/VSS at location (104.991um, 89.127um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The lanes' grids now end at M7, and the top grid draws the M8 and M9 mesh
over the whole die, lanes included, with VDD, VDDL and VSS in turn on one
pattern (1.6 um straps, 1.2 um apart, 8.4 um for the three). The lane grids
join their M7 straps to it. Every lane's VDDL straps cross the spine and the
channels as part of the mesh, and the lanes' VSS is the top's. VDD keeps its
own straps over the spine and the strips, and VSS runs throughout. The kit
asks for 1.0 um between straps this wide, so the narrower gap keeps each rail
at 19% of M8 and M9, against 20% when two rails shared an 8 um pitch. The cut
pitches are unchanged (0.078 um from M6 to M7, 0.114 um from M8 to M9).

The place report now ends cleanly. Every lane's VDDL and VSS pins and every
top cell's VDD and VSS pins are on their grid (no PSM-0038 or PSM-0039)::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDDL are connected.

The bump plan is unchanged. Every bump has at least one strap of its own rail
under its 16 um pad:

=====  =====  ========================  ========================
rail   bumps  feed points, old grid     feed points, new mesh
=====  =====  ========================  ========================
VDD    15     29                        32
VDDL   40     80                        80
VSS    72     156                       150
=====  =====  ========================  ========================

Timing
------

The floorplan and scan targets all pass (``make top-check``), with four
chains of 5,518, 5,518, 5,517 and 161 flops.

=========================  ======================  ======================
item                       top-place-5             top-place-6
=========================  ======================  ======================
placed cells (top only)    84,944                  85,022
utilization                85.1%                   85.1%
SLVT share                 22.3%                   22.3%
WNS / TNS, flow, SS        -35.6 / -760 ps         -111.0 / -566 ps
WNS / TNS, func, SS        not run                 -111.0 / -566 ps
WNS / TNS, lanes_off, SS   not run                 -111.0 / -566 ps
WNS / TNS, shift, SS       not run                 +4,248.7 ps / 0
worst hold, FF             -0.7 ps                 -0.6 ps (func), -0.3 ps (shift)
supply checks              not run                 passed
=========================  ======================  ======================

In func, 24 endpoints fail, and two of them are below the 53 ps that
placement may leave. The three worst share one cone of the write master:

======  ==============================================================  ======  ========
slack   path                                                            levels  distance
======  ==============================================================  ======  ========
-111.0  ``u_axi_wr/u_queue/read_at[3]`` to ``u_axi_wr/launch_reg[7]``   13      170 um
-55.7   ``u_axi_wr/u_queue/read_at[3]`` to ``u_axi_wr/launch_reg[11]``  13      161 um
-52.6   ``u_axi_wr/u_queue/read_at[3]`` to ``u_axi_wr/launch_reg[13]``  14      159 um
-20.0   ``u_axi_rd/burst_done[2]`` to ``u_axi_rd/g_entry[2].next[4]``   11      100 um
======  ==============================================================  ======  ========

Levels count logic cells without buffers and inverters. The write queue's
read pointer selects the queue head through a wide multiplexer (buffers at
fanout 48 and 57), and six levels of launch logic follow. The path spans
170 um, and its last buffer drives 24 fF of wire, which costs 118 ps at the
gate it drives. A
registered queue head would take the pointer decode out of this cycle. The
other 21 endpoints are bits of one R-queue entry, from ``burst_done[2]``
through the dispatcher's slot logic and a fanout of 37, at -20 ps and better.

The netlist is the same as in top-place-5, but the worst path is 75 ps worse.
Only the floorplan database differs, by the mesh, which no signal uses, so
the difference lies in where the placer put this cone. Its paths from
top-place-5 were not kept, so we could not trace it further.

Not checked
-----------

The new mesh has not been through sign-off. Its DRC, and the IR drop with
the bump feed points, are still to run, and the mesh's spacing rests on the
technology LEF's table. Hold before the clock tree is within a picosecond of
zero, as before. The picture of the placed top (``dcmp_placed.png``) now
comes from this run, made by ``make runs/dcmp_placed.png`` with
``layout_boxes.py`` and ``layout_picture.py``.

``make ci-flow`` was not run again. The grid script is read only by the top's
floorplan stage, which CI does not run.
