# ----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a level's database for simulation
# ----------------------------------------------------------------------------

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
