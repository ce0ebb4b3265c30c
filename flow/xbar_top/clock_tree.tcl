# ----------------------------------------------------------------------------
# clock_tree.tcl : top clock trunk, branches and padding
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
file mkdir $::env(REPORTS)

# The clk_core port feeds the five root gates, placed in a row by the
# floorplan, and one branch buffer for the top's own registers. Each gate
# drives one partition's clock pin. The tree builder gets only the register
# branches, so the trunk and the gate row stay as placed.
set buffer_cell BUFx4_ASAP7_75t_L
set port_net [[$block findBTerm clk_core] getNet]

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

set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_top_branch]
set branch_net [odb::dbNet_create $block clknet_top_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $port_net
[$branch findITerm Y] connect $branch_net
foreach iterm $register_pins {
    $iterm disconnect
    $iterm connect $branch_net
}
$branch setLocation $gate_x [expr {$gate_y + 1080}]
$branch setPlacementStatus PLACED
puts "Clock tree: [llength $register_pins] register pins on the top branch"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

set reg_net [[$block findBTerm clk_reg] getNet]
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -clk_nets [list [$branch_net getName] [$reg_net getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable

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
# latency inside it, taken from the partition's final report.
proc internal_latency {design} {
    set summary [file join $::env(PROJECT_BUILD) $design reports 6_final.summary]
    set file [open $summary]
    set text [read $file]
    close $file
    if {![regexp -line {^clock_mean_ps\s+(\S+)} $text -> value]} {
        error "no clock_mean_ps in $summary"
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
    set padded 0
    dict for {gate arrival} $arrivals {
        if {$target - $arrival > $step} {
            set net [[$gate findITerm GCLK] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            lassign [$gate getLocation] x y
            insert_repeater $net $loads BUFx4_ASAP7_75t_L $x [expr {$y + 1080}]
            incr padded
            incr padding
        }
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock tree: $padding delay buffers balance the partitions"

# ----------------------------------------------------------------------------
# Top register padding
# ----------------------------------------------------------------------------

# The top's registers are clocked at the partitions' mean leaf arrival, so
# that the links see the same skew in both directions.
proc top_mean {} {
    set values {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend values [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set arrivals [gate_arrivals]
set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set delays 0
for {set round 0} {$round < 40} {incr round} {
    set mean [top_mean]
    puts [format "Clock tree: top registers %.1f ps, partitions %.1f ps" $mean $target]
    if {$target - $mean <= $step} {
        break
    }
    lassign [$branch getLocation] x y
    insert_repeater [[$branch findITerm A] getNet] [list [$branch findITerm A]] BUFx4_ASAP7_75t_L $x $y
    incr delays
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock tree: $delays delay buffers pad the top branch"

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
puts $report [format "top_clock_ps      %.1f" [top_mean]]
puts $report [format "partition_ps      %.1f" $target]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/7_cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORTS)/7_cts.hold.rpt
report_design_area

global_connect
write_db $::env(STAGE_OUT)
