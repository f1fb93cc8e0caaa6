wadena-dcmp integration notes
=============================

wadena-dcmp is delivered as one hard macro of 587.952 x 293.76 um for the I/O
complex.
It contains the top level ``dcmp`` on VDD and eight hardened lanes
(``dcmp_lane``) on VDDL, a rail that the chip switches off between streaming
bursts. It runs on a 937.5 MHz ``clk`` with a 250 MHz ``cfg_clk`` for its
registers. Its ports, data formats, registers and handshakes are given in the
interface specification, and its design, floorplan and clocking in the plan.

Deliverables
------------

The Makefile builds each view from a clean checkout of the repository.

=============  ===============================================================
view           content
=============  ===============================================================
GDS            the block with both levels merged, lanes and SRAMs included
LEF            abstract of ``dcmp`` for the chip floorplan, and the lane
               abstract ``dcmp_lane`` that the top level was built with
Liberty        ``dcmp`` and ``dcmp_lane`` at SS (0.63 V, 100 C), TT (0.7 V,
               25 C) and FF (0.77 V, 0 C)
netlist        Verilog of ``dcmp`` with the eight lane instances, and of
               ``dcmp_lane``
SPEF           both levels at each corner, from sign-off's extraction
SDC            ``dcmp`` in the modes ``func``, ``lanes_off`` and ``shift``, and
               ``dcmp_lane`` in ``func`` and ``shift``
UPF            both power domains, the supply states and the clamps
bump plan      location and rail of every bump (``bumps.tsv``)
=============  ===============================================================

Each Liberty view is written from the routed level with its extracted
parasitics and propagated clock, one corner per session, because with several
corners loaded the fast view takes the slow clock-to-output. The lane's views
are written from an SDC that defines the clock alone and has no
``set_driving_cell``, since a driving cell on the clock port would be counted
into every arc. Uncertainty and derating are left to the tool that reads the
views. The SPEF is copied from the sign-off runs, so the hand-off target
follows ``make signoff``.

``make handoff`` fails when a view is missing or empty, and writes a
manifest with the commit and a checksum of every view. ASAP7 has one set of
extraction rules, so the three SPEF files of a level are the same.

The views delivered come from the release run top-route-15 (the lane's part
of it is lane-route-8), with the flow at commit 9fba0a0. The top is not
signed off, and its misses are listed in the pending list kept with the
sign-off settings:

