# ----------------------------------------------------------------------------
# flat_design.tcl : top and partitions linked flat for sta
# ----------------------------------------------------------------------------

sta::set_thread_count 4
set corner $::env(STA_CORNER)
set reports $::env(STA_REPORTS)
file mkdir $reports
set failures 0

proc verdict {ok item detail} {
    global failures
    puts [format "%-5s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# Text of a report. An error stops the run, where with_output_to_variable
# would hide it.
proc capture {body} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    if {$code} {
        error $result
    }
    return $text
}

proc require_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

proc write_report {name text} {
    global reports
    set file [open [file join $reports $name] w]
    puts $file $text
    close $file
}

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# The first level is the top. Each level's list for the corner is read, less
# the partitions' own views, which the netlists replace. A file listed at
# both corners is a typical-only view.
set levels $::env(STA_LEVELS)
set top [lindex $levels 0]
set partitions [lrange $levels 1 end]
set corner_list [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set libraries {}
set single_view {}
foreach level $levels {
    source [require_file $::env(STA_VARS_$level)]
    foreach library $::env($corner_list) {
        if {$library ni $libraries} {
            lappend libraries $library
        }
        if {$library in $::env(SLOW_LIB_FILES) && $library in $::env(FAST_LIB_FILES) && $library ni $single_view} {
            lappend single_view $library
        }
    }
}

foreach library $libraries {
    set view 0
    foreach partition $partitions {
        if {[string match ${partition}_* [file tail $library]]} {
            set view 1
        }
    }
    if {!$view} {
        read_liberty [require_file $library]
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach level [concat $partitions [list $top]] {
    read_verilog [require_file $::env(STA_NETLIST_$level)]
}

# Tap and filler cells have no timing model and link as black boxes. They
# are counted below, and any other black box fails the link.
suppress_msg 198 199
link_design $top

set physical_only {TAPCELL_* FILLER* DECAP*}
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    dict incr black_boxes [get_property $instance ref_name]
}
set unexpected {}
set physical_count 0
dict for {cell count} $black_boxes {
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $cell]} {
            set physical 1
        }
    }
    if {$physical} {
        incr physical_count $count
    } else {
        lappend unexpected "$cell ($count)"
    }
}
verdict [expr {![llength $unexpected]}] "link black boxes" \
    "$physical_count physical-only cells, other: [expr {[llength $unexpected] ? [join $unexpected {, }] : {none}}]"

# Partition instances by module name, each one linked to its netlist
set instances {}
foreach partition $partitions {
    set copies [get_cells -quiet -filter "ref_name == $partition" *]
    set linked 0
    foreach copy $copies {
        dict lappend instances $partition [get_full_name $copy]
        incr linked [get_property $copy is_hierarchical]
    }
    verdict [expr {[llength $copies] > 0 && $linked == [llength $copies]}] "link $partition" \
        "[llength $copies] instances, $linked linked to the netlist: [join [lmap copy $copies {get_full_name $copy}]]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One RCX file a level serves both corners, since ASAP7 has one set of
# extraction rules. Each copy of a partition reads it under its own path.
foreach level $levels {
    set spef $::env(STA_SPEF_$level)
    if {$spef eq ""} {
        verdict 0 "parasitics $level" "no SPEF given, wires of this level count as ideal"
        continue
    }
    require_file $spef
    if {$level eq $top} {
        read_spef $spef
        verdict 1 "parasitics $level" $spef
        continue
    }
    if {![dict exists $instances $level]} {
        continue
    }
    foreach path [dict get $instances $level] {
        read_spef -path $path $spef
    }
    verdict 1 "parasitics $level" "$spef, [llength [dict get $instances $level]] copies"
}

# A driver without parasitics counts against the check unless it has no load
# at all (a dangling output, which an extractor may leave out).
set text [capture {
    report_parasitic_annotation -report_unannotated
}]
write_report annotation.rpt $text

if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts"
}
set loaded 0
set dangling 0
set listed 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin eq "" && $port ne ""} {
        set pin [sta::get_port_pin $port]
    }
    set loads 1
    if {$pin ne ""} {
        set loads 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    if {$loads} {
        incr loaded
    } else {
        incr dangling
    }
}
if {$listed < $unannotated + $partial} {
    incr loaded [expr {$unannotated + $partial - $listed}]
}
verdict [expr {$loaded == 0}] "parasitics annotated" \
    "$unannotated unannotated and $partial partial drivers, $dangling of them without loads, $loaded with loads"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With a built tree the SDC takes its port budgets from the mean clock
# arrival, so the flag is set before it is read.
set propagated [expr {$::env(STA_CLOCKS) eq "propagated"}]
verdict $propagated "propagated clocks" \
    [expr {$propagated ? "every clock" : "ideal clocks asked for, which is no sign-off result"}]
if {$propagated} {
    set ::clock_tree_built 1
}

# clk_core and clk_reg share no common period. Every path between them is
# bounded by set_max_delay, so the warning that each report repeats is
# left out.
suppress_msg 1010
read_sdc [require_file $::env(STA_SDC)]
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Sign-off times with 5% OCV on cells and nets. The derates are set again
# here so that the flat figures stand on the same basis whatever the SDC
# holds, and cells that have only a typical view take 10%, as in the
# partitions' own constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach library $single_view {
    foreach lib [get_libs *] {
        if {[get_property $lib filename] eq $library} {
            set_timing_derate -early 0.90 -cell_delay [get_lib_cells [get_name $lib]/*]
            set_timing_derate -late 1.10 -cell_delay [get_lib_cells [get_name $lib]/*]
        }
    }
}

# A constant 1 on SE of an integrated clock gate disables the cell's only
# rising CLK to GCLK arc in OpenSTA, which leaves every register behind the
# root gates unclocked in shift. SE is taken as free there, and the gate is
# open either way.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
set freed_pins {}
if {$::env(SIGNOFF_MODE) eq "shift" && [llength $gate_enables]} {
    suppress_msg 1521
    set_logic_dc $gate_enables
    set freed_pins [lmap pin $gate_enables {get_full_name $pin}]
}

# A full update comes first, because sta 3.1 crashed on a pin arrival read
# before any timing update with propagated clocks.
sta::worst_slack -max

if {[info exists ::env(STA_CASE)] && $::env(STA_CASE) ne ""} {
    source [require_file $::env(STA_CASE)]
}
