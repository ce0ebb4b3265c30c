# ----------------------------------------------------------------------------
# xbar_hub.toml : sign-off configuration of the port hub
# ----------------------------------------------------------------------------

include = "signoff/xbar_hub.limits.toml"
design  = "designs/xbar_hub.json"

# Patience multiplies every tool's time-out. In the third build the hub's
# timing audit at func/SS ran past its 60 minutes, with the top's repair, a
# CI run and the own checks beside it, so that its clocks, sdc, constrained
# and exceptions checks failed unjudged.
patience = 3

[files]
synth = "build/xbar_hub/1_synth.v"
odb   = "build/xbar_hub/6_final.odb"
gds   = "build/xbar_hub/6_final.gds"

# Port budgets. Engine streams: the top's 470 ps and its port buffer and wire
# to the hub's edge. Ingest: the top's 645 ps and the same. Links and the
# top's controls: the hub's share of a register-to-register path (sender
# 300 ps, channel and skew 50 ps, receiver 791 ps).
[[timing.port]]
name      = ["eng_*"]
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.695]
output_ns = [0.0, 0.695]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.841]

# Scan shift: every port at half the shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
sdc  = ["constraints/xbar_hub.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_hub.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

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
