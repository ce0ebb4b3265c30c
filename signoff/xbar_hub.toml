# ----------------------------------------------------------------------------
# xbar_hub.toml : sign-off configuration of the port hub
# ----------------------------------------------------------------------------

include = "signoff/xbar_hub.limits.toml"
design  = "designs/xbar_hub.json"

[files]
synth = "build/xbar_hub/1_synth.v"
odb   = "build/xbar_hub/6_final.odb"
gds   = "build/xbar_hub/6_final.gds"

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
