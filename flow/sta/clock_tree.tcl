# ----------------------------------------------------------------------------
# clock_tree.tcl : clk_core insertion and skew through the hierarchy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(SIGNOFF_MODE)
set label "$corner/$mode"

# Limits of the specification, then the planned split
set clock_name    clk_core
set max_insertion 595.0
set max_skew      100.0
set top_budget    220.0
set top_skew      40.0
set leaf_budget   300.0
set leaf_skew     60.0

if {!$propagated} {
    error "the clock tree is measured with propagated clocks only"
}
if {![llength [get_clocks -quiet $clock_name]]} {
    error "the SDC creates no clock $clock_name"
}

# Rising-edge arrival midway between the early and late derated figures,
# which is the tree's own delay and the same measure as the SDC's mean
# arrival. Empty where the clock does not arrive.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc slew {pin} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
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
# Clock network
# ----------------------------------------------------------------------------

# The tree is traced from the port through wires and combinational arcs
# (buffers, inverters, gates and muxes). A pin that carries timing checks or
# a clock-to-output arc and passes the clock no further is a sink, so every
# register and SRAM clock pin counts, the register-file write clocks too.
set port_pin [sta::get_port_pin [get_ports $clock_name]]
set tree_pins [dict create [get_full_name $port_pin] $port_pin]
set sinks {}
set sink_names {}
set queue [list $port_pin]
while {[llength $queue]} {
    set next {}
    foreach pin $queue {
        set onward 0
        set checked 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role in {wire combinational}} {
                    set load [$edge to_pin]
                    if {$role eq "combinational"} {
                        set onward 1
                    }
                    if {![dict exists $tree_pins [get_full_name $load]]} {
                        dict set tree_pins [get_full_name $load] $load
                        lappend next $load
                    }
                } elseif {$role in {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}} {
                    set checked 1
                }
            }
            $edges finish
        }
        if {$checked && !$onward} {
            lappend sinks $pin
            dict set sink_names [get_full_name $pin] 1
        }
    }
    set queue $next
}

# Every register that the SDC clocks by clk_core must be among the sinks
set missing {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![dict exists $sink_names [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}

# Level of a pin: the partition instance that holds it, or the top
set copies {}
dict for {partition names} $instances {
    lappend copies {*}$names
}
proc level_of {name} {
    global copies top
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return $top
}

set arrivals {}
set unreached {}
set slowest ""
set fastest ""
set sink_report [open $reports/clock_sinks.rpt w]
puts $sink_report [format "%-10s %10s %10s  %s" Level "Arrival" "Slew" Pin]
foreach pin $sinks {
    set name [get_full_name $pin]
    set level [level_of $name]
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
    puts $sink_report [format "%-10s %10.1f %10s  %s" $level $time [figure [slew $pin]] $name]
}
close $sink_report

# ----------------------------------------------------------------------------
# Arrival by level
# ----------------------------------------------------------------------------

puts ""
puts "Arrival at the sinks of $clock_name ($label, ps from the clock source)"
puts ""
puts [format "%-10s %8s %10s %10s %10s" Level Sinks Min Max Skew]
set everything {}
foreach level [concat [list $top] $copies] {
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
}
puts ""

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
puts "The split is the plan's and is reported only. The verdict below holds"
puts "the totals to the specification."
puts ""

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every tree pin is held to its tightest limit, which report_check_types
# takes from the SDC (set_max_transition, with -clock_path where given) and
# from Liberty.
set text [capture {
    report_check_types -max_slew -violators
}]
# Names are compared without escape characters, which the report and
# get_full_name may place differently.
set plain_names {}
dict for {name pin} $tree_pins {
    dict set plain_names [string map {\\ ""} $name] 1
}
set over {}
set violations 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
        continue
    }
    incr violations
    if {[dict exists $plain_names [string map {\\ ""} $name]]} {
        lappend over [list $name $limit $value]
    }
}
if {$violations != [regexp -all {\(VIOLATED\)} $text]} {
    error "report_check_types gave slew lines that were not understood"
}

set worst_slew {}
set pin_report [open $reports/clock_pins.rpt w]
puts $pin_report [format "%-10s %10s %10s  %s" Level "Arrival" "Slew" Pin]
dict for {name pin} $tree_pins {
    set value [slew $pin]
    set level [level_of $name]
    if {$value ne "" && (![dict exists $worst_slew $level] || $value > [lindex [dict get $worst_slew $level] 0])} {
        dict set worst_slew $level [list $value $name]
    }
    puts $pin_report [format "%-10s %10s %10s  %s" $level [figure [arrival $pin]] [figure $value] $name]
}
close $pin_report
puts [format "%-10s %10s  %s" Level "Max slew" "Pin"]
foreach level [concat [list $top] $copies] {
    if {[dict exists $worst_slew $level]} {
        puts [format "%-10s %10.1f  %s" $level {*}[dict get $worst_slew $level]]
    }
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [spread $everything] low high skew
verdict [expr {[llength $sinks] > 0 && ![llength $missing]}] "clock sinks traced" \
    "[llength $sinks] sinks, [llength $missing] registers of $clock_name not among them[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
verdict [expr {![llength $unreached]}] "clock sinks reached" \
    "[llength $everything] of [llength $sinks][expr {[llength $unreached] ? ", first without arrival [lindex $unreached 0]" : ""}]"
verdict [expr {$high ne "" && $high <= $max_insertion}] "clock insertion $label" \
    "max [figure $high] ps, min [figure $low] ps, limit $max_insertion ps"
verdict [expr {$skew ne "" && $skew <= $max_skew}] "clock skew $label" "[figure $skew] ps, limit $max_skew ps"
set first_over [lindex [lsort -real -decreasing -index 2 $over] 0]
verdict [expr {![llength $over]}] "clock slew $label" [expr {[llength $over] \
    ? "[llength $over] of [dict size $tree_pins] tree pins over their limit, worst [lindex $first_over 0] at [lindex $first_over 2] ps (limit [lindex $first_over 1] ps)" \
    : "[dict size $tree_pins] tree pins within their limits"}]
puts ""
puts [format "clock tree %s: %s (insertion %s ps, skew %s ps)" \
    $label [expr {$failures ? "FAIL" : "PASS"}] [figure $high] [figure $skew]]
exit [expr {$failures ? 1 : 0}]
