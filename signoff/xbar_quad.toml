# ----------------------------------------------------------------------------
# xbar_quad.toml : sign-off configuration of the bank quad
# ----------------------------------------------------------------------------

include = "signoff/xbar_quad.limits.toml"
design  = "designs/xbar_quad.json"

[files]
synth = "build/xbar_quad/1_synth.v"
odb   = "build/xbar_quad/6_final.odb"
gds   = "build/xbar_quad/6_final.gds"

# Port budgets: the quad's share of the register-to-register links with the
# hub and the top (hub 300 ps, channel and skew 50 ps, quad 791 ps)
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
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/xbar_quad.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_quad.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Power: the run that keeps every bank busy
[power]
workload = "test=saturate"
