# Placement regions of whole units: a unit's registers and the logic that feeds only them

# Cells of the unit: registers whose names match, then every cell whose loads all lie in the unit already
proc unit_cells {pattern} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            dict set members $inst 1
        }
    }
    set frontier [dict keys $members]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set candidate [$driver getInst]
                    if {[dict exists $members $candidate]} continue
                    set master [$candidate getMaster]
                    if {[$master isBlock] || [$master isSequential] || [$candidate getPlacementStatus] in {FIRM FIXED LOCKED}} continue
                    set owned 1
                    foreach output [$candidate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} {
                            set owned 0
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                                set owned 0
                                break
                            }
                        }
                    }
                    if {$owned} {
                        dict set members $candidate 1
                        lappend next $candidate
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $members]
}

# A fence across the core's width from one memory row's halo to another's, less a strip at its top
proc fence_unit {index pattern below above {top_strip 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    set y0 [expr {[[[memory_instance {*}$below] getBBox] yMax] + $halo}]
    set y1 [expr {[[[memory_instance {*}$above] getBBox] yMin] - $halo - [ord::microns_to_dbu $top_strip]}]
    set region [odb::dbRegion_create $block "unit_region_$index"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    set group [odb::dbGroup_create $region "unit_group_$index"]
    set area 0.0
    set cells [unit_cells $pattern]
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "region %d: %d cells, %.0f um2, of %s, from %.1f to %.1f um" $index [llength $cells] $area $pattern \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
