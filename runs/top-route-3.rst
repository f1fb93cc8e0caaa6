top-route-3
===========

The top of top-route-2 (the same netlist, placement, clock tree and global
route, against the lane views of lane-route-4) into detailed routing by
``make``, on twelve threads. The router had come down to 67 violations when
the kernel's out-of-memory killer stopped it after 3 hours 58 minutes, so
the top has no routed database, GDS or sign-off run yet.

Detailed routing
----------------

The router's iterations, from its log::

   iteration   violations   elapsed
   0th         57,237       1:11:38
   1st         12,792       1:00:42
   2nd         10,082       0:41:56
   3rd          1,186       0:23:37
   4th            448       0:06:54
   5th to 10th    267 to 74 2 to 5 minutes each
   11th, 12th      67       1:43, 1:26

It was killed in the 13th iteration (peak 29.8 GB)::

   Command terminated by signal 9
   Elapsed time: 3:58:06[h:]min:sec. CPU time: user 128314.14 sys 2942.73 (918%). Peak memory: 29796616KB.
   Out of memory: Killed process 2620 (openroad.bin) total-vm:30655808kB, anon-rss:29796356kB

The lane's detailed routing of lane-route-5 ran beside it from the second
iteration on and took 18.6 GB, which with the top's 29.8 GB was more than
the machine's 47 GB. The top's detailed routing must run alone. The
second and third iterations also shared the cores with the lane's. Alone,
the stage is estimated at about three and a half hours.

Most of the 10,082 violations after the second iteration were on M2 and M3,
end-of-line keep-outs and spacing at pin access::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   EOL                  0    659      0    183      0    183      0      6      0      2      0
   Metal Spacing      252    193      0   1284      0    310      0     40      0      7      0
   Short                0    719     23    289      7    434      1     10      2     20      0
   eolKeepOut           0   2757      0    589      0    941      0     23      0     15      0

ECO trials on the routed lane
-----------------------------

The ECO stage routes every signal net of its level again, and at the top
that is another detailed routing as long as the first. Two scratch trials
on the routed lane (5_3_fillcell.odb, three threads) tried to route only the
nets that an ECO touches. Hold repair with a 15 ps margin added 165
buffers, which touched 592 nets, and those nets lost their wires.

============================================  ===============================
trial                                         first iteration
============================================  ===============================
other nets keep their wires and guides        1,224,806 violations (35 min)
other nets keep their wires, guides cleared   473,666 violations at 30%
============================================  ===============================

With the guides cleared the router read 4,210 guides instead of 304,471,
but it still took the wires it had no guide for as violations. Neither
trial was carried on. The ECO stage therefore keeps routing every net
again, and now leaves the routing as it is when it changes nothing. The top
goes back to repairing timing after global routing, so that its ECO stage
has little to do.

Clamps far from their lane pins
-------------------------------

Of the top's 2,288 lane clamps on the 5_1_grt database, the median lies
11.5 um from its lane pin and the 90th percentile 26.3 um, but 58 lie more
than 50 um and 39 more than 100 um away, up to 287.9 um
(``g_boundary[3].u_iso.u_clamp.u_and[285]``). The lane output ahead of a
clamp is kept from repair, so all of that wire hangs on the lane's output
pin.

A hook after global placement then moved each clamp more than 20 um from
its pin to the pin, just off the lane edge. On the old 3_3_place_gp database
with detailed placement after it (scratch) it moved 534 clamps and left the
median at 4.1 um and the longest at 20.1 um. In a placement by ``make``
against the lane of lane-route-5 (top-place-9) it moved 363 clamps, and
every check of ``make top-check`` passed, but setup in ``func`` fell from
-11.5 ps (top-place-8) to -317.7 ps, with a TNS of -85,949 ps. All 25
reported misses start at the isolation enable ``u_pwr.pass``, which drives
every clamp: with the clamps strung along the lane edges its tree grew,
and a clamp at lane 7's pin sends ``scan_out[14]`` across the die through
six buffers (577 ps from the clamp to the port)::

   u_pwr.pass$_SDFF_PN0_ -> scan_out[14]   -317.65
   u_pwr.pass$_SDFF_PN0_ -> scan_out[15]   -296.63
   u_pwr.pass$_SDFF_PN0_ -> u_line_arb/g_col[3].u_col.g_lane[0].g_queue.u_queue/mem[0][326]$_DFF_P_   -188.52

``lanes_off`` read -6.7 ps and ``shift`` +4,248.7 ps, and hold -0.8 ps at FF.
The hook was taken out again. Clamps at their pins need the isolation
enable to be timed as what it is, a level that the power sequencer holds
for many cycles around any traffic, which calls for a multicycle path with
its proof, or a copy of the enable register beside each lane.

Port registers clocked late
---------------------------

Clock arrival at every register on a port path, read at SS from the 5_1_grt
database with placement parasitics and the flow's constraints (scratch):

=========  =========  ==================  ==========
ports      registers  arrival (ps)        mean (ps)
=========  =========  ==================  ==========
axiw_*     298        696 to 952          848
axir_*     63         713 to 737          728
cpl_*      73         753 to 767          762
cmd_*      3          752 to 753          753
pwr_*      2          710 to 714          712
reg_*      84         110 to 121          116 (cfg_clk)
=========  =========  ==================  ==========

Sign-off wants port registers within 53 ps of their mean. The write data
registers (``u_axi_wr/u_w/out_data``) alone spread over 176 ps. The latest
hang on nine leaf buffers in the north strip above lane 2 (x 381 to 395 um),
which a long-wire buffer feeds from the channel between lanes 1 and 2
(``wire24045``, x 296 um), itself fed from a branch of the tree in the spine::

   clkbuf_7_126_0_clk_regs/Y   (321.0, 152.3)       656.9
   wire24045/Y                 (295.8, 218.7)       723.8
   clkbuf_leaf_662_clk_regs/A  (394.5, 283.8)  slew 445.7 ps, wire 147.5 ps   871.3
   u_axi_wr/u_w/out_data[171]$_DFF_P_/CLK                                     952.1

The tree places no buffer over a lane, so the branch that feeds these
clusters stands in the spine, about 130 um from them, and the wire between
runs through a channel. The strips need a branch of their own, or the port
registers a tree of their own, in the next clock tree run.
