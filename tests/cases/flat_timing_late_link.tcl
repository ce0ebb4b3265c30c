# ----------------------------------------------------------------------------
# flat_timing_late_link.tcl : one hub-to-quad link wire made slow
# ----------------------------------------------------------------------------

# The wire into u_quad0's requester 0 valid gets 1,200 ps, on a link path
# from the hub to the quad. Its driver is found through the timing graph,
# since the net crosses the boundaries. It is the hub's output cell, or a
# repeater of the top where the top buffers the link.
set load [lindex [get_pins -of_objects [get_nets {u_quad0/req_valid[0]}] -filter "direction == input"] 0]
if {$load eq ""} {
    error "no load inside u_quad0 on req_valid\[0\]"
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
if {$driver eq ""} {
    error "no driver found for u_quad0/req_valid\[0\]"
}

set_assigned_delay -net -from $driver -to $load 1200
puts "Case  wire [get_full_name $driver] -> [get_full_name $load] set to 1200 ps"
