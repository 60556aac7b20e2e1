# Setup and hold repair of the functional ECO on extracted parasitics, by new cells alone
source [file join [file dirname [info script]] setup.tcl]
read_stage 5_route 1
set reports $build/reports
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# extracted parasitics at both corners
proc read_extracted {name} {
    global platform build corner_capacitance_scale flow_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${name}_nominal.spef
    foreach {corner scale} $corner_capacitance_scale {
        exec python3 [file join $flow_dir spef_corner.py] $build/${name}_nominal.spef $build/${name}_$corner.spef $scale
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}

proc report_corner_slack {label} {
    foreach corner {slow fast} {
        foreach {kind check} {-max setup -min hold} {
            puts [format "eco %s: %s %s worst %.3f ns, total %.3f ns" $label $corner $check \
                [worst_slack -corner $corner $kind] [total_negative_slack -corner $corner $kind]]
        }
    }
}
read_extracted 5_eco_before

report_corner_slack "before repair"
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/5_eco_hold_before.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/5_eco_setup_before.rpt

# cells and rewired pins of the ECO, from its edit list
set new_cells {}
set endpoints {}
set stream [open $env(ECO_EDITS)]
foreach line [split [read $stream] "\n"] {
    set command [lindex $line 0]
    if {$command eq "eco_cell"} {
        dict set new_cells [lindex $line 1] 1
    } elseif {$command eq "eco_disconnect"} {
        dict set endpoints "[lindex $line 1]/[lindex $line 2]" 1
    } elseif {$command eq "eco_connect" && [lindex $line 2] in {D RESET_B SCD} && [string match {*$_*} [lindex $line 1]]} {
        dict set endpoints "[lindex $line 1]/[lindex $line 2]" 1
    }
}
close $stream

# slack at the pins that the ECO rewired
proc report_eco_endpoints {label} {
    global endpoints reports
    set pins [get_pins [dict keys $endpoints]]
    foreach corner {slow fast} {
        foreach {kind check} {max setup min hold} {
            set file $reports/5_eco_${check}_${corner}_rewired_[string map {" " _} $label].rpt
            report_checks -to $pins -corner $corner -path_delay $kind -digits 3 > $file
            set stream [open $file]
            set text [read $stream]
            close $stream
            if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> worst]} {
                error "eco: no slack in $file"
            }
            puts [format "eco %s: %d rewired pins, %s %s worst %.3f ns" $label [llength $pins] $corner $check $worst]
        }
    }
}
report_eco_endpoints "before repair"

# cells and places before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair may add cells and size the ECO's own; every cell of the start is held as it is.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
set_route_adjustments
global_route -start_incremental

# The new cones reuse nets of the start, which can take a driver past the Liberty fanout limit of 8.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical_before.rpt
repair_design
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_eco_electrical_after.rpt

# Repair sizes a driver of the start now and then in spite of dont_touch. Such a cell gets its own master back.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_cells $name]} continue
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco: $name sized to [[$inst getMaster] getName] by repair, set back to $master"
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
}

# Only ends that miss are repaired, so that paths of 1.0 that meet the margins get no new cells. Setup aims at no
# loss rather than ECO_SETUP_MARGIN, since the cells of the start are held.
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -hold_missed_only
repair_timing -setup -setup_margin 0
# Repair can shift a cell of the start by a site or two, which goes back before legalisation.
foreach inst $locked {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_cells $name]} continue
    set place [lindex [dict get $before $name] 1]
    if {[$inst getLocation] ne $place} {
        puts "eco: $name shifted by repair to [$inst getLocation], set back to $place"
        $inst setLocation {*}$place
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
unset_dont_touch [get_cells $held]

# nets whose pins were added, resized or moved lose their wires and are routed again
set touched {}
set added 0
set changed 0
set moved_start {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq $now} {
        continue
    } else {
        incr changed
        if {![dict exists $new_cells $name]} {
            lappend moved_start $name
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach name [lrange $moved_start 0 4] {
    set inst [$block findInst $name]
    puts "eco: $name was [dict get $before $name], now [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
if {[llength $moved_start]} {
    error "eco: [llength $moved_start] cells of the start resized or moved, first [lrange $moved_start 0 4]"
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas

read_extracted 5_eco_after
report_corner_slack "after repair"
report_eco_endpoints "after repair"
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/5_eco_hold_after.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/5_eco_setup_after.rpt
report_design_area

save_stage 5_eco
