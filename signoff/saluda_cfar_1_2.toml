# release 1.2, implemented afresh from the copy's netlist
include = "signoff/saluda_cfar.limits.toml"
design = "build/floor/src/design.json"
patience = 4

[files]
synth = "build/floor/saluda_cfar/1_synth.v"
odb = "build/r12/saluda_cfar/6_final.odb"
gds = "build/r12/saluda_cfar/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/floor/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/floor/src/tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# shift mode keeps the functional budgets on functional ports
[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan and test ports, at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored"

[[coverage.exclude]]
module = "lane_control"
text = ["default: state <= STREAM"]
reason = "the sequencer has five states in a 3-bit code, and no input leads to the other three"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_request.request", "u_config_copy.acknowledge", "u_config_copy.config_valid", "u_core_reset.stretched_rst", "u_status_send.request", "u_status_receive.acknowledge"]
gated_by = ["u_core_reset.stretched_rst"]
reason = "request and acknowledge toggles of the configuration and status handshakes, the lanes' configuration-valid flag and the core reset state, each through a two-flop synchronizer; the core reset clears the clk-side synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.registers"]
to = ["u_config_copy.core_config"]
reason = "the configuration registers are copied into the clk domain only after the synchronized request, and the APB side changes them only after the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_status_send.holding"]
to = ["u_status_receive.lane_status", "u_apb_regs.frame_error"]
reason = "the status holding register loads only between transfers and is read in the pclk domain after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through the reset synchronizer"

# release 1.2's own targets: hold at 10 ps, setup within 5 ps of release 1.0's 40.5 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0355

# hand-off views of release 1.2, copied into views/1.2 by make r12-views-commit
[[rebuilt]]
committed = "views/1.2/saluda_cfar.lef"
built = "build/r12/saluda_cfar/handoff/saluda_cfar.lef"

[[rebuilt]]
committed = "views/1.2/saluda_cfar_ss.lib"
built = "build/r12/saluda_cfar/handoff/saluda_cfar_ss.lib"

[[rebuilt]]
committed = "views/1.2/saluda_cfar_ff.lib"
built = "build/r12/saluda_cfar/handoff/saluda_cfar_ff.lib"
