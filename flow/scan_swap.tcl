# ----------------------------------------------------------------------------
# scan_swap.tcl : replace plain flops by scan flops
# ----------------------------------------------------------------------------

# Sourced by each level's floorplan before the outline is sized. Every
# DFFHQNxN becomes the SDFHxN of the same drive and Vt, which keeps the QN
# output, so the function is unchanged with the scan enable low. The chain
# inputs stay open until stitching after global placement.

# Synchronizer stages stay plain, so that no chain runs through a crossing.
# The reset synchronizers' flops have an asynchronous reset and no scan twin.
set scan_excluded {*_sync/*}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # A new instance of the same name takes over the three nets
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped, $kept synchronizer flops kept plain"
