include = ["signoff/xattn_top.limits.toml", "signoff/xattn_top.sources.toml"]
design = "designs/xattn_top.json"
# Every tool time-out is doubled for the top.
patience = 2

[vars]
tile_views = "build/flow/views/xattn_tile/base"

[[mode]]
name = "func"
sdc = ["flow/xattn_top/xattn_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xattn_top/xattn_top.sdc"]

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
synth = "build/flow/results/asap7/xattn_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/xattn_top/base/6_final.odb"
gds = "build/flow/results/asap7/xattn_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The routed tile's views, each written in a session of its own corner. The
# early run on the synthesized top names the placeholder's views instead.
[[macro]]
name = "xattn_tile"
lef = "$tile_views/xattn_tile.lef"
gds = "build/flow/results/asap7/xattn_tile/base/6_final.gds"
lib = { slow = "$tile_views/xattn_tile_slow.lib", typical = "$tile_views/xattn_tile_typical.lib", fast = "$tile_views/xattn_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q"]
reason = "APB request of the four-phase handshake, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_q"]
reason = "acknowledge of the four-phase handshake, into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage", "u_apb_reset.second_stage"]
reason = "each synchronized reset reaches the other domain through a two-flop synchronizer, both edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.write_q", "u_apb_slave.addr_q", "u_apb_slave.wdata_q"]
reason = "held from the request's rise until the acknowledge is seen, and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata_q", "u_registers.response_error_q"]
reason = "held while the acknowledge is high, and sampled only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "each asserts asynchronously into its own domain's reset synchronizer and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets as timed inputs in shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis"
