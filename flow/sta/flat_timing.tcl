# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the partition boundaries
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(SIGNOFF_MODE)
set label "$corner/$mode"

proc path_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "no constrained path found ($value)"
    }
}

puts ""
puts [format "%-10s %12s %12s" "Check" "WNS (ps)" "TNS (ps)"]
puts [format "%-10s %12.1f %12.1f" setup $setup_wns $setup_tns]
puts [format "%-10s %12.1f %12.1f" hold $hold_wns $hold_tns]
puts ""

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/hold_endpoints.rpt

# ----------------------------------------------------------------------------
# Partition boundaries
# ----------------------------------------------------------------------------

# Each partition alone, then the hub and quad links as groups of their own
set boundary {}
dict for {partition copies} $instances {
    foreach copy $copies {
        dict set boundary $copy [get_pins $copy/*]
    }
}
set hub_pins {}
set quad_pins {}
foreach copy [expr {[dict exists $instances xbar_hub] ? [dict get $instances xbar_hub] : {}}] {
    lappend hub_pins {*}[dict get $boundary $copy]
}
foreach copy [expr {[dict exists $instances xbar_quad] ? [dict get $instances xbar_quad] : {}}] {
    lappend quad_pins {*}[dict get $boundary $copy]
}

# Endpoints inside each instance: register data pins and memory inputs
set endpoints {}
set memories [get_cells -quiet -hierarchical -filter "is_memory == 1"]
foreach pin [concat [all_registers -data_pins] [get_pins -quiet -of_objects $memories -filter "direction == input"]] {
    set name [get_full_name $pin]
    dict for {copy pins} $boundary {
        if {[string match $copy/* $name]} {
            dict lappend endpoints $copy $pin
        }
    }
}

# Two -through lists can't both match the single top net between the
# partitions, so a link group ends on the endpoints of the far side.
set groups {}
dict for {copy pins} $boundary {
    dict set groups "through $copy" [list -through $pins]
}
set hub_endpoints {}
set quad_endpoints {}
foreach copy [expr {[dict exists $instances xbar_hub] ? [dict get $instances xbar_hub] : {}}] {
    lappend hub_endpoints {*}[dict get $endpoints $copy]
}
foreach copy [expr {[dict exists $instances xbar_quad] ? [dict get $instances xbar_quad] : {}}] {
    lappend quad_endpoints {*}[dict get $endpoints $copy]
}
if {[llength $hub_pins] && [llength $quad_pins]} {
    dict set groups "hub to quads" [list -through $hub_pins -to $quad_endpoints]
    dict set groups "quads to hub" [list -through $quad_pins -to $hub_endpoints]
}

puts [format "%-22s %14s %14s" "Boundary group" "Setup (ps)" "Hold (ps)"]
set boundary_report [open $reports/boundary.rpt w]
close $boundary_report
dict for {name selection} $groups {
    set setup [path_slack {*}$selection -path_delay max]
    set hold [path_slack {*}$selection -path_delay min]
    puts [format "%-22s %14s %14s" $name [expr {$setup eq "" ? "no path" : $setup}] [expr {$hold eq "" ? "no path" : $hold}]]
    if {$setup eq "" || $hold eq ""} {
        verdict 0 "boundary $name" "no constrained path through the boundary"
    }
    report_checks {*}$selection -path_delay min_max -digits 1 >> $reports/boundary.rpt
}
puts ""

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

set text [capture {
    check_setup -verbose
}]
set check_report [open $reports/check_setup.rpt w]
puts $check_report $text
close $check_report
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained
set other_warnings [regexp -all -line {^Warning: } $text]
if {$unconstrained} {
    incr other_warnings -1
}
verdict [expr {$unconstrained == 0}] "unconstrained endpoints" "$unconstrained (list in check_setup.rpt)"
verdict [expr {$other_warnings == 0}] "check_setup" "$other_warnings other warnings"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
verdict [expr {$setup_wns >= 0}] "setup $label" [format "WNS %.1f ps, TNS %.1f ps, %s" $setup_wns $setup_tns $clocks]
verdict [expr {$hold_wns >= 0}] "hold $label" [format "WNS %.1f ps, TNS %.1f ps, %s" $hold_wns $hold_tns $clocks]
puts ""
puts [format "flat timing %s: %s (setup %.1f ps, hold %.1f ps, %s, 5%% OCV)" \
    $label [expr {$failures ? "FAIL" : "PASS"}] $setup_wns $hold_wns $clocks]
exit [expr {$failures ? 1 : 0}]
