# Post-route repair of setup and hold on extracted parasitics, with an incremental route of the changed nets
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

    # port budgets on the extracted tree, and the wires again behind the SDC's loads
    read_constraints
    foreach {corner scale} $corner_capacitance_scale {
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

# One round: repair on the extracted wires, legalise the new and resized cells, and route again the nets
# whose pins changed.
proc eco_round {} {
    global block reports env
    # cells and places before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Only new and resized cells may move: the rest are locked through legalisation.
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
        }
    }
    set_route_adjustments
    global_route -start_incremental

    # The router's own hold options (tools/) keep the repair to the ends that miss the margin.
    repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) {*}$env(ECO_HOLD_OPTIONS)
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)

    # Hold buffers in front of memory pins can break the pins' own slew limit, which repair_timing leaves.
    repair_design
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # nets whose pins were added, resized or moved lose their wires and are routed again
    set touched {}
    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq $now} {
            continue
        } else {
            incr changed
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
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
}

# A round's new wires can cost some of what it repaired, so a second round runs while either check misses.
set rounds 0
while {1} {
    eco_round
    incr rounds
    read_extracted 5_eco_after
    report_corner_slack "after round $rounds"
    set missed [expr {[worst_slack -corner slow -max] < 0 || [worst_slack -corner fast -min] < 0 || [worst_slack -corner slow -min] < 0}]
    if {!$missed || $rounds >= $env(ECO_ROUNDS)} break
}

report_corner_slack "after repair"
report_design_area

save_stage 5_eco
