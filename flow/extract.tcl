# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
