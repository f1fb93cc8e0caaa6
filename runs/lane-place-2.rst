lane-place-2
============

The first placement of the lane with the complete RTL, made while the flow was
still being brought up on stand-ins. It met timing (+20.2 ps at SS with the
flow's constraints, hold -10.9 ps at FF) but placed at 52.4% utilization
against a 54% target::

   Lane core 134.784 x 120.960 um: cells 4011.8 um2 with scan, macros 4726.2 um2, about 2104 taps
   placed_cells 29226
   utilization_pct 52.4

The core is sized in the pre-floorplan hook from the synthesized netlist. That
netlist had 5,355 buffers (414 um2). Timing-driven global placement removed
them and inserted its own, ending with 1,851 (161 um2), so the placed cell
area was 247 um2 less than the hook had counted:

=====================  ===============  ==========
stage                  cell area, um2   buffers
=====================  ===============  ==========
after the scan swap    4,011.8          5,355
after placement        3,764.6          1,851
=====================  ===============  ==========

The hook now counts synthesis buffers at two fifths of their area. The tap
estimate was also high (2,104 against 1,763 placed), which is worth 0.05
points and was left alone. lane-place-4 placed at 53.9% with that change.
