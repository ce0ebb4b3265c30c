# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the partition boundaries
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(SIGNOFF_MODE)
set label "$corner/$mode"

# Items of table for every copy of a partition
proc gather {partition table} {
    global instances
    set found {}
    if {[dict exists $instances $partition]} {
        foreach copy [dict get $instances $partition] {
            if {[dict exists $table $copy]} {
                lappend found {*}[dict get $table $copy]
            }
        }
    }
    return $found
}

# Worst slack and the sum of negative slacks over the endpoints of the
# selected paths; both empty where no path is found.
proc slack_figures {side selection} {
    set ends [find_timing_paths {*}$selection -path_delay $side -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
        set ends [find_timing_paths {*}$selection -path_delay $side -sort_by_slack -group_path_count 1]
    }
    if {![llength $ends]} {
        return {"" ""}
    }
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

proc figure {value} {
    if {$value eq ""} {
        return "no path"
    }
    return [format %.1f $value]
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

puts [format "%-6s %10s  %s" Check "Slack" "Startpoint -> endpoint"]
foreach {check side} {setup max hold min} {
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2] {
        puts [format "%-6s %10.1f  %s -> %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
puts ""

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
set hub_pins [gather xbar_hub $boundary]
set quad_pins [gather xbar_quad $boundary]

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
if {[llength $hub_pins] && [llength $quad_pins]} {
    dict set groups "hub to quads" [list -through $hub_pins -to [gather xbar_quad $endpoints]]
    dict set groups "quads to hub" [list -through $quad_pins -to [gather xbar_hub $endpoints]]
}

puts [format "%-16s %12s %12s %12s %12s" "Boundary" "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
set boundary_results {}
file delete -force $reports/boundary.rpt
dict for {name selection} $groups {
    lassign [slack_figures max $selection] setup_worst setup_total
    lassign [slack_figures min $selection] hold_worst hold_total
    puts [format "%-16s %12s %12s %12s %12s" $name [figure $setup_worst] [figure $setup_total] \
        [figure $hold_worst] [figure $hold_total]]
    dict set boundary_results $name [list $setup_worst $setup_total $hold_worst $hold_total]
    report_checks {*}$selection -path_delay min_max -digits 1 >> $reports/boundary.rpt
}
puts ""

# A group without any constrained path means a boundary that the SDC or the
# link left untimed.
dict for {name figures} $boundary_results {
    lassign $figures setup_worst setup_total hold_worst hold_total
    set timed [expr {$setup_worst ne "" && $hold_worst ne ""}]
    set ok [expr {$timed && $setup_worst >= 0 && $hold_worst >= 0}]
    verdict $ok "boundary $name" [expr {$timed \
        ? "setup [figure $setup_worst] ps (TNS [figure $setup_total]), hold [figure $hold_worst] ps (TNS [figure $hold_total])" \
        : "no constrained path through the boundary"}]
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

set text [capture {
    check_setup -verbose
}]
write_report check_setup.rpt $text

# The gate SE pins freed for shift have no arrival and are left out here
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> listed
set unconstrained {}
set parsed 0
set section ""
foreach line [split $text \n] {
    if {[string match Warning:* $line]} {
        set section $line
    } elseif {[string match "*unconstrained endpoint*" $section] && [string trim $line] ne ""} {
        set name [string trim $line]
        incr parsed
        if {$name ni $freed_pins} {
            lappend unconstrained $name
        }
    }
}
if {$parsed != $listed} {
    error "check_setup listed $parsed of $listed unconstrained endpoints"
}
set other_warnings [regexp -all -line {^Warning: } $text]
if {$listed} {
    incr other_warnings -1
}
verdict [expr {![llength $unconstrained]}] "unconstrained endpoints" \
    "[llength $unconstrained] of $listed listed, less [llength $freed_pins] freed gate SE pins (check_setup.rpt)"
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
