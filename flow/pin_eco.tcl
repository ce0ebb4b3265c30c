# ----------------------------------------------------------------------------
# pin_eco.tcl : partition input pins fed from nearer their source
# ----------------------------------------------------------------------------
# A scripted ECO on the repaired, routed top, ahead of the final stage.
#
# The top is timed on the partitions' Liberty views. A view's setup value
# at an input pin folds the partition's own data path and clock latency into
# one number, and carries none of the 5% on-chip variation derate that the
# SDC applies to every cell and wire; flat timing applies it inside the
# partition too. A top path into such a pin therefore needs more slack in
# the flow than the flow asks for, about 5% of the partition's path from
# its clock port to the register behind the pin.
#
# The repair after routing only sizes and buffers the nets that it finds
# short. A top net that reaches its partition pin by a detour through other
# loads keeps that detour. This stage takes each pin named in PIN_ECO_PINS,
# walks back through the chain of buffers that drives it to the first net
# that is not driven by a buffer, and picks the net of that chain nearest to
# the source that has a pin within PIN_ECO_REACH_UM of the partition pin
# (Manhattan distance). A new buffer beside that net's nearest pin then
# drives the partition pin alone. The pin's old net keeps its other loads.
# Only the new buffer is placed; the changed nets are routed again.
#
# The same derate is missing from hold: flat timing reads hold at a
# partition's input about 12 ps worse than the view does (ing_wr_data into
# the hub's skid flops: +11.8 ps on the view, -0.6 ps flat at fast/shift).
# For every input pin of the instances named in PIN_ECO_HOLD_INSTANCES whose
# hold slack on the view (fast corner) lies below PIN_ECO_HOLD_MARGIN_PS,
# the stage adds delay: where the pin's setup slack is at least
# PIN_ECO_HOLD_SETUP_PS, one BUFx2_ASAP7_75t_R beside the pin drives the pin
# alone; where it is less, the buffer that drives the pin, if it is an LVT
# or SLVT buffer, is swapped in place for its RVT twin, which keeps its pin
# shapes and wires.
#
# Environment: STAGE_IN (9_eco.odb), STAGE_OUT, ECO_SPEF (the extraction of
# STAGE_IN, from extract.tcl in a session of its own), REPORTS,
# PIN_ECO_PINS (instance/pin names), PIN_ECO_REACH_UM (default 80),
# PIN_ECO_MARGIN_PS (default 60: the slack that each pin must have after
# the ECO, read on an extraction of the written database, at the slow
# corner; the stage fails below it, and leaves no STAGE_OUT),
# PIN_ECO_HOLD_INSTANCES (partition instances, may be empty),
# PIN_ECO_HOLD_MARGIN_PS (default 15), PIN_ECO_HOLD_SETUP_PS (default 150).
# The stage also fails when a pin that got a buffer stays below the hold
# margin, or when any pin that it changed ends with a setup or hold miss.
# The summary (pin_eco.summary) lists each pin, the chain, the tap and the
# slacks before and after.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

set reach_um 80
if {[info exists ::env(PIN_ECO_REACH_UM)]} {
    set reach_um $::env(PIN_ECO_REACH_UM)
}
set margin_ps 60
if {[info exists ::env(PIN_ECO_MARGIN_PS)]} {
    set margin_ps $::env(PIN_ECO_MARGIN_PS)
}
set hold_instances {}
if {[info exists ::env(PIN_ECO_HOLD_INSTANCES)]} {
    set hold_instances $::env(PIN_ECO_HOLD_INSTANCES)
}
set hold_margin_ps 15
if {[info exists ::env(PIN_ECO_HOLD_MARGIN_PS)]} {
    set hold_margin_ps $::env(PIN_ECO_HOLD_MARGIN_PS)
}
set hold_setup_ps 150
if {[info exists ::env(PIN_ECO_HOLD_SETUP_PS)]} {
    set hold_setup_ps $::env(PIN_ECO_HOLD_SETUP_PS)
}
foreach {name value} [list PIN_ECO_REACH_UM $reach_um PIN_ECO_MARGIN_PS $margin_ps \
        PIN_ECO_HOLD_MARGIN_PS $hold_margin_ps PIN_ECO_HOLD_SETUP_PS $hold_setup_ps] {
    if {![string is double -strict $value] || $value <= 0} {
        error "$name must be a positive number, not '$value'"
    }
}
if {![info exists ::env(PIN_ECO_PINS)] || [llength $::env(PIN_ECO_PINS)] == 0} {
    error "PIN_ECO_PINS names no pin"
}
set buffer_master_name BUFx12f_ASAP7_75t_SL
set buffer_master [[ord::get_db] findMaster $buffer_master_name]
if {$buffer_master eq "NULL"} {
    error "no master $buffer_master_name"
}
set hold_master_name BUFx2_ASAP7_75t_R
set hold_master [[ord::get_db] findMaster $hold_master_name]
if {$hold_master eq "NULL"} {
    error "no master $hold_master_name"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Setup slack (ps) at a pin at the slow corner, and hold slack at the fast
proc pin_slacks {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        error "pin $pin_name not found in the timing graph"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" || $hold eq ""} {
        error "pin $pin_name is not timed"
    }
    return [list $setup $hold]
}

