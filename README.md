# wadena-dcmp

wadena-dcmp is the chunk-parallel asset decompression scheduler of a game
console SoC's I/O complex. It takes decompression requests on a 128-bit
command port, reads chunk descriptors and LZ4 block data over a 256-bit AXI4
read master, decompresses up to eight chunks at once in eight lanes, and writes
the output over a 256-bit AXI4 write master, one completion per request in
request order. The top level `dcmp` is on VDD. The eight lanes `dcmp_lane` are
hardened partitions on VDDL, which the SoC switches off between streaming
bursts behind clamps and a four-phase power handshake. The target is ASAP7 at
937.5 MHz, with 32 SRAM macros.

`NUM_LANES` is 8. Six lanes would come nearer the specification's 202,000 cells,
but each lane would then have to sustain 5.3 bytes a cycle for one write beat
per cycle, against the 4 bytes a cycle that a lane is planned for.

![routed top, top-route-24](runs/dcmp_routed.png)

The picture is the routed top of run top-route-24 (signal routing, supplies
left out), with lanes 0 to 3 in the north row, lanes 4 to 7 in the south row
and the spine between them, the AXI port registers in the north strip and
the other ports in the west strip. The vertical M7 wires over the north row
join the AXI ports to the spine.

## Targets and results

Figures are from the runs named; `runs/index.rst` has every run. Placement
figures are at SS with 5% OCV and the setup uncertainty (hold at FF), on the
placed database with ideal clocks. Sign-off figures come from `signoff run`
on the routed level.

