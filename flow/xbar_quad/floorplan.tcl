# ----------------------------------------------------------------------------
# floorplan.tcl : bank quad outline, banks and link pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/../link.tcl
source [file dirname [info script]]/../scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core height is fixed by the quad column beside the hub (four quads and
# three 12 um channels), so the width follows from the utilization.
set utilization 0.48

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_height [expr {$quad_rows * $row_height}]
set core_width  [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Two face-to-face pairs on the east side, pins toward a shared channel. The
# fakeram pins lie on the macro's west edge, so the west bank of a pair is
# mirrored (MY) and the east bank stays R0. The last bank is flush with the
# core's east edge, since its back carries no pins.
set halo        2.0
set pin_channel 16.0

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_bank(\d)} [$inst getName] -> index]} {
        lappend banks [list $index [$inst getName]]
    }
}
if {[llength $banks] != 4} {
    error "expected four banks named u_bank0 to u_bank3, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

set master      [[$block findInst [lindex $banks 0 1]] getMaster]
set bank_width  [expr {[$master getWidth] / 1000.0}]
set bank_height [expr {[$master getHeight] / 1000.0}]
set pair_width  [expr {2 * $bank_width + $pin_channel}]
set east        [expr {$margin + $core_width}]
set bank_y      [expr {$margin + round(($core_height - $bank_height) / 2 / $row_height) * $row_height}]
set pair_x(1)   [expr {$east - $pair_width}]
set pair_x(0)   [expr {$pair_x(1) - 2 * $halo - $pair_width}]

foreach {pair west_bank east_bank} {0 0 1 1 2 3} {
    set west_name [lindex $banks $west_bank 1]
    set east_name [lindex $banks $east_bank 1]
    place_macro -macro_name $west_name -orientation MY \
        -location [list $pair_x($pair) $bank_y]
    place_macro -macro_name $east_name -orientation R0 \
        -location [list [expr {$pair_x($pair) + $bank_width + $pin_channel}] $bank_y]
}

foreach entry $banks {
    set inst [$block findInst [lindex $entry 1]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Bank %d: %s at (%.3f, %.3f) %s" [lindex $entry 0] [lindex $entry 1] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
}

# Keep-out: no rows within the halo of a bank
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# ECO room
# ----------------------------------------------------------------------------

# The arbiter settles between the queues and the first bank pair. A block of
# rows west of bank 0 is kept at low density for the B1 grant override and
# its spare cells. The detailed placer rejects taps inside any blockage, so
# global placement removes it after use and the box stays as a property.
set eco_width  10.0
set eco_height 16.0
set eco_x1     [expr {$pair_x(0) - $halo}]
set eco_x0     [expr {$eco_x1 - $eco_width}]
set eco_y0     [expr {$margin + ($core_height - $eco_height) / 2}]
set eco_room   [list $eco_x0 $eco_y0 $eco_x1 [expr {$eco_y0 + $eco_height}]]
create_blockage -region $eco_room -max_density 30
odb::dbStringProperty_create $block eco_room $eco_room

# ----------------------------------------------------------------------------
# Link pins
# ----------------------------------------------------------------------------

# West edge, in the order that the hub's link sections repeat, alternating
# between M4 and M6
set order [link_order ""]
set port_names {}
foreach port [$block getBTerms] {
    lappend port_names [$port getName]
}
if {[lsort $order] ne [lsort $port_names]} {
    error "link pin order does not match the ports: [llength $order] listed, [llength $port_names] ports"
}
place_column $order west 0 $slot_margin [expr {$die_height - $slot_margin}]
puts "Placed [llength $order] pins on the west edge"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

foreach variable {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($variable) cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched after global placement, as scan port index and clock
odb::dbStringProperty_create $block scan_chains "0:clk_core 1:clk_core"

write_db $::env(STAGE_OUT)
