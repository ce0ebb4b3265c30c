# ----------------------------------------------------------------------------
# pdn.tcl : top power grid with M7 supply pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 and straps on M7 only. M7 straps are the block's supply
# pins, fed by the SoC grid. The top's rows are strips and channels a few um
# wide, so the rails are joined to M7 by via stacks rather than by M5 and M6
# straps, which would also block the link wires across the hub channel. The
# pitch puts a VDD and a VSS strap over every strip, the west one included.
# Every array of V6 cuts, in the stacks here and over the partitions, is
# spread to a pitch of 78 nm, because pdngen's default leaves 34 nm between
# cuts and the kit's rule asks for 45 nm.
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
set strap_offset 1.44
if {[info exists ::env(TOP_STRAP_OFFSET)]} {
    # For the check's bad case only
    set strap_offset $::env(TOP_STRAP_OFFSET)
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
#
# No strap may cover the end of a row or the edge of a partition in part.
# Where one did (offset 1.0: the strap at x = 83.32 to 83.87 um over the
# first site of the channel rows east of the hub), pdngen cut the rail's via
# stack to the overlap, and its 336 nm M5 shape is an even multiple of the
# layer's minimum width, which the deck's M5.W.3 forbids (70 markers). At
# offset 1.44 the straps lie, modulo their pitch, between every row end and
# partition edge of the outline with at least 0.23 um to spare, and both
# straps of a pair still fall on the west strip. The check after pdngen
# below stops the stage if an outline change brings an edge under a strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# Partition supply pins are M6 straps, met by the top's M7 straps
set partition_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend partition_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_cells] \
    -orient {R0} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Check: no row end and no partition edge under an M7 strap
# ----------------------------------------------------------------------------

set edges {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        lappend edges [list $x [$box yMin] [$box yMax] "row [$row getName]"]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            lappend edges [list $x [$box yMin] [$box yMax] "partition [$inst getName]"]
        }
    }
}
set covered 0
set straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            incr straps
            foreach edge $edges {
                lassign $edge x y_min y_max what
                if {$x > [$box xMin] && $x < [$box xMax] && $y_min < [$box yMax] && $y_max > [$box yMin]} {
                    if {$covered < 10} {
                        puts [format "strap check: %s strap at x = %.3f to %.3f um covers the end of %s at x = %.3f um" \
                            $net_name [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] $what [expr {$x / 1000.0}]]
                    }
                    incr covered
                }
            }
        }
    }
}
if {$straps == 0} {
    error "strap check: no M7 strap found"
}
if {$covered > 0} {
    error "strap check: $covered row ends or partition edges lie under an M7 strap (offset $strap_offset)"
}
puts "strap check: $straps M7 straps, no row end or partition edge under one"

write_db $::env(STAGE_OUT)
