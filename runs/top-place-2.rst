top-place-2
===========

The first top run with the complete RTL, stopped by hand in the floorplan
stage. With the synthesis buffers kept, ORFS runs a setup repair on the
unplaced netlist before anything is placed, and on the top that repair had
far too much to do::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS    |   StTNS   |    EnTNS    | Viol
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -8605.043 | -147149.9 | -39074608.0 | 5631
  1074* |       0 |     218 |        0 |      0 |  80 | +0.0% | -2347.124 | -140749.8 | -10765395.0 | 5631

After seven minutes it had resized 218 cells and still saw 5,631 failing
endpoints. Without placement every net is estimated without wires, and the
large misses come from unbuffered high-fanout nets that placement buffers
anyway. The lane does the same step in seconds, because it has few failing
endpoints.

The top's configuration now sets ``REMOVE_ABC_BUFFERS``, which strips the
synthesis buffers in the floorplan stage in place of that repair. Timing-driven
global placement then buffers and repairs with real distances.
