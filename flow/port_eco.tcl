# ----------------------------------------------------------------------------
# port_eco.tcl : buffers at the pins of input ports whose nets miss slew
# ----------------------------------------------------------------------------
# A scripted ECO on the repaired, routed block (9_eco.odb), ahead of the
# final stage. The repair after routing can size or split only nets that a
# cell of the block drives. An input port's net is driven by the SDC's
# driving cell, which the block cannot size, so a long route from the pin to
# the port's first load keeps its slew. This stage puts a buffer beside the
# pin of each such port, moves the port's loads onto the buffer's output and
# routes the two nets again; nothing else moves or loses a wire.
#
# Environment: STAGE_IN (9_eco.odb), STAGE_OUT, ECO_SPEF (the extraction of
# STAGE_IN, from extract.tcl in a session of its own), REPORTS.
# A port net is taken when a load pin's slew exceeds PORT_ECO_SLEW_SHARE of
# its limit (default 0.95: the 5% margin of the repair after routing).
# The summary (port_eco.summary) lists each port taken, and the slews and
# slacks before and after, read from an extraction of the written database.

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

set share 0.95
if {[info exists ::env(PORT_ECO_SLEW_SHARE)]} {
    set share $::env(PORT_ECO_SLEW_SHARE)
}
if {![string is double -strict $share] || $share <= 0 || $share > 1} {
    error "PORT_ECO_SLEW_SHARE must lie in (0, 1], not '$share'"
}
set buffer_master_name BUFx6f_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $buffer_master_name]
if {$buffer_master eq "NULL"} {
    error "no master $buffer_master_name"
}

proc slack_line {label} {
    return [format "%-8s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The timing graph's load pins of a database net. A flat name with a bus
# index is found as it is, else with its brackets escaped.
proc load_pins {net} {
    set name [$net getName]
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
        set sta_net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {[llength $sta_net] != 1} {
        error "net $name not found in the timing graph"
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Slew limit at a pin: the checker's figure where it lists the pin, else
# the design's limit, which is the only one that this kit's libraries and
# the SDC set (sta::max_slew_check_limit gives the limit of the worst pin;
# it walks every pin, so it is read once)
proc pin_limit {pin_name} {
    global limit_slew design_limit
    if {[dict exists $limit_slew $pin_name]} {
        return [lindex [dict get $limit_slew $pin_name] 0]
    }
    return $design_limit
}

# Worst slew (library units, ps) over the load pins of a net, as a share of
# each pin's limit
proc net_figures {net} {
    set worst_slew 0.0
    set worst_ratio 0.0
    set worst_pin ""
    foreach pin [load_pins $net] {
        set pin_name [get_full_name $pin]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set limit [pin_limit $pin_name]
        if {$limit <= 0} {
            error "no slew limit at $pin_name"
        }
        set ratio [expr {$slew / $limit}]
        if {$ratio >= $worst_ratio} {
            set worst_ratio $ratio
            set worst_slew $slew
            set worst_pin $pin_name
        }
    }
    return [list $worst_pin $worst_slew $worst_ratio]
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set report [open $::env(REPORTS)/port_eco.summary w]
puts $report [slack_line before]

# ----------------------------------------------------------------------------
# Port nets near or over the slew limit
# ----------------------------------------------------------------------------

# Pins over the share of their limit, from the checker itself, so that the
# limit is the one that the SDC and the libraries set at each pin
sta::redirect_string_begin
report_check_types -max_slew -violators
set all_text [sta::redirect_string_end]
set limit_slew {}
foreach line [split $all_text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin_name limit slew slack]} {
        dict set limit_slew $pin_name [list $limit $slew]
    }
}

set design_limit [sta::max_slew_check_limit]
puts $report [format "slew limit of the worst pin: %.1f ps" $design_limit]

# report_check_types lists only violators, so the share below the limit is
# read from every load pin of every input port's net
set taken {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
            || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [net_figures $net] pin_name slew ratio
    if {$pin_name ne "" && $ratio > $share} {
        dict set taken [$bterm getName] [list $bterm $net $pin_name $slew [expr {$slew / $ratio}]]
    }
}
puts $report [format "input ports whose net has a load pin over %.0f%% of its slew limit: %d" \
    [expr {$share * 100}] [dict size $taken]]
dict for {port entry} $taken {
    lassign $entry bterm net pin_name slew limit
    puts $report [format "  %-28s at %-24s %6.1f ps of %6.1f ps" $port $pin_name $slew $limit]
}

if {[dict size $taken] == 0} {
    puts $report "no port net to buffer; the database is copied as it is"
    close $report
    # A copy keeps the input's date, which make would take as out of date
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file mtime $::env(STAGE_OUT) [clock seconds]
    exit
}

# ----------------------------------------------------------------------------
# Buffers beside the pins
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
dict for {port entry} $taken {
    lassign $entry bterm net
    incr index
    set name port_eco_buffer_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $buffered eq "NULL"} {
        error "$name exists already"
    }

    # The pin's middle, brought inside the core by the cell's size
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$buffer_master getWidth]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $site_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] $net
    dict set rerouted [$buffered getName] $buffered
    puts $report [format "  %-28s buffer %s (%s) at (%.2f, %.2f) um, %d load(s)" $port $name \
        $buffer_master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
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
detailed_route -output_drc $::env(REPORTS)/port_eco.drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)

# ----------------------------------------------------------------------------
# After: an extraction of the written database
# ----------------------------------------------------------------------------

set marker_count 0
set drc_file [open $::env(REPORTS)/port_eco.drc.rpt]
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
write_spef $::env(REPORTS)/port_eco.spef
sta::redirect_string_end
foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS)/port_eco.spef
}
puts $report [slack_line after]
set misses 0
dict for {name net} $rerouted {
    lassign [net_figures $net] pin_name slew ratio
    if {$pin_name eq ""} {
        continue
    }
    if {$ratio > 1.0} {
        incr misses
    }
    puts $report [format "  %-28s worst load %-24s %6.1f ps (%.0f%% of its limit)" $name $pin_name \
        $slew [expr {$ratio * 100}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/port_eco.drv.rpt
puts $report "slew misses on the rerouted nets: $misses"
close $report
file delete $::env(REPORTS)/port_eco.spef
if {$marker_count > 0} {
    error "port_eco: the route left $marker_count markers (port_eco.drc.rpt)"
}
