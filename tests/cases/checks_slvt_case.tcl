# ----------------------------------------------------------------------------
# checks_slvt_case.tcl : SLVT overuse for the SLVT share check
# ----------------------------------------------------------------------------

# Applied by slvt_share.tcl through CHECK_CASE to the loaded level; the check
# must fail on the level's share.

# Every second logic cell swapped to its SLVT twin
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
    }
    incr index
    if {$index % 2 == 0} {
        continue
    }
    set twin [[$block getDataBase] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
