# ----------------------------------------------------------------------------
# clock_tree_late_quad.tcl : one quad clocked 400 ps late
# ----------------------------------------------------------------------------

# The cell that drives u_quad2's clock pin, root gate or trunk repeater,
# takes 400 ps more from its clock input, so that the whole tree of that
# quad arrives late against the others. The driver is found through the
# timing graph, since the net crosses the partition's boundary.
set load [lindex [get_pins -of_objects [get_nets u_quad2/clk_core] -filter "direction == input"] 0]
if {$load eq ""} {
    error "no load inside u_quad2 on clk_core"
}
set driver {}
set edges [[lindex [$load vertices] 0] in_edge_iterator]
while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
    }
}
$edges finish

set clocked {}
if {$driver ne ""} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend clocked $pin
        }
    }
}
if {[llength $clocked] != 1} {
    error "no single clock driver found for u_quad2/clk_core"
}

set arc [lindex [get_timing_edges -from $clocked -to $driver] 0]
foreach edge {rise fall} {
    foreach side {min max} {
        set delay [get_property $arc delay_${side}_$edge]
        set_assigned_delay -cell -$edge -$side -from $clocked -to $driver [expr {$delay + 400}]
    }
}
puts "Case  cell arc [get_full_name $clocked] -> [get_full_name $driver] made 400 ps slower"
