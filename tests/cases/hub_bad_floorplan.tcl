# ----------------------------------------------------------------------------
# hub_bad_floorplan.tcl : floorplan faults for the floorplan check
# ----------------------------------------------------------------------------

# Applied by check_floorplan.tcl through CHECK_CASE to the placed hub; every
# fault below must make the check fail.

# Schedule table turned upside down
set table [$block findInst u_schedule0/u_table/u_mem]
$table setPlacementStatus PLACED
$table setOrient R180

# Engine pin moved to the east edge
set port [$block findBTerm eng_det0_rd0_req_valid]
foreach pin [$port getBPins] {
    set die [$block getDieArea]
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] $y0 [$die xMax] $y1
    }
}

# Starting utilization planned at the quad's figure
dict set targets xbar_hub utilization 0.48
