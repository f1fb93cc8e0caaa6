include = ["signoff/dcmp.limits.toml", "signoff/dcmp.power.toml"]
design = "designs/dcmp.json"

# The top holds about 100,000 cells and eight lanes: its tools get three
# times the default time-outs.
patience = 3

# The lane's hand-off views, written from the routed lane. CI's early check
# of the synthesized top reads the views of the placed lane instead.
[vars]
lane_views = "build/flow/dcmp_lane/handoff"

[files]
synth = "build/flow/dcmp/results/asap7/dcmp/base/1_2_yosys.v"
odb = "build/flow/dcmp/results/asap7/dcmp/base/6_final.odb"
gds = "build/flow/dcmp/results/asap7/dcmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcmp/func.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/dcmp/lanes_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp/shift.sdc"]

# Both clocks come from the stronger buffer.
[[timing.port]]
name = "*clk"
modes = ["func", "lanes_off", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports: a tenth of the period outside in the functional modes, because
# a lane chain crosses up to 500 um of die, and half of it in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "lanes_off"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In shift the functional ports keep their functional budgets, the least of
# which is 430 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Resets and the power handshake are bounded by set_max_delay, so they take
# only a driver and a load.
[[timing.port]]
name = "*"
modes = ["func", "lanes_off"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "dcmp_lane"
lef = "$lane_views/dcmp_lane.lef"
gds = "$lane_views/dcmp_lane.gds"
lib = { slow = "$lane_views/dcmp_lane_slow.lib", fast = "$lane_views/dcmp_lane_fast.lib", typical = "$lane_views/dcmp_lane_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[coverage.exclude]]
module = "dcmp_pwr"
text = ["default: begin"]
reason = "the state register only ever holds the nine named states, and no input leads to another code"

[[coverage.exclude]]
module = "dcmp_dispatch"
text = ["held_valid_next[1] && held_entry_next[1] == done_entry[l]"]
reason = "a lane ends its chunks in the order it took them, flushed ones included, so every done matches the older chunk that the lane holds"

# Clock-domain crossings, as the specification's Crossings section gives
# them (the register handshakes and the power request) and its Resets
# section (asynchronous assertion, synchronised release)
[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
to = ["u_pwr.u_request.meta"]
reason = "the power controller's request is asynchronous to both clocks and enters a two-flop synchroniser in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_echo", "u_regs.ctrl_toggle", "u_regs.status_echo", "u_regs.status_toggle"]
reason = "toggle and echo of the two toggle handshakes of the register file, each through a two-flop synchroniser without reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.rst_n"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.meta", "u_cfg_rst_sync.rst_n"]
reason = "cfg_rst_n is asserted asynchronously and released through the cfg_clk reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_hold"]
to = ["u_regs.ctrl_enable", "u_regs.ctrl_lane_mask"]
reason = "CTRL is loaded into the hold register only with a new toggle, once the previous one has been echoed, and the hold register has no reset, so it is stable while a transfer is open, through a reset of either side; the clk side loads it only when its synchronised toggle differs from its echo"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
to = ["u_regs.cfg_beats", "u_regs.cfg_chunks", "u_regs.cfg_errors", "u_regs.cfg_lanes_status", "u_regs.cfg_requests", "u_regs.cfg_window"]
reason = "the status words are loaded into the hold register only with a new toggle, once the previous one has been echoed, and the hold register has no reset, so it is stable while a transfer is open, through a reset of either side; the cfg_clk side loads them only when its synchronised toggle differs from its echo"

# Ports that the interface fixes or ignores

[[allow]]
what = "constant_output"
names = ["axir_arsize", "axir_arburst"]
reason = "every read burst has ARSIZE 5 (32 bytes) and ARBURST INCR"

[[allow]]
what = "constant_output"
names = ["axiw_awid", "axiw_awlen", "axiw_awsize", "axiw_awburst"]
reason = "every write burst is one 64-byte line with AWID 0, AWLEN 1, AWSIZE 5 and AWBURST INCR"

[[allow]]
what = "constant_output"
names = [
  "axiw_awaddr[0]", "axiw_awaddr[1]", "axiw_awaddr[2]", "axiw_awaddr[3]",
  "axiw_awaddr[4]", "axiw_awaddr[5]",
]
reason = "write bursts start on 64-byte lines, so AWADDR bits 5:0 are zero"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]",
  "cmd_data[6]", "cmd_data[7]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
  "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]",
  "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]",
  "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
  "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]",
  "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]",
  "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
  "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]",
  "cmd_data[63]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]",
  "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]",
  "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]",
  "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]",
  "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
  "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]",
  "cmd_data[127]",
]
reason = "command bits 7:1, 63:32 and 127:104 are ignored by the command format"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[64]", "cmd_data[65]", "cmd_data[66]", "cmd_data[67]",
  "cmd_data[68]",
]
reason = "the chunk-table address is 32-byte aligned, so its bits 4:0 are taken as zero"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register address is a byte address of 32-bit registers, so bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]",
  "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "CTRL, the only writable register, holds enable in bit 0 and lane_mask in bits 15:8, and its other bits read 0"

[[allow]]
what = "unread_input"
names = ["axir_rresp[0]", "axiw_bresp[0]"]
reason = "bit 1 of RRESP and BRESP marks SLVERR and DECERR, and bit 0 is not needed because EXOKAY is taken as OKAY and SLVERR and DECERR are treated alike"

[[allow]]
what = "unread_input"
names = ["axiw_bid"]
reason = "write responses return in order on one ID, so BID is not compared"
