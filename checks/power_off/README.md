# Power-off proof

The lanes sit on VDDL, which the SoC switches off between bursts. Each of the
286 outputs of a lane passes a clamp in the top, an AND2 on VDD whose other
input is that lane's bit of `clamp_pass` from the power sequencer `u_pwr`. While VDDL is off the
lane outputs float, and the top must not see it. The proof has two parts, both
on the top's netlist: a check of the clamp structure and a four-state Icarus
run in which the lane outputs are unknown for as long as the rail is off.

## Clamp structure

`clamps.py` reads the flat top netlist and follows every net driven by an
output pin of a `dcmp_lane` instance. Such a net must reach exactly one
clamp, an `AND2x*` cell named `g_boundary[L].u_iso.u_clamp.u_and[i]` of the
same lane, and nothing else: no buffer, no other cell and no top port. A
buffer in front of a clamp is a real defect even though the clamp still
forces 0, because the buffer is an always-on gate with a floating input and
draws crowbar current while the lane is off.

The other input of each clamp is traced back through buffers and inverters to
the net that drives them (the lane's bit of `clamp_pass`), and the logic cone of that net
must contain only flip-flops of `u_pwr` and the port `test_mode`. The check
prints one line for each lane output port and one for the enables of each
lane, and every failing output bit is named.

## Simulation

`power_off_tb.sv` runs the top netlist from `tests/cases/power` with an
in-order AXI memory, and checks the completions and the written bytes
against the reference model. Its clocks and the declarations of the top's
outputs are in `checks/include`, which the reset testbenches use too. The run
goes through these steps:

| step | what happens |
| --- | --- |
| reset | `rst_n` and `cfg_rst_n` with the rail on, ID read |
| traffic | request 0x90 until 150 write beats are out |
| drain | `pwr_off_req` rises, the lanes drain and `pwr_off_ack` rises |
| window 1 | rail off for 400 cycles, request 0x91 submitted, all six registers read |
| power-up | rail on, `pwr_off_req` falls, `pwr_off_ack` falls |
| traffic | 0x90 and 0x91 finish, 0x92 runs, memory compared |
| window 2 | rail off again, `rst_n` alone for 20 cycles, `pwr_off_ack` rises again, 100 cycles |
| power-up | rail on, request falls, acknowledge falls |

The rail state belongs to the testbench's power controller. It turns the rail
off after it sees `pwr_off_ack` and back on just before it lowers
`pwr_off_req`, so the rail stays off through the reset in window 2 although
the acknowledge falls there. For the whole time the rail is off, every top
net driven by a lane output pin is forced to X. At both edges of `clk` and
the rising edge of `cfg_clk` during that time, every top output port and the
state of every flip-flop and clock-gate latch of the top netlist must be 0 or
1. Each port and each flop that fails is reported once, with the time.

The lanes in the run come from their RTL by default. The lane RTL is more than
Icarus can read, so yosys (`read_slang`) turns it into plain Verilog first,
with every register starting at 0 and the SRAMs left as instances of the
models in `rtl/macros`. The top's netlist is what the proof is about, and the
lanes only have to produce the traffic while the rail is on. The lane netlist
can be used instead (`POWER_OFF_LANE_MODEL=netlist`). The check then takes
15 minutes instead of 5, and on the placed netlists it gave the same result,
cycle for cycle.

Every flip-flop in the run starts at 0 through a pulse on its clear before the
first clock edge, as if from power-on. Without it the run locks up in
unknowns within 50 cycles of the first data beat, for a reason that has
nothing to do with the rail. Synthesis feeds some flops' outputs back into
their own next-state logic in a form such as `(QN | a) & !QN`, which is 0 in
hardware but stays X in four-state logic while QN is X. A lane flop such as
`u_input/beat_word[0][10]` then never leaves X through its reset, and under
traffic the unknowns reach `src_free` and spread to `axir_rready`. We checked
that the lock-up comes from the lane flops alone, with the top and the SRAMs
known. The reset check in `checks/reset_x` runs from an unknown state
instead, with idle inputs.

## Cell models

`cells.py` writes four-state models of every ASAP7 cell that the netlists use,
from the SS Liberty of the AO, OA, SIMPLE, INVBUF and SEQ libraries in LVT, RVT
and SLVT under `$FLOW_HOME/platforms/asap7/lib`. Logic cells are continuous
assignments of the Liberty functions. Flip-flops and latches are
user-defined primitives: a clock that goes from or to X, or an unknown clear
or preset, leaves the state unknown unless both outcomes agree, and X on the
data input is loaded as X. The clock gate (`latch_posedge_precontrol`) is an
enable latch open while `CLK` is low, with `GCLK = CLK & latch`. Filler, tap
and decap cells get empty modules. The reset check uses the same models.

State elements change 1 ps after their clock, while logic has no delay. With
zero-delay primitives a flop could see its neighbour's new value at the same
edge. The models are built in the build folder at every run, and nothing from
the platform is kept in the repository.

## Running

| target | what it does |
| --- | --- |
| `make check-power-off` | both parts on the netlists below, result in `build/checks/power_off/result.txt` |
| `make check-power-off-bad` | the proof on two broken copies of the top, passing only if both are caught. In the first, the clamp of `u_lane2.done_valid` is bypassed (its loads moved onto the lane output), and the clamp check must name `u_lane2.done_valid` and the run must find a flop or port unknown. In the second, the enable of the clamp of `u_lane5.flush_ack` comes from a flop of `u_dispatch`, and the enable check must name that flop. Result in `build/checks/power_off/bad/result.txt` |

| variable | default |
| --- | --- |
| `CHECK_TOP_NETLIST` | `build/flow/dcmp/results/asap7/dcmp/base/6_final.v` |
| `CHECK_LANE_NETLIST` | `build/flow/dcmp_lane/results/asap7/dcmp_lane/base/6_final.v` |
| `POWER_OFF_LANE_MODEL` | `rtl`, or `netlist` |
| `CHECK_SIM_TIMEOUT` | 720 s for the run, 1500 s is needed with lane netlists |

The lane netlist is read for the lane's port directions even when the lanes
run from RTL. A missing netlist, a netlist that cannot be read, a compile
error, a run that ends early or passes the time-out all count as failures.

## Results on the placed netlists

Both netlists were written from the placed databases (`3_place.odb`) with
OpenROAD `write_verilog`. `make check-power-off` took 5 minutes, of which the
run took 4, and `make check-power-off-bad` as long.

| part | result |
| --- | --- |
| clamp structure | FAIL: 32 lane outputs reach a placement buffer (`placeNNNNN`) before their clamp, listed below |
| clamp enables | PASS: all 2,288 clamps from `clamp_pass`, cone `u_pwr.pass` and `test_mode` |
| ports and flops with the lanes off | PASS: 25 ports, 17,028 flip-flops and 8 clock-gate latches known at all 1,447 check points of both windows |
| register reads and a command with the lanes off | PASS |
| traffic after power-up | PASS: 3 completions, memory equal to the model |
| bad inputs | PASS: `u_lane2.done_valid` named, `g_boundary[2].u_status_relay.q[10]` unknown in window 1 and `u_window/entry_finished[0]` in window 2, and the moved enable named with its flop `u_dispatch/ar_credits[0]` |

| lane | outputs buffered before their clamp |
| --- | --- |
| `u_lane0` | `src_credit`, `line_entry[4]`, `line_entry[3]`, `line_entry[1]` |
| `u_lane3` | `src_free`, `src_credit`, `line_valid`, `done_valid`, `done_entry[4:0]`, `done_status[1:0]`, `flush_ack`, `scan_out[1:0]` |
| `u_lane4` | `src_credit` |
| `g_lane7.u_lane7` | `src_free`, `src_credit`, `done_valid`, `done_entry[4:0]`, `done_status[1:0]`, `flush_ack`, `scan_out[1:0]` |

The run passes despite the buffers, since an X through a buffer is still
clamped. Only the structural part sees them. The buffers must go before
sign-off, for example by keeping the placement repair away from the nets
between lane pins and clamps (`set_dont_touch` on those nets).

## Limits

- The lanes keep their state through the off period in the run. The real lane
  comes up in an unknown state, which its reset clears during the 16 cycles
  before the clamps open. Outputs are forced unknown only until the rail is
  back, so the cycles between the rail returning and the clamps opening are
  checked against the retained state, not an unknown one.
- The check points are clock edges. A glitch between edges is not seen.
- Zero-delay logic and the 1 ps state delay say nothing about timing.
- The SRAM models in `rtl/macros` treat an unknown chip enable as inactive,
  which is optimistic. They are used only inside the lanes.
- The clamps are found by instance name and cell type. A clamp that the flow
  renamed would be reported as a missing clamp, not missed.
- The enable check does not look at the polarity of `clamp_pass`. The run
  covers it, since a clamp that opened while the rail is off would pass X.
