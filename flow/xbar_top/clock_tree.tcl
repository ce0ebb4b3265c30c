# ----------------------------------------------------------------------------
# clock_tree.tcl : top clock trunk, branches and padding
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
file mkdir $::env(REPORTS)

# The clk_core port feeds the five root gates, placed in a row by the
# floorplan, and two branch buffers for the top's own registers, one of them
# for the west strip. Each gate drives one partition's clock pin. The tree
# builder gets only the register branches, so the trunk and the gate row
# stay as placed.
set buffer_cell BUFx4_ASAP7_75t_L
set port_net [[$block findBTerm clk_core] getNet]

# ----------------------------------------------------------------------------
# West strip nets
# ----------------------------------------------------------------------------

# The hub blocks M1 to M6 over its whole outline, so the west strip between
# the pins and the hub is reached only along the strip from its south or
# north end. A net with pins both in the strip and east of the hub would
# need a global route far outside its box, which the router never finds.
# The strip's side of such a net is split off behind a buffer at the nearer
# end of the strip, so that each part routes within its own box.
set hub_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_hub"} {
        set hub_box [$inst getBBox]
    }
}
set strip_east  [$hub_box xMin]
set strip_south [$hub_box yMin]
set strip_north [$hub_box yMax]
set hub_east    [$hub_box xMax]
set strip_x     [expr {[[$block getCoreArea] xMin] + ($strip_east - [[$block getCoreArea] xMin]) / 2}]
set south_end   [list $strip_x [expr {$strip_south - 2000}]]
set north_end   [list $strip_x [expr {$strip_north + 2000}]]

proc pin_point {object} {
    if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        lassign [[$object getInst] getLocation] x y
    }
    return [list $x $y]
}

proc in_strip {point} {
    lassign $point x y
    return [expr {$x < $::strip_east && $y > $::strip_south && $y < $::strip_north}]
}

proc east_of_hub {point} {
    lassign $point x y
    return [expr {$x > $::hub_east && $y > $::strip_south && $y < $::strip_north}]
}

# A buffer at the end of the strip that is nearer to the two sides, in
# route length, driving the given pins
proc strip_buffer {net pins far_y near_y name} {
    set via_south [expr {$far_y + $near_y}]
    set via_north [expr {2 * $::strip_north - $far_y - $near_y}]
    lassign [expr {$via_south <= $via_north ? $::south_end : $::north_end}] x y
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

# Clock nets get their own strip branch below
set clock_nets [list $port_net [[$block findBTerm clk_reg] getNet]]
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || $net in $clock_nets} {
        continue
    }
    set driver ""
    set strip_pins {}
    set east_pins {}
    foreach iterm [$net getITerms] {
        set pin [list $iterm [pin_point $iterm]]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } elseif {[in_strip [lindex $pin 1]]} {
            lappend strip_pins $pin
        } elseif {[east_of_hub [lindex $pin 1]]} {
            lappend east_pins $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $bterm [pin_point $bterm]]
        }
    }
    if {$driver eq ""} {
        continue
    }

    # The side without the driver goes behind the buffer
    if {[in_strip [lindex $driver 1]]} {
        set near [concat [list $driver] $strip_pins]
        set far $east_pins
    } else {
        set near [concat [list $driver] $east_pins]
        set far $strip_pins
    }
    if {![llength $strip_pins] && ![in_strip [lindex $driver 1]]} {
        continue
    }
    if {![llength $east_pins] && ![east_of_hub [lindex $driver 1]]} {
        continue
    }
    set far_y [expr {[tcl::mathop::+ {*}[lmap pin $far {lindex $pin 1 1}]] / [llength $far]}]
    set near_y [expr {[tcl::mathop::+ {*}[lmap pin $near {lindex $pin 1 1}]] / [llength $near]}]
    strip_buffer $net [lmap pin $far {lindex $pin 0}] $far_y $near_y strip_buffer_$split
    puts "West strip: [$net getName] split, [llength $far] pins behind strip_buffer_$split"
    incr split
}
puts "West strip: $split nets split at the ends of the strip"

# ----------------------------------------------------------------------------
# Register branch
# ----------------------------------------------------------------------------

