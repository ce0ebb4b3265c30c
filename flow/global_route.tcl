# ----------------------------------------------------------------------------
# global_route.tcl : global routing and repair on its parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 30 -verbose {*}$::env(GRT_ARGS) \
    -congestion_report_file $::env(REPORTS)/8_grt.congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Correlation of the estimate to extraction
# ----------------------------------------------------------------------------

# The platform's layer capacitances were correlated on other designs. In a
# level whose congested wires couple more, extraction reads higher, and the
# repairs below would leave misses for the repair after routing. The level's
# GRT_CAP_SCALE multiplies every wire capacitance of the estimate from here
# on (repairs and reports of this stage); 1.0 keeps the platform's values.
set cap_scale $::env(GRT_CAP_SCALE)
if {![string is double -strict $cap_scale] || $cap_scale < 1.0 || $cap_scale > 1.5} {
    error "GRT_CAP_SCALE '$cap_scale' is not a number from 1.0 to 1.5"
}
if {$cap_scale != 1.0} {
    set rc_file [open $::env(SET_RC_TCL)]
    set scaled 0
    foreach line [split [read $rc_file] "\n"] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} { continue }
        if {[regexp -- {-capacitance\s+([0-9.Ee+-]+)} $line -> cap]} {
            set new_cap [format %.6g [expr {$cap * $cap_scale}]]
            regsub -- {-capacitance\s+[0-9.Ee+-]+} $line "-capacitance $new_cap" line
            incr scaled
        }
        eval $line
    }
    close $rc_file
    if {$scaled == 0} {
        error "GRT_CAP_SCALE: no capacitance found in $::env(SET_RC_TCL)"
    }
    puts "GRT_CAP_SCALE $cap_scale applied to $scaled capacitance values"
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets longer than the level's GRT_MAX_WIRE_LENGTH (um, 0 for none) are
# buffered for their length in the first repair. Long nets extract well
# above this estimate, and the repair after routing cannot move a driver.
set max_wire 0
if {[info exists ::env(GRT_MAX_WIRE_LENGTH)]} {
    set max_wire $::env(GRT_MAX_WIRE_LENGTH)
}
if {![string is integer -strict $max_wire] || $max_wire < 0} {
    error "GRT_MAX_WIRE_LENGTH '$max_wire' is not a whole number of um"
}

set_placement_padding -global -left 1 -right 1
if {$max_wire > 0} {
    repair_design -max_wire_length $max_wire -verbose
} else {
    repair_design -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GRT_ARGS) -congestion_report_file $::env(REPORTS)/8_grt.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose

# Setup repair takes buffers out of long nets again, so the electrical
# repair runs once more before the cells are legalized.
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GRT_ARGS) -congestion_report_file $::env(REPORTS)/8_grt.repair_timing.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS)/8_grt.summary w]
puts $report [format "wns_ps            %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns_ps            %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps       %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/8_grt.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/8_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/8_grt.drv.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT)
