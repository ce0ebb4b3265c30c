# ----------------------------------------------------------------------------
# timing_eco.tcl : last setup and hold repair on the routed block
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

# A pass of the repair names its reports by ECO_TAG (9_eco for the first) and
# reads the router's markers of the route before it from ECO_MARKERS.
set tag 9_eco
if {[info exists ::env(ECO_TAG)]} {
    set tag $::env(ECO_TAG)
}
set markers_file $::env(REPORTS)/9_route.drc.rpt
if {[info exists ::env(ECO_MARKERS)]} {
    set markers_file $::env(ECO_MARKERS)
}

proc slack_summary {label} {
    return [format "%-8s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The parasitics come from a session of their own, because extraction drops
# the router's patches from the database that this stage writes.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set report [open $::env(REPORTS)/$tag.summary w]
puts $report [slack_summary before]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/$tag.before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/$tag.before_hold.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port has had its buffer since the scan stitch. A port that
# meets logic directly here is a fault of an earlier stage, and is not
# mended in the same session as the repair, whose new buffers would take its
# net first.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])
                && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            error "port [$bterm getName] meets [[$iterm getInst] getName] without a buffer"
        }
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/$tag.before_drv.rpt
set drv_file [open $::env(REPORTS)/$tag.before_drv.rpt]
set drv_count [regexp -all {VIOLATED} [read $drv_file]]
close $drv_file

# ----------------------------------------------------------------------------
# Markers left by the router
# ----------------------------------------------------------------------------

# The router can end with a marker that its last passes never cleared (a
# short between a data net and a clock leaf in the hub). The nets of each
# marker are routed again with the repair's nets.
set marked {}
set marker_count 0
set drc_file [open $markers_file]
foreach line [split [read $drc_file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr marker_count
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            dict set marked [$net getName] $net
        }
    }
}
close $drc_file

# Clock buffers sized up for the typical corner's clock-pin slew, from
# clock_slew.tcl in a session of its own
set clock_fixes {}
set fixes_file [open $::env(CLOCK_SLEW_FIXES)]
foreach line [split [read $fixes_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 2} {
        error "CLOCK_SLEW_FIXES: unparsed line '$line'"
    }
    lappend clock_fixes $line
}
close $fixes_file

if {$drv_count == 0 && $marker_count == 0 && [llength $clock_fixes] == 0
        && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts $report "no repair needed"
    close $report
    write_db $::env(STAGE_OUT)
    exit
}

# Cells are recorded first, so that only the nets of new, resized, moved or
# reconnected cells lose their wires and the rest of the routing stays as it
# is. The nets of each cell are recorded too, because a pin swap keeps the
# cell and its place but exchanges the nets of two inputs, whose wires then
# end on the wrong pins.
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
}

remove_fillers
global_route -start_incremental

foreach fix $clock_fixes {
    lassign $fix name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
        error "CLOCK_SLEW_FIXES: no instance $name or master $master"
    }
    replace_cell $name $master
}
puts $report "clock buffers sized up for clock-pin slew: [llength $clock_fixes]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Net split between its driver and a copy
proc split_net {net name} {
    global block
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] < 2} {
        return 0
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
        return 0
    }
    set input ""
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    if {$input eq "" || $input eq "NULL"} {
        return 0
    }

    # Halves at the median of the loads' longer extent
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ordered [lsort -integer -index $axis [lmap iterm $loads x $xs y $ys {list $iterm $x $y}]]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]

    # The copy takes the half whose middle lies further from the driver
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far ""
    set far_distance -1
    foreach group [list $low $high] {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set middle_x [expr {$sum_x / [llength $group]}]
        set middle_y [expr {$sum_y / [llength $group]}]
        set distance [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set far_x $middle_x
            set far_y $middle_y
        }
    }

    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    if {$copy eq "NULL" || $copy_net eq "NULL"} {
        error "split_net: $name exists already"
    }
    $copy setLocation [expr {$far_x - [$master getWidth] / 2}] [expr {$far_y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
        }
    }
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return [llength $far]
}

