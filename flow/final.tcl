# ----------------------------------------------------------------------------
# final.tcl : hand-off database, netlist, parasitics and timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)
set final [file rootname $::env(STAGE_OUT)]

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Database and DEF are written ahead of extraction, which drops the router's
# patches.
write_db $::env(STAGE_OUT)
write_def $final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final.v
write_sdc -no_timestamp $final.sdc

# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}

set report [open $::env(REPORTS)/6_final.summary w]
puts $report [format "wns_ps            %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns_ps            %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps       %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Mean clock arrival at the registers, slow corner: the top pads its own
# registers and balances the partitions' root branches by this figure.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $report [format "clock_min_ps      %.1f" [lindex $arrivals 0]]
puts $report [format "clock_mean_ps     %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $report [format "clock_max_ps      %.1f" [lindex $arrivals end]]
set loop [get_cells -quiet u_arbiter/*]
if {[llength $loop]} {
    set path [find_timing_paths -path_delay max -corner slow -through $loop]
    puts $report [format "loop_slack_ps     %.1f" [get_property $path slack]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/6_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/6_final.drv.rpt
report_clock_skew -digits 1 > $::env(REPORTS)/6_final.skew.rpt