proc slack_line {label} {
    return [format "%-8s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# A single-input buffer: one signal input A, one output Y, a BUF master
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {![string match "BUF*" [$master getName]]} {
        return 0
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x $y]
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set report [open $::env(REPORTS)/pin_eco.summary w]
puts $report [slack_line before]
puts $report [format "reach %.1f um, margin %.1f ps, buffer %s" $reach_um $margin_ps $buffer_master_name]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps {}
foreach pin_name $::env(PIN_ECO_PINS) {
    lassign [split $pin_name /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set target [$inst findITerm $mterm_name]
    if {$target eq "NULL" || ![$target isInputSignal]} {
        error "$pin_name is not an input pin"
    }
    set net [$target getNet]
    if {$net eq "NULL"} {
        error "$pin_name is not connected"
    }
    lassign [pin_slacks $pin_name] setup hold
    puts $report [format "%s: before setup %.1f ps, hold %.1f ps" $pin_name $setup $hold]

    # The chain from the pin back to the first net not driven by a buffer
    set chain [list $net]
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        if {$net eq "NULL" || [lsearch -exact $chain $net] >= 0} {
            break
        }
        lappend chain $net
    }

    # The net nearest the source with a pin within reach of the target
    set target_xy [iterm_xy $target]
    set tap_net NULL
    foreach net [lreverse $chain] {
        set best ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $target} {
                continue
            }
            set distance [manhattan [iterm_xy $iterm] $target_xy]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $iterm]
            }
        }
        set driver [driver_iterm $net]
        puts $report [format "  chain net %-24s driver %-28s nearest pin %s" [$net getName] \
            [expr {$driver eq "NULL" ? "(port)" : [[$driver getInst] getName]}] \
            [expr {$best eq "" ? "none" : [format "%.1f um" [expr {[lindex $best 0] / double($dbu)}]]}]]
        if {$tap_net eq "NULL" && $best ne "" && [lindex $best 0] <= $reach_um * $dbu} {
            set tap_net $net
            set tap_iterm [lindex $best 1]
        }
    }
    if {$tap_net eq "NULL"} {
        error "$pin_name: no net of its buffer chain has a pin within $reach_um um"
    }
    if {$tap_net eq [$target getNet]} {
        puts $report "  the pin's own net is the nearest within reach; nothing to do"
        continue
    }
    dict set taps $pin_name [list $target $tap_net $tap_iterm]
    puts $report [format "  tap on %s beside %s/%s" [$tap_net getName] \
        [[$tap_iterm getInst] getName] [[$tap_iterm getMTerm] getName]]
}

# ----------------------------------------------------------------------------
# Hold at partition pins
# ----------------------------------------------------------------------------

set hold_buffers {}
set swaps {}
puts $report [format "hold: instances {%s}, margin %.1f ps, buffer where setup is at least %.1f ps" \
    $hold_instances $hold_margin_ps $hold_setup_ps]
foreach inst_name $hold_instances {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set pin_name $inst_name/[[$iterm getMTerm] getName]
        if {[dict exists $taps $pin_name]} {
            continue
        }
        lassign [pin_slacks $pin_name] setup hold
        if {$hold >= $hold_margin_ps} {
            continue
        }
        if {$setup >= $hold_setup_ps} {
            dict set hold_buffers $pin_name [list $iterm $setup $hold]
            continue
        }
        set driver [driver_iterm $net]
        set swapped ""
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]
                && [regexp {^(.*_ASAP7_75t_)(L|SL)$} [[[$driver getInst] getMaster] getName] -> stem]} {
            set twin [[ord::get_db] findMaster ${stem}R]
            if {$twin ne "NULL"} {
                set swapped [list [$driver getInst] [[[$driver getInst] getMaster] getName] ${stem}R]
            }
        }
        if {$swapped eq ""} {
            puts $report [format "%s: hold %.1f ps, setup %.1f ps: no buffer to swap, left as it is" \
                $pin_name $hold $setup]
            continue
        }
        dict set swaps $pin_name [concat [list $setup $hold] $swapped]
    }
}
dict for {pin_name entry} $hold_buffers {
    lassign $entry iterm setup hold
    puts $report [format "%s: hold %.1f ps, setup %.1f ps: buffer" $pin_name $hold $setup]
}
dict for {pin_name entry} $swaps {
    lassign $entry setup hold driver from to
    puts $report [format "%s: hold %.1f ps, setup %.1f ps: %s from %s to %s" $pin_name $hold $setup \
        [$driver getName] $from $to]
}
puts $report [format "hold: %d pins buffered, %d drivers swapped" [dict size $hold_buffers] [dict size $swaps]]