# The repair times a net that it makes or changes on the extracted
# parasitics of the net that it came from, or on none, and the next pass
# (repair_passes.sh) reads it extracted. A placement estimate under the
# extraction was tried for such nets and made the hub worse: long nets
# extract at 1.27 to 1.48 times that estimate (median by length), so the
# repair judged its new buffers sufficient, and the second pass stood at
# -29.2 ps and 264 slew misses instead of -19.9 ps and 305.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Nets that still miss the slew limit after sizing
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pattern [string map {\[ \\\[ \] \\\]} $pin_name]
    if {[llength [get_ports -quiet $pattern]] == 1} {
        continue
    }
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} {
        error "slew violator '$pin_name' is neither one pin nor one port"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slew_nets [$net getName] $net
}

# A long net's own wire can set the slew at its far loads, so that no
# driver size meets the limit. Such a net is split between its driver and
# a copy of it on the same input, placed among the far half of the loads.
set split_index 0
dict for {name net} $slew_nets {
    if {[split_net $net slew_split_${tag}_[expr {$split_index + 1}]] > 0} {
        incr split_index
    }
}
puts $report "nets split between their driver and a copy: $split_index of [dict size $slew_nets] with slew misses"

# The setup repair can stop on a net whose global route it cannot rebuild
# (RSZ-0074: the top of bb8b461 stopped at once on the scan enable's port
# buffer, whose path the flow times as data and sign-off's modes hold
# constant). It is then run again without the moves that rebuild routes
# (buffering and cloning), and if it stops again, the pass goes on to the
# hold repair without it; either is written in the summary. A run that never
# meets RSZ-0074 is as before.
set setup_steps {{} {-skip_buffering -skip_gate_cloning}}
foreach options $setup_steps {
    if {![catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose {*}$options} message]} {
        if {$options ne ""} {
            puts $report "setup repair ran with $options after RSZ-0074"
        }
        break
    }
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts $report "setup repair [expr {$options eq "" ? "" : "with $options "}]stopped: $message"
    if {$options eq [lindex $setup_steps end]} {
        puts $report "setup repair left out in this pass"
    }
}
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

# Only new and resized cells may move while they are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A cell swapped in place for another threshold voltage has the same pin
# shapes, so its wires stay valid. Its nets keep their routes, unless the
# shapes of any pin differ.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shapes]
}

set touched {}
set changed 0
set swapped 0
set reconnected 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [cell_nets $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] $nets]} {
        continue
    }
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location old_nets

        # Same cell in the same place on other nets (a pin swap, or a load
        # moved behind a new buffer): the nets that changed at its pins
        if {$old_master eq [[$inst getMaster] getName] && $old_location eq [$inst getLocation]} {
            foreach old_net $old_nets new_net $nets {
                if {$old_net eq $new_net} {
                    continue
                }
                foreach net_name [list $old_net $new_net] {
                    set net [$block findNet $net_name]
                    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
                        dict set touched $net_name $net
                    }
                }
            }
            incr reconnected
            continue
        }

        set old_master [[ord::get_db] findMaster $old_master]
        set new_master [$inst getMaster]
        if {$old_location eq [$inst getLocation] && $old_nets eq $nets && $old_master ne "NULL"
                && [$old_master getWidth] == [$new_master getWidth]
                && [$old_master getHeight] == [$new_master getHeight]
                && [pin_shapes $old_master] eq [pin_shapes $new_master]} {
            incr swapped
            continue
        }
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set touched [dict merge $touched $marked]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report "electrical misses before: $drv_count"
puts $report "router markers before: $marker_count, on [dict size $marked] nets"
puts $report "cells swapped in place with the same pin shapes, wires kept: $swapped"
puts $report "cells reconnected in place (pin swaps, loads of new buffers): $reconnected"
puts $report "cells new, resized or moved: $changed, nets rerouted: [dict size $touched]"
global_route -end_incremental

# The router can stop on a pin of an untouched cell that has lost its access
# point beside a new one (DRT-1231). That pin's net loses its wires too, and
# the route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $::env(REPORTS)/$tag.drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $pin_name after DRT-1231"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "route attempt $attempt stopped at $pin_name, net [$net getName] routed again"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
close $report
report_design_area
write_db $::env(STAGE_OUT)
