# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------

remove_buffers
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl
estimate_parasitics -placement

# The partial blockage of the ECO room has served once cells are spread.
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Port and repair buffers join the supply nets
global_connect

write_db $::env(STAGE_OUT)
