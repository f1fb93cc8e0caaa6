# Six-lane testbench check

The plan accepts `NUM_LANES` from 6 to 8, but the sign-off bench builds the
design with its default of eight lanes and may not override a parameter. This
check builds the same testbench with `NUM_LANES` 6 and runs it.

`run.py` copies the bench files named in `designs/dcmp.json` into
`build/checks/lanes6/src` and changes two lines there: the package's `LANES`
becomes 6, and the design instance in `dcmp_tb.sv` gets `#(.NUM_LANES(6))`.
Each of these lines must be found exactly once, so a bench that has moved on
makes the check fail rather than run with eight lanes. Nothing generated is
kept in the tree. The design is built from the RTL files of
`designs/dcmp.json`, the SRAM models in `rtl/macros` and the functional models
of the two kit cells in `cells.sv` (the clamp AND gate and the clock gate).

## Runs

| run | why it is kept |
| --- | --- |
| `rules`, `fence`, `errors`, `stalls`, `offsets` | request rules, fences, errors and protocol with six lanes |
| `cancel`, `power`, `resets`, `regs` | cancels on one lane, power-down, both resets and `lane_mask` |

The throughput runs (`workload`, `incompressible` and the other sustained
runs) are left out, because their bounds hold for eight lanes only. Every run
checks the AXI protocol, so a descriptor read with any ARID other than 8 or a
data read with an ARID of 6 or above fails it, and every run has requests with
good descriptors that must complete with the model's status.

## Running

| target | what it does |
| --- | --- |
| `make check-lanes6` | builds and runs, result in `build/checks/lanes6/result.txt` |
| `make check-lanes6 LANES6_RTL_ROOT=folder` | the same with the RTL under `folder/rtl`, for example an older tree that must fail |

The build takes about 30 s and the runs about 5 s. A missing `verilator`, a
failed build, a run without a `BENCH PASS` line, a run that passes its
time-out (120 s) and a bench copy that cannot be made all count as failures.

On the RTL before descriptor reads were given a fixed ARID, every run fails
with `AR with ARID 6`, and the runs whose requests then hang also fail on the
watchdog.