set gates {}
set gate_x 0
set gate_y 0
set register_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        lassign [$inst getLocation] x y
        set gate_x [expr {$gate_x + $x}]
        set gate_y [expr {$gate_y + $y}]
    } elseif {[$iterm isInputSignal]} {
        lappend register_pins $iterm
    }
}
if {[llength $gates] != 5} {
    error "expected five root gates on clk_core, found [llength $gates]"
}
set gate_x [expr {$gate_x / 5}]
set gate_y [expr {$gate_y / 5}]

# A branch buffer beside the gates, driving the given register pins
proc create_branch {name pins x y} {
    set branch [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_$name]
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$branch findITerm A] connect $::port_net
    [$branch findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $branch setLocation [expr {int($x)}] [expr {int($y)}]
    $branch setPlacementStatus PLACED
    puts "Clock tree: [llength $pins] register pins on the branch $name"
    return $branch
}

set strip_registers {}
set other_registers {}
foreach iterm $register_pins {
    if {[in_strip [pin_point $iterm]]} {
        lappend strip_registers $iterm
    } else {
        lappend other_registers $iterm
    }
}
set branches [list [create_branch top_branch $other_registers $gate_x [expr {$gate_y + 1080}]]]
set tree_nets [list clknet_top_branch]

# The strip's branch starts beside the gates like the other, and repeaters
# at the strip's south end and in the middle of its flops carry it there.
# The tree is built from the last one.
if {[llength $strip_registers]} {
    set strip_branch [create_branch west_strip $strip_registers $gate_x [expr {$gate_y + 1080}]]
    lappend branches $strip_branch
    set heights [lmap iterm $strip_registers {lindex [pin_point $iterm] 1}]
    set tap_y [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    set net [[$strip_branch findITerm Y] getNet]
    foreach {name x y} [list west_strip_entry {*}$south_end west_strip_tap $strip_x $tap_y] {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_$name]
        set output [odb::dbNet_create $block clknet_$name]
        $output setSigType CLOCK
        foreach iterm $strip_registers {
            $iterm disconnect
            $iterm connect $output
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        set net $output
    }
    lappend tree_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# No dummy loads: they balance a cluster by a cell that drives nothing.
set reg_net [[$block findBTerm clk_reg] getNet]
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -dont_use_dummy_load \
    -clk_nets [concat $tree_nets [list [$reg_net getName]]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable

# ----------------------------------------------------------------------------
# Strip leaves
# ----------------------------------------------------------------------------

# The strip's registers lie along 300 um of a strip a few um wide, and the
# tree builder gives it leaves of about 130 um, with 77.9 ps of clock-pin
# slew at the typical corner against 60 ps. Leaves driven from the tap
# itself, one level short of the built tree, arrived 60 ps early once
# extracted. So the built tree stays, and a leaf longer than 60 um gets a
# copy of its buffer, on the same input net, for each further group of
# registers within 60 um.
set leaf_span 60000
set copies 0
set leaf_nets {}
foreach iterm $strip_registers {
    dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $leaf_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [list $iterm [lindex [pin_point $iterm] 1]]
        }
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 1 $sinks] {
        if {[llength $group] && [lindex $item 1] - [lindex $group 0 1] > $leaf_span} {
            lappend groups $group
            set group {}
        }
        lappend group $item
    }
    lappend groups $group

    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy$copies]
        set output [odb::dbNet_create $block ${name}_copy$copies]
        $output setSigType CLOCK
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $output
        set y [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
        $copy setLocation [expr {int($strip_x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "Clock tree: $copies copies of strip leaf buffers"

set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# A buffer between a net's driver and the given loads, as a clock repeater
set repeater_count 0
proc insert_repeater {net loads master x y} {
    set name clkbuf_trunk_$::repeater_count
    incr ::repeater_count
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block clknet_trunk_$::repeater_count]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc partition_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
    error "[$gate getName] drives no partition pin directly"
}

# Each root gate drives a line of repeaters, at most 80 um apart, up the
# channel to its partition's clock pin, so that no pin sees the weak gate
# through a long wire.
set pitch 80000
foreach gate $gates {
    set pin [partition_pin $gate]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] gate_x gate_y
    set length [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]
    set net [[$gate findITerm GCLK] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {$gate_x + $fraction * ($pin_x - $gate_x)}]
        set y [expr {$gate_y + 1080 + $fraction * ($pin_y - $gate_y)}]
        set buffer [insert_repeater $net [list $pin] BUFx16f_ASAP7_75t_L $x $y]
        set net [[$buffer findITerm Y] getNet]
    }
    puts "Clock tree: [$gate getName] drives [[$pin getInst] getName] through $stages repeaters"
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition balance
# ----------------------------------------------------------------------------

# Each partition's mean register arrival is its pin arrival plus the mean
# latency inside it, measured on the partition's routed database beside its
# views.
proc internal_latency {design} {
    set folder [dict get {xbar_hub HUB_VIEWS xbar_quad QUAD_VIEWS} $design]
    set path [file join $::env($folder) ${design}_clock.txt]
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^clock_mean_ps\s+(\S+)} $text -> value]} {
        error "no clock_mean_ps in $path"
    }
    return $value
}

