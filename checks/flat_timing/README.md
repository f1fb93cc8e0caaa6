# Flat timing

The flat timing check links the top `dcmp` and its eight `dcmp_lane`
instances into one netlist and times it in OpenSTA with the parasitics of
both levels. At block level the top sees a lane only through its timing
view, so this is where a path that crosses a lane boundary is timed with the
real cells and wires on both sides. Each top mode (`func`, `lanes_off`,
`shift`) is timed at the slow, typical and fast corners. Each corner has a
sta session of its own, and the modes are timed in turn within it.

## Running

`make check-flat-timing` times the routed results of both levels. Two
corners run side by side, and the third starts when one of them ends. The
check exits non-zero on any of the failures listed below, and the summary
gives the figures and every reason.

| variable | default | meaning |
| --- | --- | --- |
| `FLAT_LANE_NETLIST` | `build/flow/dcmp_lane/results/asap7/dcmp_lane/base/6_final.v` | lane netlist |
| `FLAT_LANE_SPEF` | `build/flow/dcmp_lane/results/asap7/dcmp_lane/base/6_final.spef` | lane parasitics, read once for each lane instance |
| `FLAT_TOP_NETLIST` | `build/flow/dcmp/results/asap7/dcmp/base/6_final.v` | top netlist |
| `FLAT_TOP_SPEF` | `build/flow/dcmp/results/asap7/dcmp/base/6_final.spef` | top parasitics |
| `FLAT_MODES` | `func lanes_off shift` | modes, from `constraints/dcmp` |
| `FLAT_CORNERS` | `slow typical fast` | corners |
| `FLAT_CLOCK_TREE_BUILT` | 1 | value of `::clock_tree_built` for the SDC (1 propagates the clocks, 0 keeps them ideal) |
| `FLAT_UNANNOTATED_LIMIT` | 10 | drivers with loads that may lack parasitics |

The results are written to `build/checks/flat_timing`:

| file | contents |
| --- | --- |
| `summary.txt` | setup WNS, TNS and failing endpoints, hold WNS and failing endpoints for each mode and corner, and the reasons for a failure |
| `MODE_CORNER.rpt` | the same figures, the ten worst setup and hold paths, and the ten worst of each that pass a lane pin |
| `unannotated_MODE_CORNER.txt` | drivers without parasitics |
| `unconstrained_MODE_CORNER.txt` | unconstrained endpoints |
| `CORNER.log` | the sta session |

## What is read

| corner | Liberty |
| --- | --- |
| slow | SS, as `WC_NLDM_LIB_FILES` of the platform |
| typical | TT, as `TC_NLDM_LIB_FILES` of the platform |
| fast | FF, as `BC_NLDM_LIB_FILES` of the platform |

Every corner reads the AO, INVBUF, OA, SIMPLE and SEQ files in LVT, RVT and
SLVT. The SRAM views (`fakeram_256x128`, `fakeram7_128x64`,
`fakeram7_64x256`) exist at the typical corner only and are read at every
corner, so every SRAM arc in the flat figures is typical. The summary and each
report repeat this note. Apart from the Liberty, the corners are timed alike.
They read the same SPEF, since ASAP7 has one set of extraction rules, and the
same derates from the mode's SDC. The SRAM cells then get the lane's own
derate of 10% in place of the top's 5%, because their views are typical only.

The lane netlist is read before the top, and `dcmp` is linked. The lane
instances are `u_lane0` to `u_lane5`, `g_lane6.u_lane6` and `g_lane7.u_lane7`.
The last two come from generate blocks and are escaped identifiers in the
netlist (`\g_lane6.u_lane6`). sta names them with the dot and without the
backslash, which is also the form that `read_spef -path` takes. The top's
SPEF is read first, then the lane's SPEF once for each instance.

The mode's SDC is read with `::clock_tree_built` set to 1, so signoff's
`sdc.tcl` (named by `SIGNOFF_SDC_HELPER`) propagates every clock and measures
the port budgets from the built tree. The lane's own constraints are not read, because the
top's clocks reach the lane registers through the lane clock pins.

## Failures

The check fails when:

- a file is missing, sta is not found, or sta stops or reports an error,
- an instance is unresolved after linking, or a lane instance is missing or
  extra,
- sta warns while linking, reading a SPEF or reading an SDC, because a name
  that does not resolve is otherwise dropped silently,
- more than `FLAT_UNANNOTATED_LIMIT` drivers with loads lack parasitics,
- an endpoint is unconstrained,
- a setup or hold slack is negative, or no path is timed.

Three things are allowed, and each is counted in the log and the report.
Physical-only cells (tap, fill and decap) have no Liberty and no signal pins,
and sta keeps them as empty black boxes. A driver whose net has no load, such
as an unused input port, needs no parasitics. In `lanes_off` the lane clock
gates are held off by case analysis, and an endpoint whose register clock
pins are all constant is stopped on purpose.

## Checking the check

`make check-flat-timing-bad` runs `func` at the slow corner on a copy of the
top netlist without `g_lane7.u_lane7`. It passes only when the check fails and
its summary names the missing lane.

## Before routing

`make check-flat-timing-placed` writes both netlists from the placed
databases, estimates their parasitics from placement with the platform's
`setRC.tcl`, and times them with ideal clocks. Propagated clocks are useless
there, since the unbuilt clock nets give latencies of about 180 ns. The
results go to `build/checks/flat_timing/placed` and rest on placement
estimates. The placed netlists still contain the tap cells.

## Shift mode

The top's `shift` constraints hold `test_mode` at 1 and leave `scan_en`
free. Held at 1, `scan_en` would hold SE of every lane clock gate
(`ICGx1_ASAP7_75t_R`) constant, and sta then disables the cell's
unconditional CLK to GCLK rise arc, so that no rising clock edge reaches a
lane. With `scan_en` free, shift and capture paths are both timed at the
10 ns test clock.
