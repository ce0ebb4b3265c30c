# ----------------------------------------------------------------------------
# flat_design.tcl : top and partitions linked flat for sta
# ----------------------------------------------------------------------------

sta::set_thread_count 2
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

# Report text of a command; unlike with_output_to_variable, an error stops the run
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

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# Each level's list for the corner, less the partitions' own views, which the
# netlists replace. A file listed at both corners is a typical-only view.
set corner_list [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set libraries {}
set single_view {}
set partitions {}
foreach vars $::env(STA_LEVEL_VARS) {
    source [require_file $vars]
    if {$::env(DESIGN_NAME) ne $::env(STA_TOP)} {
        lappend partitions $::env(DESIGN_NAME)
    }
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

foreach netlist $::env(STA_PARTITION_NETLISTS) {
    read_verilog [require_file $netlist]
}
read_verilog [require_file $::env(STA_TOP_NETLIST)]

# Tap and filler cells have no timing model and link as black boxes. They
# are counted below, and any other black box fails the link.
suppress_msg 198 199
link_design $::env(STA_TOP)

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
    foreach copy $copies {
        dict lappend instances $partition [get_full_name $copy]
    }
    set linked 0
    foreach copy $copies {
        incr linked [get_property $copy is_hierarchical]
    }
    verdict [expr {[llength $copies] > 0 && $linked == [llength $copies]}] "link $partition" \
        "[llength $copies] instances, $linked linked to the netlist: [join [lmap copy $copies {get_full_name $copy}]]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef [require_file $::env(STA_TOP_SPEF)]
foreach {partition spef} $::env(STA_PARTITION_SPEFS) {
    require_file $spef
    if {![dict exists $instances $partition]} {
        continue
    }
    foreach path [dict get $instances $partition] {
        read_spef -path $path $spef
    }
}

# A driver without parasitics counts against the check unless it has no load
# at all (a dangling output, which no extractor annotates).
set text [capture {
    report_parasitic_annotation -report_unannotated
}]
set text_report [open $reports/annotation.rpt w]
puts $text_report $text
close $text_report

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
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc [require_file $::env(STA_SDC)]
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Sign-off times with 5% OCV. The derates are set again here so that the flat
# figures stand on the same basis whatever the SDC holds, and cells that have
# only a typical view take 10%, as in the partitions' own constraints.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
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
if {$::env(SIGNOFF_MODE) eq "shift" && [llength $gate_enables]} {
    suppress_msg 1521
    set_logic_dc $gate_enables
}

if {[info exists ::env(STA_CASE)] && $::env(STA_CASE) ne ""} {
    source $::env(STA_CASE)
}
