# ----------------------------------------------------------------------------
# quad_bad_gate.tcl : faults that the placed-partition gate must reject
# ----------------------------------------------------------------------------

# Bank 0 half a grid step off the manufacturing grid and unfixed
set bank [lindex [lsort [lmap instance [$block getInsts] {
    expr {[[$instance getMaster] isBlock] ? $instance : [continue]}
}]] 0]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]

# One cell's supply pin taken off its net
set victim [lindex [$block getInsts] 100]
foreach terminal [$victim getITerms] {
    if {[[$terminal getMTerm] getSigType] eq "POWER"} {
        $terminal disconnect
    }
}

# A constraint on a port that does not exist, and every register left unclocked
set extra [file join $::env(GATE_DIR) bad_case.sdc]
set channel [open $extra w]
puts $channel "set_input_delay 100 -clock clk_core \[get_ports no_such_port\]"
puts $channel "delete_clock \[get_clocks clk_core\]"
close $channel
lappend sdc_files $extra
