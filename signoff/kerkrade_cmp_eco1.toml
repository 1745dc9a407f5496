# Kerkrade-CMP revision 1 sign-off, on its own layout (make revision1)
include = "signoff/kerkrade_cmp_eco1.limits.toml"
# The patched copy that make eco-copy builds
design = "eco/design.json"

# The patched copy's synthesis and final database
[files]
synth = "build/eco1/flow/results/asap7/kerkrade_cmp/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/kerkrade_cmp/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/kerkrade_cmp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kerkrade_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kerkrade_cmp_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before placement and stitches the ten chains after it"

# The functional SDC times the scan ports so that the flow repairs the shift
# paths with the enable left free. Their budgets there are 0.4 ns on the
# core_clk chains, 0.8 ns on the lanes' and 1.6 ns on hclk's, so the
# tightest is stated for all.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, pairs that the slave treats alike"

# Crossings: lane buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*/write_gray_q", "u_lane_buffer*/write_pointer_q", "u_lane_buffer*/read_gray_q"]
reason = "Gray-coded write and read pointers, one bit changes per write or read, each through a two-flop synchronizer; synthesis shares the top Gray bit with the binary pointer's top bit, so write_pointer_q launches bit 4"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*/overflow_toggle_q"]
reason = "overflow event carried as a toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*/input_valid_q"]
reason = "the lane's write-side reset state enters core_clk through u_lane_reset_sync; synthesis merges write_up_q into input_valid_q, which has the same next state"

[[crossing]]
scheme = "qualified"
from = ["u_lane_buffer*/entry_q"]
reason = "elastic-buffer entries are read only once the synchronized write pointer shows them written"

# Crossings: AHB-Lite bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge/request_toggle_q", "u_ahb_bridge/acknowledge_toggle_q"]
reason = "request and acknowledge toggles of the one-outstanding handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge/held_address_q", "u_ahb_bridge/held_write_q", "u_ahb_bridge/held_wdata_q"]
reason = "the request is held from its toggle until the acknowledge, and the core reads it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge/transfer_rdata", "u_ahb_bridge/transfer_error"]
reason = "the response (response_rdata_q and response_error_q, named after the outputs they drive) changes only with the acknowledge toggle, and hclk reads it only after that toggle is synchronized"

# Crossings: resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases synchronously at its own domain's reset synchronizer, and reaches another domain only through a two-flop synchronizer there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "hresetn"]
modes = ["shift"]
reason = "with test_mode set the tester drives each reset directly through the synchronizer bypass"

# Power
[power]
workload = "test=workload"

# Hand-off views of revision 1, built by make signoff-eco1 from its final
# database (the SPEF, 115 MB, is built and not committed)
[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp.lef"
built = "build/eco1/handoff/kerkrade_cmp.lef"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_SS.lib"
built = "build/eco1/handoff/kerkrade_cmp_SS.lib"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_FF.lib"
built = "build/eco1/handoff/kerkrade_cmp_FF.lib"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_SS_early.lib"
built = "build/eco1/handoff/kerkrade_cmp_SS_early.lib"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_FF_early.lib"
built = "build/eco1/handoff/kerkrade_cmp_FF_early.lib"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp.v.gz"
built = "build/eco1/handoff/kerkrade_cmp.v.gz"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_func_SS.sdc"
built = "build/eco1/handoff/kerkrade_cmp_func_SS.sdc"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_func_FF.sdc"
built = "build/eco1/handoff/kerkrade_cmp_func_FF.sdc"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_shift_SS.sdc"
built = "build/eco1/handoff/kerkrade_cmp_shift_SS.sdc"

[[rebuilt]]
committed = "handoff/eco1/kerkrade_cmp_shift_FF.sdc"
built = "build/eco1/handoff/kerkrade_cmp_shift_FF.sdc"