proc gate_arrivals {} {
    set arrivals {}
    foreach gate $::gates {
        set iterm [partition_pin_of_tree $gate]
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [expr {[get_property $pin arrival_max_rise] + [internal_latency [[$inst getMaster] getName]]}]
        dict set arrivals $gate $arrival
        puts [format "Clock tree: %s pin %.1f ps, mean leaf %.1f ps" [$inst getName] \
            [get_property $pin arrival_max_rise] $arrival]
    }
    return $arrivals
}

proc partition_pin_of_tree {gate} {
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return $iterm
            }
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
        if {$next eq ""} {
            error "[$gate getName] reaches no partition"
        }
        set net $next
    }
}

# Gates of nearer partitions get delay buffers at their output until every
# partition's leaves are within a buffer's delay of the slowest.
set step 15.0
set padding 0
for {set round 0} {$round < 20} {incr round} {
    set arrivals [gate_arrivals]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set late {}
    dict for {gate arrival} $arrivals {
        if {$target - $arrival > $step} {
            lappend late $gate
        }
    }
    if {![llength $late]} {
        break
    }
    foreach gate $late {
        set net [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$gate getLocation] x y
        insert_repeater $net $loads BUFx4_ASAP7_75t_L $x [expr {$y + 1080}]
        incr padding
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock tree: $padding delay buffers balance the partitions"

# ----------------------------------------------------------------------------
# Top register padding
# ----------------------------------------------------------------------------

# The top's registers are clocked at the partitions' mean leaf arrival, so
# that the links see the same skew in both directions. Each branch is padded
# at its root to within half a buffer's delay.
proc branch_mean {branch} {
    set strip [expr {[$branch getName] eq "clkbuf_west_strip"}]
    set values {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[in_strip [pin_point $iterm]] == $strip} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set arrivals [gate_arrivals]
set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set delays 0
for {set round 0} {$round < 40} {incr round} {
    set early {}
    foreach branch $branches {
        set mean [branch_mean $branch]
        puts [format "Clock tree: %s registers %.1f ps, partitions %.1f ps" [$branch getName] $mean $target]
        if {$target - $mean > $step / 2} {
            lappend early $branch
        }
    }
    if {![llength $early]} {
        break
    }
    foreach branch $early {
        lassign [$branch getLocation] x y
        insert_repeater [[$branch findITerm A] getNet] [list [$branch findITerm A]] BUFx4_ASAP7_75t_L $x $y
        incr delays
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock tree: $delays delay buffers pad the top branches"

report_clock_latency -include_internal_latency > $::env(REPORTS)/7_cts.latency.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS)/7_cts.summary w]
puts $report [format "wns_ps            %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "tns_ps            %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "hold_wns_ps       %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach branch $branches {
    puts $report [format "%-17s %.1f" [string range [$branch getName] 7 end]_ps [branch_mean $branch]]
}
dict for {gate arrival} [gate_arrivals] {
    puts $report [format "%-17s %.1f" [[[partition_pin_of_tree $gate] getInst] getName]_ps $arrival]
}
puts $report [format "partition_ps      %.1f" $target]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/7_cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/7_cts.hold.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT)
