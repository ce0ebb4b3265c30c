# ----------------------------------------------------------------------------
# timing_eco.tcl : last setup and hold repair on the routed block
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
file mkdir $::env(REPORTS)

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
set report [open $::env(REPORTS)/9_eco.summary w]
puts $report [slack_summary before]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/9_eco.before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/9_eco.before_hold.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Cells are recorded first, so that only the nets of new, resized or moved
# cells lose their wires and the rest of the routing stays as it is.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The scan chains are stitched after the ports were buffered, and take the
# chain ports straight to the first and last flops. Each such port gets its
# buffer back here, beside its pin.
proc port_side_cells {bterm net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach inst [port_side_cells $bterm $net] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend bare_ports $bterm
            break
        }
    }
}

if {[llength $bare_ports] == 0 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts $report "no repair needed"
    close $report
    write_db $::env(STAGE_OUT)
    exit
}

remove_fillers
global_route -start_incremental

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_nets {}
foreach bterm $bare_ports {
    set net [$bterm getNet]
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set port_net [odb::dbNet_create $block "port_net_$name"]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_nets $port_net $net
    puts $report "port buffer on [$bterm getName]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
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

set touched {}
foreach net $port_nets {
    dict set touched [$net getName] $net
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report "cells new, resized or moved: $changed, nets rerouted: [dict size $touched]"
global_route -end_incremental

detailed_route \
    -output_drc $::env(REPORTS)/9_eco.drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
close $report
report_design_area
write_db $::env(STAGE_OUT)
