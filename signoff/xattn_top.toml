include = ["signoff/xattn_top.limits.toml", "signoff/xattn_top.sources.toml"]
design = "designs/xattn_top.json"
# Every tool time-out is doubled for the top.
patience = 2

[vars]
tile_views = "build/handoff/xattn_tile"
top_run = "base"        # -D top_run=pNN -D top_eco=pNN_eco judges another pass
top_eco = "base_eco"

[[mode]]
name = "func"
sdc = ["flow/xattn_top/xattn_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xattn_top/xattn_top.sdc"]

# The tiles' own sign-off workload leaves them nearly idle (2.38 mW each),
# while in the top's sustained workload each tile scans a row every cycle.
# The drop is judged at that load: the mean of the 16 tiles at TT in the
# run record "Workload power at both levels".
[power]
macro_mw.xattn_tile = 66.1

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/flow/results/asap7/xattn_top/$top_run/1_2_yosys.v"
# The routed ECO's database, whose hold and slew repair follows the route
odb = "build/flow/results/asap7/xattn_top/$top_eco/6_final.odb"
gds = "build/flow/results/asap7/xattn_top/$top_eco/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The tile's hand-off views, each written in a session of its own corner,
# so that the views integration receives are the ones signed off here. The
# early run on the synthesized top names the flow's views instead.
[[macro]]
name = "xattn_tile"
lef = "$tile_views/xattn_tile.lef"
gds = "build/flow/results/asap7/xattn_tile/base/6_final.gds"
lib = { slow = "$tile_views/xattn_tile_slow.lib", typical = "$tile_views/xattn_tile_typical.lib", fast = "$tile_views/xattn_tile_fast.lib" }

# CROSSINGS
# Registers go by the names that they have in the final netlist, where each
# hold register of the handshake is named after the port that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request of the four-phase handshake, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "acknowledge of the four-phase handshake, into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_apb_reset.second_stage"]
reason = "each synchronized reset reaches the other domain through a two-flop synchronizer, both edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_addr", "u_apb_slave.request_wdata"]
reason = "held from the request's rise until the acknowledge is seen, and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata", "u_registers.response_error"]
reason = "held while the acknowledge is high, and sampled only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each asserts asynchronously into its own domain's reset synchronizer and is released through it"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access from apb_psel in its setup or access phase and ends it with apb_pready, so the phase strobe carries nothing that it needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 24 written bits, so synthesis drops the top byte of the held write data"

# SCAN
[[inserted]]
hold = { scan_en = 0, "xattn_tile/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis, and the stitching puts the top's part of chain h ahead of tile h, whose scan_in[0] the RTL takes straight from scan_in[h]"
