# ----------------------------------------------------------------------------
# detail_place.tcl : repair, legalization and placed timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)
set stage [file rootname [file tail $::env(STAGE_OUT)]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Nets longer than the level's PLACE_MAX_WIRE_LENGTH (um, 60 unless the
# level sets it) are buffered here, since the estimate's average layer leaves
# long M2 and M3 wires with far more slew once routed. At 0 no net is
# buffered for its length here, and the repair at global route meets the
# slew on the routed layers.
set max_wire 60
if {[info exists ::env(PLACE_MAX_WIRE_LENGTH)]} {
    set max_wire $::env(PLACE_MAX_WIRE_LENGTH)
}
if {![string is integer -strict $max_wire] || $max_wire < 0} {
    error "PLACE_MAX_WIRE_LENGTH '$max_wire' is not a whole number of um"
}
estimate_parasitics -placement
if {$max_wire > 0} {
    repair_design -max_wire_length $max_wire -verbose
} else {
    repair_design -verbose
}

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Setup is repaired with margin because routing and the tree still take slack
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS)/$stage.summary w]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts $report [format "wns_ps            %.1f" $wns]
puts $report [format "tns_ps            %.1f" $tns]
puts $report [format "cells             %d" $cells]
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "slvt_pct          %.1f" [expr {100.0 * $slvt / $cells}]]

# The quad's one-cycle grant loop runs through the arbiter
set loop [get_cells -quiet u_arbiter/*]
if {[llength $loop]} {
    set path [find_timing_paths -path_delay max -corner slow -through $loop]
    puts $report [format "loop_slack_ps     %.1f" [get_property $path slack]]
    report_checks -path_delay max -corner slow -through $loop -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/$stage.loop.rpt
}
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/$stage.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS)/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/$stage.drv.rpt
report_design_area

# Port and repair buffers join the supply nets
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
