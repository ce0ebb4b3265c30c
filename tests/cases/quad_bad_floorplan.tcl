# ----------------------------------------------------------------------------
# quad_bad_floorplan.tcl : floorplan faults for the floorplan check
# ----------------------------------------------------------------------------

# Applied by check_floorplan.tcl through CHECK_CASE to the placed quad; every
# fault below must make the check fail.

# Bank turned on its side
set bank [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_bank0*u_mem] 0]
[$block findInst $bank] setPlacementStatus PLACED
[$block findInst $bank] setOrient R90

# Link pin moved to the north edge on M5
set port [$block findBTerm {credit[0]}]
foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        odb::dbBox_destroy $box
    }
    set die [$block getDieArea]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] \
        [expr {[$die xMax] / 2}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
}

# Cell pushed into the halo of bank 1
set cell [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_return/*] 0]
set keep [[$block findInst [regsub u_bank0 $bank u_bank1]] getBBox]
[$block findInst $cell] setLocation [expr {[$keep xMin] - 500}] [$keep yMin]

# Signal routing allowed on M7
set ::env(MAX_ROUTING_LAYER) M7
