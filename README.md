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

![placed top](runs/dcmp_placed.png)

The picture is the placed top (run top-place-7): lanes 0 to 3 in the north
row and 4 to 7 in the south row, the spine between them, the AXI port
registers in the north strip and the other ports in the west strip. The placed
lane is in `runs/dcmp_lane_placed.png`.

## Targets and results

Figures are from the runs named; `runs/index.rst` has every run. Placement
figures are at SS with 5% OCV and the setup uncertainty (hold at FF), on the
placed database with ideal clocks, so they are estimates until the clock tree
and routing are in.

| target | goal | measured | run |
| --- | --- | --- | --- |
| write beats per kcycle, eight lanes, sustained workload | at least 1000 | 1000 | testbench `+test=workload` |
| incompressible data | its own bound, 936 | 976 | testbench `+test=incompressible` |
| testbench runs | all pass | 11 of 11 | `make bench` |
| line and branch coverage | 90% | 100% and 100%, both levels | `signoff --only coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 17, lane 27 and 18 | `signoff --only mutants` |
| retire window model checks | no error | no error, 1,220,056 and 38,852 states | `make model` |
| lane placed setup at SS | no worse than -53 ps | func +39.4 ps (TNS 0), shift +8,973 ps | lane-place-6 |
| lane placed hold at FF | repaired after the tree | -9.9 ps | lane-place-6 |
| top placed setup at SS | no worse than -53 ps | func -49.8 ps (TNS -187 ps), lanes_off -25.4 ps, shift +4,249 ps | top-place-7 |
| top placed hold at FF | repaired after the tree | -0.8 ps | top-place-7 |
| lane utilization | 54% | 54.0% | lane-place-6 |
| SLVT share | at most 35% | lane 23.1%, top 22.4% | lane-place-6, top-place-7 |
| outline | 2:1 | 574.56 x 286.74 um | top-place-7 |
| channels between lanes | at most 12 um | 10 um | floorplan check |
| cells, lane (estimate 23,000) | | 32,586 synthesized, 29,350 placed | lane-place-6 |
| cells, top (estimate 18,000) | at most 54,000 synthesized | 93,478 synthesized, 86,437 placed | top-place-7 |
| early constraint checks | PARTIAL, no failure | both levels PARTIAL | `make ci-flow` |
| sign-off at both levels, all modes | SIGNOFF PASS | not run yet | |
| static IR drop, VDD, VDDL, VSS | at most 3% at 1.25 times peak | not run yet | |
| power-off proof, scan shift, four-state simulation | pass | not written yet | |
| DRC and LVS | clean | not run yet | |

`NUM_LANES` is 8. The first synthesis of each level gave the lane 23,386 cells
and the top 61,245 (Yosys with ABC). Taking out waste brought the top to
51,246, and pipelining for the clock took it to 53,344. The plan's 202,000
cells would be met more nearly with six lanes, but then each lane would have
to sustain 5.3 bytes a cycle for one write beat per cycle, against the 4 bytes
a cycle that a lane is planned for, so the count stays at eight. The top's
synthesized netlist from the flow (mapped without ABC, for speed) holds 93,478
cells, above the 54,000 that the size check allows. It is listed in
`signoff/pending`.

The design is not signed off. Both levels are placed at 937.5 MHz within 5% of
the period, and the clock trees, routing, GDS and the whole sign-off run come
next. `signoff/pending` lists the misses known so far, with their figures.

## Documents

| document | contents |
| --- | --- |
| `doc/plan.rst` | the specification: operation, units, throughput, floorplan, clocking, budgets, power intent, verification plan and model checking |
| `doc/interface.rst` | ports, formats, registers, request rules, AXI usage, resets and the lane boundary |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review table with each finding's test or run |
| `runs/index.rst` | the table of runs and a record of each run that decided something |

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

## Tools

The project needs the tools installed on this kind of machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and
docutils, Rumur (Debian package `rumur`, for `make model`) and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts.

## Commands

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command: model tests, lock, design, testbench and mutants at both levels, the lane through placement with its floorplan check, the lane views, top synthesis and the early constraint checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | runs both Murphi models (outside CI, about 2.5 minutes) |
| `make lane-place`, `make lane-views`, `make top-place` | the flow through placement, each stage redone when its inputs change |
| `make bench` | lock, design and testbench at both levels |

`build/` holds every result and is not committed.
