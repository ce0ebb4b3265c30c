# ----------------------------------------------------------------------------
# tap.tcl : well taps and row end caps
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# Taps every 25 um keep every cell within the kit's 30 um of a tap.
place_endcaps -left_edge $::env(TAP_CELL_NAME) -right_edge $::env(TAP_CELL_NAME)
place_tapcells -master $::env(TAP_CELL_NAME) -distance 25
global_connect

write_db $::env(STAGE_OUT)
