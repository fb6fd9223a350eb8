include = "signoff/azov_decon.limits.toml"
name = "azov_decon_eco1"
design = "build/eco1/design.json"
patience = 4

[vars]
synth = "build/eco1/synth/azov_decon.synth.v"
odb = "build/eco1/final/azov_decon.odb"
gds = "build/eco1/final/azov_decon.gds"
start = "build/final/azov_decon.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# FROZEN BASE
[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the header's widening is a metal-only change on the base layers of the release 1.4 base final, wired through spare cells on Metal1 to Metal4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins the change touches: eight routed again and three extended by a branch
[[goal]]
figure = "nets_rerouted"
max = 11

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# IDLE CHECKS
[[extra_bench]]
top = "azov_decon_tb"
files = ["build/eco1/tb/ahb_master.sv", "build/eco1/tb/decon_scoreboard.sv", "build/eco1/tb/azov_decon_tb.sv",
         "build/eco1/tb/decon_idle_checks.sv"]
plusargs = ["+test=idle"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
         "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "AHB-Lite NONSEQ and SEQ are treated alike, no register field uses hwdata bits 31:28, and the stream ignores bits 15:12 and 31:28 of each beat"

[[allow]]
what = "constant_output"
names = ["hrdata[29]"]
reason = "no register or window field has bit 29, and bit 29 of the ID is zero"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["drained_reg", "enable_reg", "u_ahb.access_acknowledge_reg", "u_ahb.access_address[*]_reg", "u_ahb.access_request_reg",
        "u_ahb.access_write_data[*]_reg", "u_ahb.access_write_reg", "u_ahb.config_acknowledge_reg", "u_ahb.config_request_reg",
        "u_ahb.u_core.u_frame_error_ack_sync.d_reg", "u_ahb.u_core.u_tile_done_ack_sync.d_reg",
        "u_ahb.u_slave.u_frame_error_sync.d_reg", "u_ahb.u_slave.u_tile_done_sync.d_reg"]
reason = "handshake requests and acknowledges, event levels and status levels, each into a two-stage decon_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.sync_stage1_q_reg", "u_rst_sync.sync_stage2_q_reg"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.bus_alive_reg", "u_rst_sync.sync_stage2_q_reg"]
reason = "each domain's reset state crosses as a level into a two-stage decon_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.config_enable_reg", "u_ahb.config_thresh0[*]_reg", "u_ahb.config_thresh1[*]_reg",
        "u_ahb.config_widen0[*]_reg", "u_ahb.config_widen1[*]_reg"]
reason = "the configuration snapshot has no reset and loads only when a transfer starts, which is never while clk can still take the last one, and clk captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_read_data[*]_reg", "u_ahb.access_error_reg"]
reason = "the window response has no reset and changes only when clk answers an access, which is never while hclk can still take the last answer, and hclk takes it only after the synchronized acknowledge"