==============================  ============  =======  ====================================
views                           run           commit   note
==============================  ============  =======  ====================================
top GDS, netlist, LEF, Liberty  top-route-15  9fba0a0  routed, ECO, final stage; SIGNOFF
and SPEF                                               FAIL with its misses listed
lane LEF, GDS, netlist,         lane-route-8  9fba0a0  signed off (lane-route-7's figures)
Liberty and SPEF
SDC, UPF and bump plan          top-route-15  9fba0a0  as committed
==============================  ============  =======  ====================================

The hand-off was built by ``make handoff`` at commit 1b87da2, which adds to
9fba0a0 only the make rule that builds the bump table before copying it, so
its manifest names 1b87da2. The margins reached on each rail and in each
mode are given in the margin note (Margins).

Outline, pins and layers
------------------------

The block is 587.952 um wide and 293.76 um high (172,717 um2, top-route-15),
within the goal of 176,500 um2. Both AXI masters are on the
north edge (682 pins on M5, each between two pairs of the block's M5 power
straps). The clocks, resets, command, completion, register, power handshake
and scan ports are on the west edge (319 pins on M4). The east and south
edges have no pins.

Signals inside the block route on M2 to M7, and M8 and M9 carry its power
mesh. The block takes all layers up to M9, so chip routing must go around it.

Inside the block the lanes stand in two rows of four around a horizontal spine
of top logic, with channels of 11.664 um between neighbouring lanes and strips
of 12 um along the west and north edges for the port registers. Each lane is
135.216 x 121.5 um (16,429 um2), with a core of 135.216 x 120.96 um that is
54.1% utilized once routed (lane-route-8). The north row is placed 0.27 um
lower than the strip arithmetic gives, so that the global router's cells along
the lanes' pin edge reach outside the lanes. This leaves a spine of 38.22 um
between the rows (top-route-15).

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - supply
     - voltage
     - use
   * - ``VDD``
     - 0.7 V
     - always on, the top level with its clamps, port registers and power
       sequencer
   * - ``VDDL``
     - 0.7 V
     - the eight lanes, switched by the chip's load switch outside the block
   * - ``VSS``
     - 0 V
     - common ground of both

The block contains no power switch and no level shifter. Supply enters from
50 um bumps at a 50 um pitch. VSS has an array over the whole block. VDD and
VDDL share a second array, offset from the VSS array by half a pitch in each
direction, with one row on the spine centre line about 141 um from the south
edge. Its bumps over a lane serve VDDL and the others VDD. Two exceptions
lower the drop. Every second bump in the VSS row nearest the north edge
serves VDD, because the north strip has no other VDD bump nearby, and a lane
bump whose pad reaches into a channel serves VSS. Each lane keeps four VDDL
bumps.

====  =====
rail  bumps
====  =====
VDD   21
VDDL  32
VSS   74
====  =====

These counts are those of the sign-off power sources, which the bump script
generates from the top's floorplan and which are committed with the sign-off
settings. That file lists each bump's feed points on its rail's M9 straps.
``make top-bumps`` writes the full bump table, with every bump's rail and
centre, and ``make top-bumps-check`` fails when the committed power sources
differ from the floorplan.

The budget for static IR drop inside the block, from its bumps to the cells,
is 3% at 1.25 times peak load on each rail, which is 2.4% at peak. Peak load is
all lanes copying with the write master saturated. The drop in the package and
the chip's bump supply comes on top of that and is the chip's budget. The
peak current on each rail is taken from the sign-off power over the steady
window of the sustained workload.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 937.5 MHz
     - an eighth of the fabric's LPDDR5X-7500 rate, and the clock of both AXI
       masters, the command port and the completion port
   * - ``cfg_clk``
     - 250 MHz
     - asynchronous to ``clk``, clock of the register port only
   * - both in ``shift``
     - 100 MHz
     - from the tester while ``scan_en`` and ``test_mode`` are 1

The AXI fabric, the requester and the completion consumer must run on the
same ``clk`` as the block, because the block has no crossing on those ports.
Both clock pins are on the west edge. The clock insertion delay to the port
flip-flops is in the block's Liberty, and the chip's tree should be balanced
to it. The lane clocks are gated inside the block while the lanes are off.

Port timing
-----------

The block's constraints take the external delays below, as input and output
delay from ``clk`` or ``cfg_clk`` at the pin. The chip's paths must fit within
them. The minimum input and output delay is 0, so the chip must also hold its
paths to and from these pins without help from the block.

===================================  =======  ======================
ports                                clock    external delay
===================================  =======  ======================
``axiw_*``                           clk      693 ps (65%)
``axir_*``                           clk      480 ps
``cmd_*``, ``cpl_*``                 clk      430 ps
``reg_*``                            cfg_clk  2.0 ns
``pwr_off_req``                      none     synchronised in the block
``scan_*``                           shift    5.0 ns (half the period)
===================================  =======  ======================

All outputs except ``scan_out`` come straight from flip-flops, and all inputs
go to flip-flops through little or no logic. Each ``scan_out`` bit leaves
through its ``test_mode`` gate, which follows the chain's last flip-flop (and
a lane chain's clamp).

Resets
------

``rst_n`` resets the ``clk`` domain, lanes included, and ``cfg_rst_n`` resets
the register file only. Both are active low, asserted asynchronously, and
released inside the block through a synchroniser. All other flip-flops have a
synchronous reset. Each reset must therefore be held low for at least 16
cycles of its clock with that clock running.

The fabric's AXI ports and the requester must be reset together with
``rst_n``. Transactions that were open when ``rst_n`` was asserted must be
discarded on both sides before it is released, because the block keeps no
record of them. A register access that is in progress when ``cfg_rst_n`` is
asserted gets no acknowledge and must be started again after the reset.
The cycle in which each port takes its first transfer after a reset is given
in the interface specification, section Resets.

Power handshake
---------------

The power controller switches VDDL through a four-phase handshake on
``pwr_off_req`` (input) and ``pwr_off_ack`` (output, from a ``clk``
flip-flop). The sequence is given in the interface specification, section
Power handshake. The controller must keep these rules:

- Drive ``pwr_off_req`` from a flip-flop. The block synchronises it, and a
  glitch could be taken as a request.
- Raise ``pwr_off_req`` only while ``pwr_off_ack`` is low, and hold it high
  until ``pwr_off_ack`` rises.
- Never switch VDDL, on or off, while ``pwr_off_ack`` is low.
- Lower ``pwr_off_req`` only when VDDL is on and stable.
- Synchronise ``pwr_off_ack`` into the controller's clock domain.

The block has no time-out. Draining the lanes before ``pwr_off_ack`` rises can
take about 35 us in ordinary traffic, because a lane may hold two 64 KB
chunks, and longer while the AXI fabric stalls the block. After
``pwr_off_req`` falls, the block lowers ``pwr_off_ack`` within 24 ``clk``
cycles and resumes.

``rst_n`` also resets the block's side of the handshake. ``pwr_off_ack`` is low
during the reset and for at least 4 cycles after it. If ``pwr_off_req`` is
still high, the block then raises ``pwr_off_ack`` without draining, since the
lanes may be unpowered. Because the controller may not switch VDDL while the
acknowledge is low, the rail stays as it was through this and the handshake
continues where it stood.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - use
   * - ``scan_en``
     - shift enable, 0 in functional operation
   * - ``test_mode``
     - 1 in test, which holds the lane clamps transparent, lets the lane
       clocks follow ``scan_en`` and opens the gates on the scan ports, and 0
       in functional operation
   * - ``scan_in[2*L]``, ``scan_in[2*L+1]``
     - the two chains of lane ``L``, with ``scan_out`` of the same index
   * - ``scan_in[18:16]``
     - the top's three ``clk`` chains
   * - ``scan_in[19]``
     - the top's ``cfg_clk`` chain

Chains shift at 100 MHz on both clocks. No chain crosses from one clock or
power domain to another.

Every ``scan_out`` bit is gated by ``test_mode`` inside the block (an AND
gate), and so is the input of each lane chain. While ``test_mode`` is low,
every ``scan_out`` bit is held low and the lane chains ignore ``scan_in``. The
chip must therefore hold ``test_mode`` high for both shift and capture. In
functional operation the scan ports carry nothing.

The block's constraints hold ``scan_en`` and ``test_mode`` low by case
analysis in ``func`` and ``lanes_off``. In ``shift`` ``test_mode`` is held
high, ``scan_en`` is left free and the clocks run at the 10 ns test period.
Held at 1, ``scan_en`` would hold the test enable of every lane clock gate,
and the timer then passes no rising clock edge through the gate, so that no
path into or out of a lane would be timed. With it free, shift and capture
paths are both timed at the test period. VDDL must be on whenever
``test_mode`` is 1, because the clamps then pass the lane outputs through.
Capture at the shift frequency is slower than functional timing on the same
paths and needs no constraint of its own.

AXI usage
---------

The AXI4 read and write masters are specified in the interface
specification, sections AXI4 read master and AXI4 write master. In short:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - read master (``axir_``)
     - write master (``axiw_``)
   * - data and address
     - 256 bits, 40 bits
     - 256 bits, 40 bits
   * - IDs
     - 0 to 7 for lane data, 8 for descriptors
     - 0 only
   * - bursts
     - INCR, 32-byte beats, 2 beats for data, 1 to 8 for descriptors
     - INCR, 32-byte beats, 2 beats for each 64-byte line
   * - alignment
     - 64 bytes for data, 32 bytes for descriptors, no 4 KB crossing
     - 64 bytes
   * - outstanding
     - 17 data bursts per lane, 16 descriptor beats
     - 32 bursts
   * - ordering needed
     - in order within an ID, interleaving across IDs allowed
     - B responses in order
   * - strobes
     -
     - partial only in a chunk's last line
   * - error responses
     - SLVERR and DECERR complete the chunk with ``READ_ERR``
     - SLVERR and DECERR complete the chunk with ``WRITE_ERR``

For the full rate of one write beat per cycle, read data should return within
110 cycles of its request, with the latency of one burst differing from
another's by up to 20 cycles, and B responses within 35 cycles of their burst.
This holds for chunks of at least 2 KB at a ratio of 0.8 or less. With read
latencies of 250 to 270 cycles and B responses within 60, the block keeps
about 98% of the rate (984 beats per kcycle at a ratio of 0.88). Longer
latencies are legal and only lower the throughput.

What was not checked
--------------------

- The top is not signed off. Its open items are listed, each with its figure
  and cause, in the pending list kept with the sign-off settings.
- The lane passed sign-off on lane-route-8 (SIGNOFF PASS, 29 checks passed
  with ``--release``). Its sign-off runs the top's testbench on the lane's
  netlist, and since the testbench's throughput runs draw their fabric
  latencies at random, the workload run gives 999 beats per kcycle against
  1000 from one of sign-off's random starts (lane-route-9). That is the one
  failing item of the lane's last sign-off.
- The top's layout has not been built and signed off with the repaired RTL.
  Its sign-off figures are those of top-route-15, on the RTL before the
  repairs.
- The top's DRC ran on 354 of the die's 1,770 windows, which sign-off draws;
  the rest of the die was not checked by the deck (top-route-15).
- The top's LVS traces the GDS's metal and vias to the cells' pins and does
  not look inside the lanes, since the kit has no LVS deck.
- Antenna rules are not checked, because the PDK has none.
- The SRAM macros have typical views only, so SRAM timing at SS and FF is an
  estimate. Sign-off derates it, and any IR or power figure that rests on the
  SRAMs is an estimate as well.
- Two sets of shapes lie just outside their outline and have not been removed
  yet. The obstruction in the lane abstract reaches 0.023 um above the lane's
  outline (lane-route-7), and the top's VSS straps on M5 reach 0.023 um above
  the die's north edge (top-route-7).
