# ----------------------------------------------------------------------------
# xbar_top_b1.toml : sign-off configuration of the B1 chip
# ----------------------------------------------------------------------------

include = "signoff/xbar_top.limits.toml"
design  = "eco/b1/xbar_top_b1.json"

# Patience multiplies every tool's time-out. In the third build the hub's
# timing audit at func/SS ran past its 60 minutes, with the top's repair, a
# CI run and the own checks beside it, so that its clocks, sdc, constrained
# and exceptions checks failed unjudged.
patience = 3

# The frozen A0 top and hub, and the B1 quad of the ECO's folder, whose own
# run gives the quad's verdict
[vars]
eco_build  = "build/eco_b1"
top_build  = "build/xbar_top"
hub_build  = "build/xbar_hub"
quad_run   = "build/signoff/xbar_quad_b1/report.json"
power_run  = "test=workload"
power_from = "workload_start_ns"
power_to   = "workload_end_ns"

# A copy of the A0 top's database, streamed again with the B1 quad's layout
[files]
synth = "$top_build/1_synth.v"
odb   = "$eco_build/top/6_final.odb"
gds   = "$eco_build/top/6_final.gds"

[[macro]]
name = "xbar_hub"
lef  = "$hub_build/views/xbar_hub.lef"
gds  = "$hub_build/6_final.gds"
lib  = { slow = "$hub_build/views/xbar_hub_slow.lib", fast = "$hub_build/views/xbar_hub_fast.lib", typical = "$hub_build/views/xbar_hub_typical.lib" }

[[macro]]
name   = "xbar_quad"
lef    = "$eco_build/views/xbar_quad.lef"
gds    = "$eco_build/6_final.gds"
lib    = { slow = "$eco_build/views/xbar_quad_slow.lib", fast = "$eco_build/views/xbar_quad_fast.lib", typical = "$eco_build/views/xbar_quad_typical.lib" }
report = "$quad_run"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/xbar_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_top.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Inputs that the specification calls asynchronous
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through the reset synchronizers"

# Register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_front.access_request", "u_config.access_acknowledge"]
reason = "request and acknowledge levels of the four-phase register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front.access_we", "u_reg_front.access_address", "u_reg_front.access_wdata", "u_reg_front.access_table_select", "u_reg_front.access_table_index"]
to     = ["u_config.*"]
reason = "access command, loaded a clk_reg cycle before the request rises and held until the acknowledge returns. The configuration block uses it only while the synchronized request is high and its own acknowledge is low."

[[crossing]]
scheme = "qualified"
from   = ["u_config.access_rdata"]
to     = ["u_reg_front.reg_rdata"]
reason = "read data, loaded in the cycle that the acknowledge rises and held until the next request is served. The front end loads it only once the synchronized acknowledge is high."

# Power: the sustained workload's window by default
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# ECO against the routed A0 top
# ----------------------------------------------------------------------------

# The top and its wiring are frozen. Only the quad's layout inside its
# outline changes, which the top's database holds as a macro. The start is
# the A0 top's DEF, because sign-off refuses a database equal to the final.
[frozen]
start  = "$top_build/6_final.def"
keep   = ["netlist", "clock_tree", "placement", "base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
