# ----------------------------------------------------------------------------
# checks_channel_case.tcl : widened channels for the channel width check
# ----------------------------------------------------------------------------

# Applied by channel_width.tcl through CHECK_CASE to the top's database; both
# channels below must fail.

proc shift {inst dx dy} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
}

set hub   ""
set south ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "xbar_hub"} {
        set hub $inst
    } elseif {$master eq "xbar_quad" && ($south eq "" || [[$inst getBBox] yMin] < [[$south getBBox] yMin])} {
        set south $inst
    }
}

# Hub 3 um west, so the hub channel is about 13 um
shift $hub -3000 0

# South quad 2 um south, so its gap to the next quad is about 14 um
shift $south 0 -2000
