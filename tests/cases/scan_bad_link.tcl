# ----------------------------------------------------------------------------
# scan_bad_link.tcl : two broken scan links in a netlist copy
# ----------------------------------------------------------------------------

# Usage: tclsh scan_bad_link.tcl NETLIST_IN NETLIST_OUT SCAN_CHAINS
# On the first chain of the list, the flop at position 2 takes its scan input
# from position 0, so the chain is one flop short. On the second chain, the
# flop at position 1 has its scan input tied low.

lassign $argv netlist_in netlist_out chain_file

set channel [open $chain_file]
set chains {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*#} $line] || [llength $line] < 3} {
        continue
    }
    lassign [split [string trim $line]] chain position instance
    dict set chains $chain $position [string map {\\ {}} $instance]
}
close $channel
if {[dict size $chains] < 2} {
    error "the case needs two chains in $chain_file"
}

set channel [open $netlist_in]
set text [read $channel]
close $channel

# Start and end of an instance's connection list
proc instance_span {name} {
    global text
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        error "instance $name not found"
    }
    return [list $start [string first ");" $text $start]]
}

proc connect_scan_input {name net} {
    global text
    lassign [instance_span $name] start end
    set block [string range $text $start $end]
    if {![regsub {\.SI\([^)]*\)} $block ".SI($net)" block]} {
        error "instance $name has no SI pin"
    }
    set text [string replace $text $start $end $block]
}

lassign [lsort -integer [dict keys $chains]] first second

# One flop short
lassign [instance_span [dict get $chains $first 0]] start end
if {![regexp {\.QN\(([^)]*)\)} [string range $text $start $end] -> skipped_net]} {
    error "no QN net on chain $first position 0"
}
connect_scan_input [dict get $chains $first 2] $skipped_net

# Open link
connect_scan_input [dict get $chains $second 1] "1'b0"

set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
puts "scan_bad_link: chain $first skips position 1, chain $second has its link to position 1 tied low"
