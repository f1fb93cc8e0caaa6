# Four-state reset check

After reset, no control output of the block may be unknown, at either level.
We run each level's gate-level netlist in Icarus from an unknown state, with
every input held at a defined value, apply reset as the interface specifies
and watch the outputs. Unlike the power-off run, no flip-flop gets an initial
value here, so an output that depends on a flop without a reset shows up as X.

## Runs

The lane run (`reset_lane_tb.sv`) has only the lane netlist and the SRAM
models. The clock runs for 5 cycles with the lane's synchronous `rst_n` high,
then `rst_n` is low for 20 cycles, as long as the power sequencer holds it
after `rst_n` of the top, and the outputs are checked for 300 cycles after
release. All other inputs are 0.

The top run (`reset_top_tb.sv`) has the top netlist with the eight lane
netlists. Both clocks run for 5 `clk` cycles, then `rst_n` is low for 20
`clk` cycles and `cfg_rst_n` for 4 `cfg_clk` cycles, each asserted between
edges and released a quarter cycle after an edge. `pwr_off_req` is 0, so the
lanes are released about 22 cycles later. The AXI ready inputs and
`cpl_ready` are 1, the valid inputs and data are 0, and `scan_en` and
`test_mode` are 0. One read of `ID` is raised in the first `cfg_clk` cycle
out of reset, which the interface says is acknowledged. The outputs are
checked for about 400 `clk` cycles after release.

Both testbenches take `clk` from `checks/include/clock.vh`, and the top run
takes `cfg_clk` and the top's outputs from `checks/include/dcmp_tb.vh`, as the
power-off run does. The checks that print the lines read by `run.py` are in
`reset_check.vh`.

## Rules

Outputs are sampled at every rising edge of their clock. A control output
must be 0 or 1 at every check after release. The outputs that the interface
lists as low during `rst_n` must also be 0 from the first `clk` edge after
`rst_n` falls, and `reg_ack` from the first `cfg_clk` edge after `cfg_rst_n`
falls.

| level | control outputs | low in reset |
| --- | --- | --- |
| top | `cmd_ready`, `cpl_valid`, `pwr_off_ack`, `axir_arvalid`, `axir_rready`, `axiw_awvalid`, `axiw_wvalid`, `axiw_wlast`, `axiw_bready`, `reg_ack` | all but `axiw_wlast` |
| lane | `src_free`, `src_credit`, `line_valid`, `line_last`, `done_valid`, `flush_ack` | none |

A data output may be unknown only while its qualifier is low. The interface
defines a data field only with its valid (and AXI allows any value on a
payload while its valid is low). `reg_rdata` is 0 outside the acknowledge
cycle, so it must always be known. The scan outputs carry meaning only while
shifting.

| level | data output | qualifier |
| --- | --- | --- |
| top | `cpl_data` | `cpl_valid` |
| top | `axir_araddr`, `axir_arid`, `axir_arlen`, `axir_arsize`, `axir_arburst` | `axir_arvalid` |
| top | `axiw_awaddr`, `axiw_awid`, `axiw_awlen`, `axiw_awsize`, `axiw_awburst` | `axiw_awvalid` |
| top | `axiw_wdata`, `axiw_wstrb` | `axiw_wvalid` |
| top | `reg_rdata` | none, always known |
| top | `scan_out` | `scan_en` |
| lane | `line_data`, `line_entry`, `line_index` | `line_valid` |
| lane | `done_entry`, `done_status` | `done_valid` |
| lane | `scan_out` | `scan_en` |

The cell models are the ones of the power-off proof (see
`checks/power_off/README.md`), with honest unknowns on flops, latches and the
clock gate.

## Running

| target | what it does |
| --- | --- |
| `make check-reset-x` | both levels, result in `build/checks/reset_x/result.txt` |
| `make check-reset-x-bad` | both levels on copies in which the flip-flop behind `done_valid` (lane) and `pwr_off_ack` (top) loads a floating net instead of its next-state logic. It passes only if each run fails on exactly that output. Result in `build/checks/reset_x/bad/result.txt` |

The variables `CHECK_TOP_NETLIST`, `CHECK_LANE_NETLIST` and
`CHECK_SIM_TIMEOUT` are those of the power-off proof. A missing netlist, a
compile error, a run that ends early or passes the time-out all count as
failures.

## Results on the placed netlists

| level | result |
| --- | --- |
| lane | PASS: all 12 outputs known after release |
| top | PASS: every control output low in reset and known after release, `ID` read in the first `cfg_clk` cycle |
| top `scan_out` | unknown while `scan_en` is low, which is allowed |
| bad input | PASS: lane `done_valid` and top `pwr_off_ack` reported unknown |

The lane run takes about 10 s and the top run about 100 s, and the whole
check about 2.5 minutes. The routed lane netlist (`6_final.v`) with the placed
top gives the same result.

## Limits

- Only the reset sequence with idle inputs is run. An output that turns
  unknown only under traffic is not covered here (the power-off run covers
  traffic, but from known initial state).
- The SRAM models treat an unknown chip enable as inactive, which hides an
  unknown that reaches an SRAM enable.
- Outputs are sampled at clock edges only.
