# ----------------------------------------------------------------------------
# xbar_quad.toml : sign-off configuration of the bank quad
# ----------------------------------------------------------------------------

include = "signoff/xbar_quad.limits.toml"
design  = "designs/xbar_quad.json"

[files]
synth = "build/xbar_quad/1_synth.v"
odb   = "build/xbar_quad/6_final.odb"
gds   = "build/xbar_quad/6_final.gds"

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
