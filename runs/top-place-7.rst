top-place-7
===========

The top on commit b0cf647, on the lane views of lane-place-6 and the grid of
top-place-6. The only change from top-place-6 is in the write master.

In top-place-6 the worst path ran from the write queue's read pointer through
the queue's head select, the window's 32-way destination and length table and
the launch compares into the launch register, 13 logic levels over 170 um::

   -111.0  u_axi_wr/u_queue/read_at[3] -> u_axi_wr/launch_reg[7]    13 levels  170 um
    -55.7  u_axi_wr/u_queue/read_at[3] -> u_axi_wr/launch_reg[11]   13 levels  161 um

The lookup now happens when a beat is pushed into the queue, and the
destination and length travel with the beat (50 more bits in each of the six
entries). A window entry is never reused while one of its lines is queued,
because its line count holds it until the line's burst starts or the line is
dropped, so the stored values stay valid. The testbench passed unchanged
(workload 1000 write beats per kcycle, incompressible 976), and so did
coverage and mutants at the top.

==========================  ============  ============
figure                      top-place-6   top-place-7
==========================  ============  ============
placed cells (top only)     85,022        86,437
utilization (with lanes)    85.1%         85.2%
SLVT share                  22.3%         22.4%
WNS / TNS, ``func``         -111.0 / -566 -49.8 / -187
WNS / TNS, ``lanes_off``    -111.0 / -566 -25.4 / -63
WNS, ``shift``              +4,248.7      +4,248.9
worst hold at FF            -0.6          -0.8
==========================  ============  ============

The 21 endpoints left below zero in ``func`` are of two kinds. The worst
are scan outputs of lane chains (``scan_out[7]`` -49.8 ps, ``scan_out[6]``
-41.2 ps, ``scan_out[15]`` -33.6 ps), which run from the clamp enable through
a lane's clamp and about 500 um of wire to the west edge against the tenth of
the period that scan ports have outside in the functional modes. The others
are R-queue flops in the read master (``u_axi_rd/src_data[213]`` -25.4 ps,
the rest of ``g_entry[4]`` -4 to -1 ps), which are also the worst of
``lanes_off``. Hold is repaired after the
tree. The run took 24 minutes on four cores, with global placement 620 s of
it.
