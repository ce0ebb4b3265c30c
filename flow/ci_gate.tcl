# ----------------------------------------------------------------------------
# ci_gate.tcl : constraints, macros and supplies of a placed partition
# ----------------------------------------------------------------------------

source $::env(LEVEL_VARS)
source $::env(PLATFORM_TCL)
set_thread_count 4

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set failures 0

# A bad case under tests/cases damages the design and its constraints
set sdc_files [list $::env(SDC_FILE)]
if {[info exists ::env(GATE_CASE)]} {
    source $::env(GATE_CASE)
}

proc verdict {ok item detail} {
    global failures
    puts [format "%-5s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# A pattern that matches nothing is reported as a warning by the reader, so
# the SDC is read with the warnings counted. One mode per session.
set mode $::env(SIGNOFF_MODE)
set log [file join $::env(GATE_DIR) sdc_$mode.log]
sta::redirect_file_begin $log
foreach sdc $sdc_files {
    read_sdc $sdc
}
sta::redirect_file_end
set channel [open $log]
set text [read $channel]
close $channel
set unmatched [regexp -all -line {^\[?WARNING.*(not found|matched no|no objects)} $text]
verdict [expr {$unmatched == 0}] "sdc_matches/$mode" "$unmatched patterns match nothing ($log)"

set report [file join $::env(GATE_DIR) check_$mode.log]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
sta::redirect_file_end
set channel [open $report]
set text [read $channel]
close $channel
set findings [regexp -all -line {^\S} $text]
verdict [expr {$findings == 0}] "constrained/$mode" "$findings lines from check_setup ($report)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
verdict [expr {[llength $macros] > 0}] "macros/found" "[llength $macros] macros"
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    verdict [expr {$inside && $on_grid && $fixed && $overlaps == 0}] "macro/$name" \
        "inside $inside, on grid $on_grid, fixed $fixed, overlaps $overlaps"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach instance [$block getInsts] {
    foreach terminal [$instance getITerms] {
        set type [[$terminal getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$terminal getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
verdict [expr {$open_pins == 0}] "supply/pins" "$open_pins supply pins on no net"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} result]}]
    verdict $ok "supply/$net" "check_power_grid"
}

if {$failures > 0} {
    puts "ci gate: $failures checks failed"
    exit 1
}
puts "ci gate: all checks passed"