if {[dict size $taps] == 0 && [dict size $hold_buffers] == 0 && [dict size $swaps] == 0} {
    puts $report "no pin to feed; the database is copied as it is"
    close $report
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file mtime $::env(STAGE_OUT) [clock seconds]
    exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
set index 0
set rerouted {}
dict for {pin_name entry} $taps {
    lassign $entry target tap_net tap_iterm
    incr index
    set name pin_eco_buffer_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set fed [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $fed eq "NULL"} {
        error "$name exists already"
    }
    lassign [iterm_xy $tap_iterm] x y
    set width [$buffer_master getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $site_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set old_net [$target getNet]
    $target disconnect
    $target connect $fed
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $fed
    foreach net [list $old_net $tap_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] $net
    }
    dict set rerouted [$fed getName] $fed
    puts $report [format "%s: buffer %s at (%.2f, %.2f) um drives it from %s" $pin_name $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$tap_net getName]]
}

set index 0
dict for {pin_name entry} $hold_buffers {
    lassign $entry target
    incr index
    set name pin_hold_buffer_$index
    set buffer [odb::dbInst_create $block $hold_master $name]
    set fed [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $fed eq "NULL"} {
        error "$name exists already"
    }
    lassign [iterm_xy $target] x y
    set width [$hold_master getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $site_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set old_net [$target getNet]
    $target disconnect
    $target connect $fed
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $fed
    if {[$old_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_net getWire]
    }
    dict set rerouted [$old_net getName] $old_net
    dict set rerouted [$fed getName] $fed
}
dict for {pin_name entry} $swaps {
    lassign $entry setup hold driver from to
    if {![$driver swapMaster [[ord::get_db] findMaster $to]]} {
        error "[$driver getName]: swap from $from to $to failed"
    }
}

# Only the new buffers may move while they are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/pin_eco.drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
# Written under a temporary name, and given the stage's name only once the
# checks below pass, so that make runs a failed stage again
set partial $::env(STAGE_OUT).partial
write_db $partial

# ----------------------------------------------------------------------------
# After: an extraction of the written database
# ----------------------------------------------------------------------------

set marker_count 0
set drc_file [open $::env(REPORTS)/pin_eco.drc.rpt]
foreach line [split [read $drc_file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
        incr marker_count
    }
}
close $drc_file
puts $report "router markers after the route: $marker_count"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
sta::redirect_string_begin
write_spef $::env(REPORTS)/pin_eco.spef
sta::redirect_string_end
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/pin_eco.spef
}
puts $report [slack_line after]
set short {}
dict for {pin_name entry} $taps {
    lassign [pin_slacks $pin_name] setup hold
    puts $report [format "%s: after setup %.1f ps, hold %.1f ps" $pin_name $setup $hold]
    if {$setup < $margin_ps || $hold < 0} {
        lappend short $pin_name
    }
}
dict for {pin_name entry} $hold_buffers {
    lassign [pin_slacks $pin_name] setup hold
    puts $report [format "%s: after hold %.1f ps, setup %.1f ps (buffer)" $pin_name $hold $setup]
    if {$hold < $hold_margin_ps || $setup < 0} {
        lappend short $pin_name
    }
}
dict for {pin_name entry} $swaps {
    lassign [pin_slacks $pin_name] setup hold
    puts $report [format "%s: after hold %.1f ps, setup %.1f ps (swap)" $pin_name $hold $setup]
    if {$hold < 0 || $setup < 0} {
        lappend short $pin_name
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/pin_eco.drv.rpt
close $report
file delete $::env(REPORTS)/pin_eco.spef
if {$marker_count > 0} {
    error "pin_eco: the route left $marker_count markers (pin_eco.drc.rpt)"
}
if {[llength $short] > 0} {
    error "pin_eco: below its margin, or with a setup or hold miss, after the ECO: $short"
}
file rename -force $partial $::env(STAGE_OUT)
