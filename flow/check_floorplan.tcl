# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(LEVEL_VARS)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc verdict {ok item detail} {
    global failures
    puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global design failures
    if {$failures} {
        puts "$design: $failures floorplan checks failed"
        exit 1
    }
    puts "$design: floorplan checks passed"
    exit 0
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# Starting utilization, macro halo (x, y), the ECO room, the edge of each
# port group and the scan chains of each partition, and the top's outline
set targets {
    xbar_quad {
        utilization 0.48
        halo        {2.0 2.0}
        eco_room    1
        edges       {* west}
        chains      2
    }
    xbar_hub {
        utilization 0.52
        halo        {2.0 1.0}
        eco_room    0
        edges       {ing_* north q*_* east eng_* west * south}
        chains      6
    }
    xbar_top {
        aspect      {1.45 1.55}
    }
}

# A bad case under tests/cases is applied to the design and the targets
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
if {![dict exists $targets $design]} {
    error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# Taps, port buffers and repair may add up to 8 points before the tree
set growth     0.08
set slvt_limit 0.25

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match CORE* [$master getType]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] low high
    set aspect [expr {double([$die dy]) / [$die dx]}]
    verdict [expr {$aspect >= $low && $aspect <= $high}] outline/aspect \
        [format "die %.2f x %.2f um, %.3f:1, within %.2f to %.2f" [microns [$die dx]] [microns [$die dy]] \
            $aspect $low $high]
}

if {[dict exists $target utilization]} {
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [file dirname $::env(STAGE_IN)]/2_floorplan.odb
set start [utilization [[$floorplan_db getChip] getBlock]]
set placed [utilization $block]
set planned [dict get $target utilization]
verdict [expr {abs($start - $planned) <= 0.01}] utilization/start \
    [format "%.1f%% at the floorplan, planned %.0f%%" [expr {100 * $start}] [expr {100 * $planned}]]
verdict [expr {$placed <= $planned + $growth}] utilization/placed \
    [format "%.1f%% placed, at most %.0f%%" [expr {100 * $placed}] [expr {100 * ($planned + $growth)}]]
}

# The top's partitions and pins are judged by sign-off
if {![dict exists $target chains]} {
    finish
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    verdict [expr {[$macro getOrient] in {R0 MY}}] macro/orient "$name [$macro getOrient]"
    verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] macro/fixed \
        "$name [$macro getPlacementStatus]"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                   [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macro/inside "$name"
}

# Every standard cell stays out of the halo around each macro
lassign [dict get $target halo] halo_x halo_y
set intruders 0
set margin_x [expr {round($halo_x * 1000) - 1}]
set margin_y [expr {round($halo_y * 1000) - 1}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin_x && [$box xMin] < [$keep xMax] + $margin_x &&
            [$box yMax] > [$keep yMin] - $margin_y && [$box yMin] < [$keep yMax] + $margin_y} {
            incr intruders
            if {$intruders <= 3} {
                puts "      [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] keepout/macros "$intruders cells within $halo_x um (x) or $halo_y um (y) of a macro"

# The ECO room beside the arbiter stays at low density
set room [odb::dbStringProperty_find $block eco_room]
if {![dict get $target eco_room]} {
    verdict [expr {$room eq "NULL"}] keepout/eco_room "none planned"
} elseif {$room eq "NULL"} {
    verdict 0 keepout/eco_room "no ECO room recorded"
} else {
    lassign [$room getValue] x0 y0 x1 y1
    set area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set area [expr {$area + [$box getDX] * [$box getDY] / 1e6}]
        }
    }
    set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    verdict [expr {$density <= 0.40}] keepout/eco_room [format "%.0f%% of %.0f x %.0f um at (%.1f, %.1f)" \
        [expr {100 * $density}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set edge ""
    foreach {pattern side} [dict get $target edges] {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [dict get {west xMin east xMax south yMin north yMax} $edge]
            set at [expr {[$box $side] == [$die $side]}]
            set layers [expr {$edge in {west east} ? {M4 M6} : {M5}}]
            if {!$at || $layer ni $layers} {
                lappend misplaced "$name ($layer)"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pins/sides \
    "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set limit [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
verdict [expr {[$top_layer getRoutingLevel] <= $limit}] layers/routing \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clock from $::env(MIN_CLK_ROUTING_LAYER)"

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $limit} {
                lappend high [$layer getName]
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend high [[$box getTechLayer] getName]
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] layers/supply_and_pins \
    "[llength $high] grid shapes or pins above M6 [lsort -unique $high]"

# ----------------------------------------------------------------------------
# Scan and threshold voltage
# ----------------------------------------------------------------------------

set chains [dict get $target chains]
set missing {}
foreach name [list scan_en] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend missing $name
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend missing $name
        }
    }
}
set extra [$block findBTerm "scan_in\[$chains\]"]
verdict [expr {[llength $missing] == 0 && $extra eq "NULL"}] scan/ports \
    "$chains chains planned, missing: [expr {[llength $missing] ? $missing : {none}}]"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
verdict [expr {$slvt <= $slvt_limit * $cells}] cells/slvt \
    [format "%d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
