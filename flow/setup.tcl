# ----------------------------------------------------------------------------
# setup.tcl : libraries and corners for every stage
# ----------------------------------------------------------------------------

source $::env(LEVEL_VARS)
source $::env(PLATFORM_TCL)
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Routing layers need the tracks that the floorplan makes
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
