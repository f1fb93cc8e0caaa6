top-place-4
===========

The top on the committed RTL of top-place-3, after the CI build of the lane
(lane-place-6), with three script changes: the synthesis buffers go before
the floorplan, the scan swap looks through the synchronous-reset gate, and
the ``scan_out`` buffers stand at their ports. The swap now keeps every
synchroniser stage::

   Scan swap: 16354 flops to SDFH (0 with an inverter), 10 synchroniser stages kept

and the chain that missed by 378 ps at its port is inside the budget (the
worst scan output path is now -21.2 ps, through a lane clamp). The logic cones
of top-place-3 are unchanged and still set the worst slack::

   -456.20 u_cmd/slot_cancel[0]$_SDFFE_PP0P_ u_axi_rd/u_ar.skid_data[33]$_DFF_P_

=========================  ======================  ======================
item                       top-place-3             top-place-4
=========================  ======================  ======================
placed cells (top only)    89,115                  89,247
utilization                85.1%                   85.1%
SLVT share                 21.0%                   20.9%
WNS / TNS, func, SS        -477.8 / -907,130 ps    -456.2 / -796,515 ps
WNS / TNS, lanes_off, SS   -477.8 / -907,130 ps    -456.2 / -796,488 ps
WNS / TNS, shift, SS       +3,661 ps / 0           +4,268 ps / 0
worst hold, FF             -0.8 ps                 -0.7 ps
=========================  ======================  ======================

The grid check stops the report on VDDL as before, so ``make top-place``
still ends in an error. The legality check before it passed.

top-place-5 followed without a plan: the layout picture's make target found
the RTL changed by the first pipelining of these cones and placed the top
again from the working tree, at a point between two of its commits. It gave
-35.6 ps and -760 ps of TNS at SS with the flow's constraints (84,944 cells,
SLVT 22.3%, hold -0.7 ps at FF), which is inside the 53 ps that placement may
leave. The figure shows that the pipelining works, but it does not belong to
a committed state and must be repeated on the next commit. Its RTL turned out
to be that of the second pipelining round as committed, and top-place-6
placed the same netlist again and replaced the picture of the placed top that
came from this database.
