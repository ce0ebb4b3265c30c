# ----------------------------------------------------------------------------
# xbar_top.toml : sign-off configuration of the crossbar top level
# ----------------------------------------------------------------------------

include = "signoff/xbar_top.limits.toml"
design  = "design.json"

# Patience multiplies every tool's time-out. In the third build the hub's
# timing audit at func/SS ran past its 60 minutes, with the top's repair, a
# CI run and the own checks beside it, so that its clocks, sdc, constrained
# and exceptions checks failed unjudged.
patience = 3

[files]
synth = "build/xbar_top/1_synth.v"
odb   = "build/xbar_top/6_final.odb"
gds   = "build/xbar_top/6_final.gds"

# Hardened partitions, views from their own runs
[[macro]]
name = "xbar_hub"
lef  = "build/xbar_hub/views/xbar_hub.lef"
gds  = "build/xbar_hub/6_final.gds"
lib  = { slow = "build/xbar_hub/views/xbar_hub_slow.lib", fast = "build/xbar_hub/views/xbar_hub_fast.lib", typical = "build/xbar_hub/views/xbar_hub_typical.lib" }

[[macro]]
name = "xbar_quad"
lef  = "build/xbar_quad/views/xbar_quad.lef"
gds  = "build/xbar_quad/6_final.gds"
lib  = { slow = "build/xbar_quad/views/xbar_quad_slow.lib", fast = "build/xbar_quad/views/xbar_quad_fast.lib", typical = "build/xbar_quad/views/xbar_quad_typical.lib" }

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

# Power: the sustained workload's window by default; the idle power check
# runs the idle window with -D power_run=test=idle and its own figures.
[vars]
power_run  = "test=workload"
power_from = "workload_start_ns"
power_to   = "workload_end_ns"

[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
