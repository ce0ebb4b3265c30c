# ----------------------------------------------------------------------------
# clock_picture.tcl : clock network list for the clock tree picture
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
set dbu [$block getDbUnitsPerMicron]

# Centre of a database box, in um
proc centre {box} {
    return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# A port that is the source of two clocks is walked for the first only.
set roots {}
set root_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[$source is_top_level_port] && [get_full_name $source] ni $root_ports} {
            lappend roots [list [get_name $clock] $source]
            lappend root_ports [get_full_name $source]
        }
    }
}
if {![llength $roots]} {
    error "no clock of $::env(SDC_FILE) has a port of [$block getName] as its source"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The walk follows wires and combinational arcs from each port, so that
# buffers, inverters, clock gates and muxes pass the clock on. A pin with
# timing checks or a clock-to-output arc and no onward arc is a register or
# latch clock pin. Partitions and macros end the walk at their pins, since
# their models may carry arcs through.
set nets {}
set cells {}
set ports {}
set pins {}
set sinks [dict create register 0 latch 0 partition 0 macro 0 port 0 other 0]
foreach root $roots {
    lassign $root clock port_pin
    set bterm [$block findBTerm [get_full_name $port_pin]]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        error "clock port [$bterm getName] of $clock has no net"
    }
    lappend ports [list $clock [centre [$bterm getBBox]] [$bterm getName]]
    set queue [list [list $port_pin [$port_net getName] 0 0]]
    while {[llength $queue]} {
        set next {}
        foreach item $queue {
            lassign $item driver net_name depth gated
            if {[dict exists $nets $net_name]} {
                continue
            }
            set leaf 0
            set vertex [lindex [$driver vertices] end]
            set edges [$vertex out_edge_iterator]
            set loads {}
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "wire"} {
                    lappend loads [$edge to_pin]
                }
            }
            $edges finish

            foreach load $loads {
                if {[$load is_top_level_port]} {
                    dict incr sinks port
                    continue
                }
                set instance [$load instance]
                set inst [sta::sta_to_db_inst $instance]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock]} {
                    if {$master in {xbar_quad xbar_hub}} {
                        dict incr sinks partition
                        set iterm [$inst findITerm [$load port_name]]
                        lappend pins [list [centre [$iterm getBBox]] $master [get_full_name $load]]
                    } else {
                        dict incr sinks macro
                        set leaf 1
                    }
                    continue
                }

                set onward {}
                set kind ""
                foreach load_vertex [$load vertices] {
                    set arcs [$load_vertex out_edge_iterator]
                    while {[$arcs has_next]} {
                        set arc [$arcs next]
                        set role [$arc role]
                        if {$role eq "combinational"} {
                            lappend onward [$arc to_pin]
                        } elseif {$role eq "Latch En to Q"} {
                            set kind latch
                        } elseif {$role in {setup hold recovery removal "Reg Clk to Q"} && $kind eq ""} {
                            set kind register
                        }
                    }
                    $arcs finish
                }
                if {![llength $onward]} {
                    dict incr sinks [expr {$kind eq "" ? "other" : $kind}]
                    set leaf 1
                    continue
                }

                set name [$inst getName]
                if {[dict exists $cells $name]} {
                    continue
                }
                set library_cell [$instance liberty_cell]
                if {[$library_cell is_buffer]} {
                    set type buffer
                } elseif {[$library_cell is_inverter]} {
                    set type inverter
                } else {
                    set type gate
                }
                set onward_gated [expr {$gated || $type eq "gate"}]
                set outputs {}
                foreach output [lsort -unique $onward] {
                    set output_net [[$inst findITerm [$output port_name]] getNet]
                    if {$output_net ne "NULL"} {
                        lappend outputs [$output_net getName]
                        lappend next [list $output [$output_net getName] [expr {$depth + 1}] $onward_gated]
                    }
                }
                dict set cells $name [list [expr {$depth + 1}] $type [centre [$inst getBBox]] $master $clock \
                    [lindex $outputs 0]]
            }
            dict set nets $net_name [list $depth $gated $leaf $clock]
        }
        set queue $next
    }
}
if {![dict size $nets]} {
    error "no clock net found from the clock ports of [$block getName]"
}

# ----------------------------------------------------------------------------
# Depth bands
# ----------------------------------------------------------------------------

# The trunk of a clock runs from its port to the inputs of its shallowest
# gates, or is the port net alone where the clock has no gate.
set trunk_depth [dict create]
foreach root $roots {
    dict set trunk_depth [lindex $root 0] ""
}
dict for {name cell} $cells {
    lassign $cell depth type location master clock
    set limit [dict get $trunk_depth $clock]
    if {$type eq "gate" && ($limit eq "" || $depth - 1 < $limit)} {
        dict set trunk_depth $clock [expr {$depth - 1}]
    }
}

set bands [dict create]
dict for {name net} $nets {
    lassign $net depth gated leaf clock
    set limit [dict get $trunk_depth $clock]
    if {$depth <= ($limit eq "" ? 0 : $limit)} {
        dict set bands $name trunk
    } elseif {$leaf} {
        dict set bands $name leaf
    } elseif {$gated} {
        dict set bands $name gated
    } else {
        dict set bands $name tree
    }
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "# Written by flow/clock_picture.tcl from [file tail $::env(STAGE_IN)] of [$block getName]"
puts $out "# port <x_um> <y_um> <clock> <name>"
puts $out "# net  <depth> <band> <clock> <name>"
puts $out "# cell <depth> <kind> <band of output> <x_um> <y_um> <master> <name>"
puts $out "# pin  <x_um> <y_um> <master> <name>"
puts $out "# sink <kind> <count>"
foreach port $ports {
    lassign $port clock location name
    puts $out "port $location $clock $name"
}
set band_count [dict create]
dict for {name net} $nets {
    lassign $net depth gated leaf clock
    dict incr band_count [dict get $bands $name]
    puts $out "net $depth [dict get $bands $name] $clock $name"
}
set kind_count [dict create buffer 0 inverter 0 gate 0]
foreach name [lsort -dictionary [dict keys $cells]] {
    lassign [dict get $cells $name] depth type location master clock output
    dict incr kind_count $type
    set band [expr {[dict exists $bands $output] ? [dict get $bands $output] : "none"}]
    puts $out "cell $depth $type $band $location $master $name"
}
foreach pin [lsort -dictionary -index end $pins] {
    lassign $pin location master name
    puts $out "pin $location $master $name"
}
dict for {kind count} $sinks {
    puts $out "sink $kind $count"
}
close $out

puts "Clock picture: [dict size $nets] nets, [join [lmap {band count} $band_count {list $band $count}] {, }]"
puts "Clock picture: [dict size $cells] cells, [join [lmap {type count} $kind_count {list $type $count}] {, }]"
puts "Clock picture: sinks [join [lmap {kind count} $sinks {list $kind $count}] {, }]"
if {[llength $pins]} {
    puts "Clock picture: partition pins [join [lmap pin $pins {lindex $pin end}] {, }]"
}
