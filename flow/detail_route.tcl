# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and filler cells
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# ASAP7's technology file holds no antenna rules, so no diodes are placed.
detailed_route \
    -output_drc $::env(REPORTS)/9_route.drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

write_db $::env(STAGE_OUT)
