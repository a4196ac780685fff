# =============================================================================
# ptt_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/ptt_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
tile_views = "build/ptt_tile"
top_odb    = "build/ptt_top/eco/final.odb"
top_gds    = "build/ptt_top/eco/final.gds"

[files]
synth = "build/ptt_top/synth.v"
odb   = "$top_odb"
gds   = "$top_gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/ptt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/ptt_top_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name  = "ptt_tile"
lef   = "$tile_views/ptt_tile.lef"
gds   = "build/ptt_tile/final.gds"
lib   = { slow = "$tile_views/ptt_tile_slow.lib", fast = "$tile_views/ptt_tile_fast.lib", typical = "$tile_views/ptt_tile_typ.lib" }

# Second bench
# The same runs with probes bound into the RTL, for the fixed latencies, for
# the timing of the WEIGHT write inside a group read, for each lane's
# curvature table read data and for the SRAM enables under a core reset.
# The design's own bench must not reach inside the design, since it also
# runs on netlists.
[[extra_bench]]
top      = "ptt_tb"
files    = ["tb/ptt_probe_pkg.sv", "tb/ptt_probes.sv", "tb/ptt_tb.sv"]
plusargs = [
  "+test=regs +probes",
  "+test=sectors +probes",
  "+test=workload +probes",
  "+test=hold +probes",
  "+test=reset_core +probes",
  "+test=reset_both +probes",
  "+test=margin +probes",
  "+test=overflow +probes",
  "+test=random +probes",
  "+test=random_more +probes",
  "+test=node_group +probes",
  "+test=table_edges +probes",
]

# Port budgets of the project's own ports
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = ["aclk_phase"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement and ordered by clock leaf after the tree"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through the reset synchronizers"

# AXI fields that the register map leaves unused (interface datasheet,
# Registers)
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "address bits [1:0] are ignored: only aligned 32-bit accesses are meant"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]"]
reason = "the protection type is ignored; every access is answered alike"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 19 (the highest is the table entry's z_window, [19:16])"

[[allow]]
what   = "constant_output"
names  = ["axi_rdata[21]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[25]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "no register has a field above bit 19, and the identifier 0x50545401 has these bits at 0, so they always read 0"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the only responses are OKAY (00) and SLVERR (10)"