| target | goal | measured | run |
| --- | --- | --- | --- |
| write beats per kcycle, eight lanes, sustained workload (2 KB chunks at a ratio of 0.80, read latency drawn per burst from 90 to 110 cycles, B from 25 to 35) | at least 1000 | 1000 at the bench's seed; 999 from seed 2 in sign-off's gate-level runs (listed in `signoff/pending`), and 999 from 17 of the seeds 1 to 24 in RTL (in the six examined with a monitor on the W channel, every lost cycle lies within 35 cycles of the steady window's start) | testbench `+test=workload` at f0c8f6c; lane-route-10; `make workload-seeds` |
| incompressible data (16 stored 6 KB chunks, read latency 90 to 110, B 20 to 40) | its own bound, 936 | 949 | testbench `+test=incompressible` at f0c8f6c |
| far corner of the fabric (ratio 0.88, read latency 250 to 270, B 50 to 60) | at least 980, the plan's figure there | 984 | testbench `+test=far_latency` at f0c8f6c |
| testbench runs | all pass | 12 of 12; six lanes 10 of 10 | `make bench`, `make check-lanes6` at f0c8f6c |
| line and branch coverage | 90% | 100% and 100%, both levels | CI, lane-route-2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 90% and 90% (lane-route-2); top 28 of 30 (93%) and 17 of 20 (85%) | lane-route-2, CI at f32b55b |
| retire window model checks | no error | no error, 1,220,056 and 38,852 states | `make model` |
| lane setup, signed off | at least 0 | func +15.0 ps SS, +116.3 ps TT, +163.0 ps FF; shift +8,948 ps SS | lane-route-7, again in lane-route-8 to lane-route-10 |
| lane hold, signed off | at least 0 | +34.4 ps SS, +20.0 ps TT, +11.7 ps FF | lane-route-7 |
| lane slew | at most 0.32 ns | 0.277 ns at SS, none over (0.333 ns, 18 pins over, before the ECO's slew margin) | lane-route-7 (lane-route-6) |
| lane static IR drop | 0.4% on each rail | VDDL 0.281%, VSS 0.153% | lane-route-7 |
| lane DRC and LVS | clean | routing rules, DRC and LVS pass after the ECO | lane-route-7 |
| lane power on the workload | | 24.10 mW at TT, SRAMs 11.10 mW | lane-route-7 |
| lane rtl and equivalence | proved | rtl passed (four arrays listed as moved, 62 CRC points on random cycles), equiv passed | lane-route-2 |
| lane scan chains, routed netlist | all shift | 2 of 2 (1,715 flops each) | `make check-scan-lane` |
| top placed setup at SS | no worse than -53 ps | func -2.5 ps, shift +3,494 ps (top-route-15: func -34.4 ps) | top-route-18 (placed) |
| top setup and hold after the tree | | present flow: setup -54.9 ps (261 endpoints), hold +14.3 ps with 11,784 hold buffers, after repair on the scaled wire estimate (flow's figures); top-route-22's tree: -76.8 ps (855 endpoints), +9.5 ps with 11,871; top-route-21 on the platform's values: -17.1 ps, hold at its 15 ps margin with 9,755 | top-route-24, top-route-22 |
| top global route overflow (DR-4) | none | present flow: none on any layer, 23.95% usage; setup -8.5 ps on 29 endpoints after the repair on the scaled global-routing estimate (flow's figures); top-route-22's tree: none, 23.92%, -47.0 ps on 372 | top-route-24, top-route-22 |
| top detailed routing, repaired RTL | no violation | present flow: 37 after the 7th iteration, 22 of them in the spine at x 302 to 305 um below the channel between lanes 1 and 2, at the east edge of the placement density limit, 8 at lane 0's east edge; 4 shorts after the ECO's third route pass (top-route-22: 28, and none after the ECO's second pass; top-route-21: 71) | top-route-24, top-route-22 |
| top setup on extracted wires before the ECO, repaired RTL | | present flow: -31.2 ps at SS (flow's constraints), hold -21.0 ps, 74 slew pins; after the ECO's routing -67.8 ps, hold +7.0 ps, after its swaps -32.9 ps, hold +7.0 ps, 21 slew pins (top-route-22: -101.3 ps on the AR port's input `axir_arready`, -115.8 ps after its ECO; top-route-21: -141.5 ps between registers) | top-route-24, top-route-22 |
| top setup and hold, signed off | at least 0 | present flow: setup -14.2 ps at SS in func and lanes_off (139 endpoints, 0.69 ns in all; `axiw_wready` into the W port's output registers, listed in `signoff/pending`), +67.5 ps at TT, +108.4 ps at FF; hold met: +17.5 ps SS, +11.0 ps TT, +1.8 ps FF. Top-route-15, before the design repairs: -39.4 ps SS, +66.7 ps TT. A clean build of commit 46edbdf (top-route-22's flow): setup -56.87 ps, hold -12.4 ps FF; top-route-21: setup -209.45 ps SS | top-route-24, 46edbdf, top-route-21, top-route-15 |
| top port-register skew | at most 53.3 ps | 45.7 ps at SS (`u_axi_rd/desc_data[32]`, early), 31.7 ps TT, 33.9 ps FF, 0 of 790 over; clock slew 43.7 ps at TT (0 of 18,638 pins over 60). The previous tree (a clean build of commit 46edbdf): 100.74 ps at SS, 41 of 790 over | top-route-24, 46edbdf |
| top DRC and LVS | clean | 42 router violations (9 shorts): 37 left by detailed routing, which the ECO's route passes did not reach (22 in the spine at x 302 to 306 um below the channel between lanes 1 and 2, 8 at lane 0's east edge, 6 in the dispatcher, 1 at lane 1's edge), and 5 shorts from the ECO's routing; LVS 7 shorts at them; DRC 4 markers (M4.S.1) in 354 of 1,770 windows, at router violations against the supplies (top-route-21: 170 violations, 26 LVS shorts, 2 DRC markers) | top-route-24 |
| lane utilization | 54%, within one point | 54.1% routed (55.9% in lane-route-5) | lane-route-7 |
| SLVT share | at most 35% | lane 23.1%, top 22.4% | lane-place-6, top-place-7 |
| outline | 2:1, die at most 176,500 um2, lane at most 16,500 um2 | die 587.952 x 293.76 um (172,717 um2), lane 135.216 x 121.5 um (16,429 um2) | top-route-7, lane-route-7 |
| channels between lanes | at most 12 um | 11.664 um | top-route-7 |
| cells, lane (estimate 23,000) | | 32,582 synthesized, 32,664 routed | lane-route-7 |
| cells, top | at most 120,000 synthesized without buffers and ties (1.5 times the 80,000 planned) | 78,854 (93,325 with them), 97,605 placed and routed | top-route-15 |
| sign-off at both levels, all modes | SIGNOFF PASS | lane SIGNOFF OPEN, 28 passed, open gatesim (the workload run from seed 2, 999 against 1000, listed in `signoff/pending`); top SIGNOFF FAIL, 21 passed, failed drc, slack, clocks and record only on rows of `signoff/pending` that the run left with nothing under them (removed since) and the new DRC rule M4.S.1 (listed since), open gatesim, routing, lvs, electrical and levels | top-route-24 |
| static IR drop at the top, VDD, VDDL, VSS | at most 3% at 1.25 times peak, of which 2% at the top (sign-off's limit) | sign-off: VDD 1.496%, VDDL 1.164%, VSS 1.043%; at 1.25 times peak with the lane's drop added: VDD 1.870%, VDDL 1.806%, VSS 1.496% (`make check-targets`) | top-route-24 |
| power-off proof, reset, scan, flat timing on final netlists | pass | power-off passes (163 of 163), reset passes (38 of 38), scan passes (20 chains); flat timing fails: setup -19.8 ps at SS in func (191 endpoints) and -14.2 ps in lanes_off (139), hold -3.7 ps at FF in func and shift (2 input endpoints, `cpl_ready` into `u_cpl`), which sign-off reads as met (+1.8 ps); TT and the other corners' hold met (listed in `signoff/pending`) | top-route-24 |

## Status

The design is not signed off. The RTL carries the design repairs, and
top-route-21 is the first top signed off with them: descriptor reads carry ARID 8 with any lane
count, the power sequencer's drain keeps a chunk started as it begins, the descriptor fetcher keeps request order, a lane's queued chunk is
flushed only after its older chunk, the R queue has 12 entries so that a read
latency drawn per burst keeps the R bus busy, and the register handshakes'
hold registers stay stable through a reset of either side. Each repair has a
testbench run that failed before it. The top's shift constraints leave
`scan_en` free, so that the paths at the lanes' scan pins are timed.

The lane, rebuilt on this machine (lane-route-10), repeats lane-route-8 and
lane-route-9 figure for figure, and its sign-off (again in top-route-24) is OPEN: every judged check passes
but the workload's gate-level runs from seed 2, 999 write beats per kcycle
against 1000. In RTL, 17 of the testbench's seeds 1 to 24 give 999
(`make workload-seeds`): the fabric draws each burst's latency, and while
the lanes take their first chunks' input the R bus is full and a few cycles
near the steady window's start carry no W beat. The target is therefore
missed at most random starts of the fabric, by 2 to 6 cycles in about 6,450.

Two runs of the top with the repairs have been signed off. Top-route-21, on the
platform's wire estimates, signed off at setup -209.45 ps at SS: the global
route's estimate was about 100 ps optimistic on the long wires of the R
queue and the line arbiter. The top's flow now scales the signal layers'
resistance and capacitance to the extraction
(`flow/scripts/top_layer_rc.tcl`); after the tree it moves the port
registers more than 40 ps after their mean (the command and completion
ports' registers in the west strip, which the main tree reaches last) onto
a tap of their own, gives the W port's registers behind `axiw_wready`
their clock one buffer later, and holds the nets of the AXI handshake
inputs from hold repair (`flow/scripts/top_port_clocks.tcl`); and its ECO
repairs slew and then hold by buffers to a 10 ps margin ahead of routing
the nets that it touched, and swaps threshold voltages after it.

Top-route-24 is the top built by that flow. Its sign-off is SIGNOFF FAIL,
with 21 checks passed: each item that it failed is listed in
`signoff/pending`, but for four rows that it left with nothing under them
(setup at TT, port skew and the two record rows, removed since) and 4 DRC
markers of a rule not listed before (M4.S.1, listed since).
Setup is -14.2 ps at SS in func and lanes_off (139 endpoints, all five
worst the input `axiw_wready` into the W port's output registers), +67.5
ps at TT and +108.4 ps at FF: the top is faster than before the design
repairs (top-route-15: -39.4 ps at SS, +66.7 ps at TT), but setup at SS is
not met. Hold is met at every corner (+1.8 ps at FF the least), and no
port register lies beyond the skew limit (45.7 ps at SS against 53.3).
The layout keeps 42 router violations: 37 that detailed routing left
(22 at the retire window's spot in the spine, at the east edge of its
placement density limit), which the ECO's route passes, routing only the
nets that it touched, did not reach, and 5 shorts from the ECO's routing;
LVS finds 7 shorts and DRC 4 markers at them. 21 pins are over the slew
limit at SS, behind buffers that the ECO's slew round inserted. The project's flat
timing on the same layout reads setup -19.8 ps at SS in func and hold
-3.7 ps at FF on two input ports (`cpl_ready` into `u_cpl`, and
`axir_rdata[165]`), which sign-off's top-level timing, with the lanes as
their views, reads as met.
Every open item is listed in `signoff/pending` with its figure and cause, one row for each item. Every run is listed in Runs
(`runs/index.rst`).

The flow scripts share the clock tree's loop over flip-flop clock pins and
its nearest-leaf search (`dcmp_flop_clock_pins` and `dcmp_nearest` in
`clock_tree.tcl`), used by the SRAM attachment and by the far-register move
after the top's tree.

## Commands

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, lock, design, testbench, coverage and mutants at both levels, the six-lane testbench, the lane through placement with its floorplan check, the lane views, top synthesis and the early constraint checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | runs both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `make lane-views`, `make top-place` | the flow through placement, each stage redone when its inputs change |
| `make bench` | lock, design and testbench at both levels |
| `make signoff` | both levels from the RTL to GDS, the lane's hand-off views, `signoff run` at each level and the project's own checks; each step's exit status and log in `build/signoff/status`, and a summary that fails if any step failed |
| `make handoff` | the block's hand-off views in `build/handoff` (GDS, abstracts, Liberty per corner, netlists, SPEF from the sign-off runs, SDC, UPF); needs `make signoff` first |
| `make check-scan`, `check-power-off`, `check-reset-x`, `check-flat-timing`, `check-targets` | the project's own checks on the final netlists and sign-off reports; each has a `-bad` twin that must fail |
| `make top-shift-lanes` | the placed top's shift-mode paths at every lane's scan pins; fails when a lane has none, as with `scan_en` held at 1 (`SHIFT_SDC=` other constraints) |
| `make workload-seeds` | the workload's write-beat figure in RTL from the testbench's seeds 1 to 24 (`WORKLOAD_SEEDS=`), a line each and the count below 1000; a measurement, which fails only when a run prints no figure |
| `make check-lanes6` | the top's testbench on the design built with six lanes (in CI); `LANES6_RTL_ROOT` points it at another tree's RTL, and it failed on commit 53658be's |
| `make pictures` | layout pictures and congestion maps in `runs/` |

`build/` holds every result and is not committed.

`make pictures` also writes the routed lane (lane-route-4, signal routing
without the supply grid) to `runs/dcmp_lane_routed.png`. It shows the two
window banks at the east and west sides, the input SRAM in the south-west
corner and the line SRAM beside the pin row along the south edge. Its
congestion map is `runs/dcmp_lane_congestion.png`, and the placed top is
`runs/dcmp_placed.png`.

## Tools

The project needs the tools installed on this kind of machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and
docutils, Rumur (Debian package `rumur`, for `make model`) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts.

## RTL freeze

The RTL is frozen at commit b0cf647, the last commit that changed it (the
lane's RTL last changed at 8d0a148). From here on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names it.
Since the freeze, the top's RTL changed at b3316de (a clamp enable register
per lane), 1137959 and e0840f9 (scan ports gated by `test_mode`), ab4e4de (a
lane reset register per lane, the window's registered entry select) and
f32b55b to f0c8f6c (the design repairs), for the reasons given in the
specification's section on the RTL freeze.

## Documents

| document | contents |
| --- | --- |
| `doc/plan.rst` | the specification: operation, units, throughput, floorplan, clocking, budgets, power intent, verification plan and model checking |
| `doc/interface.rst` | ports, formats, registers, request rules, AXI usage, resets and the lane boundary |
| `doc/integration.rst` | notes for chip integration |
| `doc/margins.rst` | the margin note: IR and timing margin of each rail and mode, generated by `doc/margins.py` from one run's reports |
| `doc/design_review.rst` | the review table with each finding's test or run |
| `runs/index.rst` | the table of runs and a record of each run that decided something |
| `runs/history.rst` | the runs from the first synthesis on, in order, with their figures |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/top`, `rtl/lane`, `rtl/lib` | SystemVerilog of the top, the lane and the wrappers (SRAMs, clamps, clock gates, synchronisers) |
| `rtl/macros` | behavioural models of the three SRAM macros |
| `tb` | the self-checking top-level testbench |
| `model` | the Python reference model, the test-data generator and the Murphi models |
| `tests` | the model's own tests, and the generated test data in `tests/cases` |
| `constraints` | SDC by level and mode |
| `flow` | ORFS configurations and the project's hooks |
| `upf` | power intent |
| `signoff` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `designs` | design descriptions read by the sign-off command |
