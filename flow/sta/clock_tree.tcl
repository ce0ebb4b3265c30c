# ----------------------------------------------------------------------------
# clock_tree.tcl : clk_core insertion and skew through the hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set clock_name   clk_core
set max_insertion 595.0
set max_skew     100.0
set top_budget   220.0
set top_skew     40.0
set leaf_budget  300.0
set leaf_skew    60.0

if {!$propagated} {
    error "the clock tree is measured with propagated clocks only"
}
set clock [get_clocks $clock_name]

# Rising-edge arrival midway between the early and late derated figures,
# which is the nominal tree delay; empty where the clock does not arrive.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    if {![llength $values]} {
        return {"" "" ""}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}]]
}

proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and every clock pin of a memory macro that the clock
# reaches (the register-file write clock is not a register clock to sta).
set sinks [all_registers -clock $clock_name -clock_pins]
set memories [get_cells -quiet -hierarchical -filter "is_memory == 1"]
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] >= 0} {
        lappend sinks $pin
    }
}

# Level of each sink: the partition instance that holds it, or the top
set copies {}
dict for {partition names} $instances {
    lappend copies {*}$names
}
set levels [concat [list $::env(STA_TOP)] $copies]
set arrivals {}
set unreached {}
set slowest ""
set fastest ""
set sink_report [open $reports/clock_sinks.rpt w]
puts $sink_report [format "%-10s %10s %10s  %s" Level "Arrival" "Slew" Pin]
foreach pin $sinks {
    set name [get_full_name $pin]
    set level $::env(STA_TOP)
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            set level $copy
        }
    }
    set time [arrival $pin]
    if {$time eq ""} {
        lappend unreached $name
        continue
    }
    dict lappend arrivals $level $time
    if {$slowest eq "" || $time > [lindex $slowest 0]} {
        set slowest [list $time $name]
    }
    if {$fastest eq "" || $time < [lindex $fastest 0]} {
        set fastest [list $time $name]
    }
    puts $sink_report [format "%-10s %10.1f %10.1f  %s" $level $time [get_property $pin slew_max_rise] $name]
}
close $sink_report

# ----------------------------------------------------------------------------
# Arrival by level
# ----------------------------------------------------------------------------

puts ""
puts "Arrival at the sinks of $clock_name ($corner corner, ps from the $clock_name port)"
puts ""
puts [format "%-10s %8s %10s %10s %10s" Level Sinks Min Max Skew]
set everything {}
foreach level $levels {
    set values [expr {[dict exists $arrivals $level] ? [dict get $arrivals $level] : {}}]
    lappend everything {*}$values
    lassign [spread $values] low high skew
    puts [format "%-10s %8d %10s %10s %10s" $level [llength $values] [figure $low] [figure $high] [figure $skew]]
}
lassign [spread $everything] low high skew
puts [format "%-10s %8d %10s %10s %10s" all [llength $everything] [figure $low] [figure $high] [figure $skew]]
puts ""
if {$slowest ne ""} {
    puts [format "Latest sink   %8.1f ps  %s" {*}$slowest]
    puts [format "Earliest sink %8.1f ps  %s" {*}$fastest]
    puts ""
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts [format "%-40s %10s" "Clock gate output" "Arrival"]
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == output"] {
    puts [format "%-40s %10s" [get_full_name $pin] [figure [arrival $pin]]]
}
puts ""

# ----------------------------------------------------------------------------
# Budget split
# ----------------------------------------------------------------------------

# A partition's clock pin is a hierarchical pin with no timing node of its
# own, so its arrival is read at the first cells inside, where the wire
# from the pin is a few um at most.
set entries {}
foreach copy $copies {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/$clock_name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set time [arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
    }
    dict set entries $copy [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

proc budget_line {part value budget} {
    set status [expr {$value eq "" ? "not measured" : ($value <= $budget ? "within" : "over")}]
    puts [format "%-34s %10s %8.0f  %s" $part [figure $value] $budget $status]
}

puts [format "%-34s %10s %8s  %s" "Part" "Figure" "Budget" "Status"]
set entry_times {}
foreach copy $copies {
    set entry [dict get $entries $copy]
    budget_line "port to $copy/$clock_name" $entry $top_budget
    if {$entry ne ""} {
        lappend entry_times $entry
    }
}
budget_line "skew at the partition pins" [lindex [spread $entry_times] 2] $top_skew
foreach copy $copies {
    set entry [dict get $entries $copy]
    set values [expr {[dict exists $arrivals $copy] ? [dict get $arrivals $copy] : {}}]
    lassign [spread $values] low high skew
    budget_line "$copy pin to leaves" [expr {$entry eq "" || $high eq "" ? "" : $high - $entry}] $leaf_budget
    budget_line "$copy leaf skew" $skew $leaf_skew
}
puts ""
puts "The split above is the plan's and is reported only. The verdict holds the"
puts "totals to the requirement. The SDC sets no clock-path transition limit, so"
puts "clock slew is not judged here (sink slews are listed in clock_sinks.rpt)."
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [spread $everything] low high skew
verdict [expr {[llength $everything] > 0}] "clock sinks reached" "[llength $everything] of [expr {[llength $everything] + [llength $unreached]}]"
verdict [expr {![llength $unreached]}] "clock sinks unreached" \
    "[llength $unreached][expr {[llength $unreached] ? ", first [lindex $unreached 0]" : ""}]"
verdict [expr {$high ne "" && $high <= $max_insertion}] "clock insertion $corner" "max [figure $high] ps, min [figure $low] ps, limit $max_insertion ps"
verdict [expr {$skew ne "" && $skew <= $max_skew}] "clock skew $corner" "[figure $skew] ps, limit $max_skew ps"
puts ""
puts [format "clock tree %s: %s (insertion %s ps, skew %s ps)" \
    $corner [expr {$failures ? "FAIL" : "PASS"}] [figure $high] [figure $skew]]
exit [expr {$failures ? 1 : 0}]
