# Functional ECO on the routed 1.0 database: the edit list of flow/eco_cones.py, new cells placed, global routes
source [file join [file dirname [info script]] setup.tcl]
# The start lies in 1.0's folder, not in FLOW_OUT, so read_stage is written out here.
read_libraries
read_db $env(ECO_START)
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# cells and places before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set_route_adjustments
global_route -start_incremental

# edit commands of the list
set touched {}
set added {}
set removed 0

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_cell {name master} {
    global block db added
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    odb::dbInst_create $block $cell $name
    lappend added $name
}

proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "eco: $inst_name/$pin is connected already"
    }
    $iterm connect [find_net $net_name]
    dict set touched $net_name 1
}

proc eco_disconnect {inst_name pin} {
    global touched
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    dict set touched [$net getName] 1
    $iterm disconnect
}

proc eco_remove {inst_name} {
    global touched removed
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

proc eco_place {inst_name x y} {
    set inst [find_inst $inst_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

source $env(ECO_EDITS)
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# new cells into free sites, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Only new cells may have moved.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] cells of the start moved or changed, first [lrange $moved 0 4]"
}

# nets left without pins go, the others lose their wires and are routed again
set rerouted 0
set deleted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr deleted
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again, $deleted nets without pins removed"
global_route -end_incremental -congestion_report_file $reports/5_1_functional_congestion.rpt

set stream [open $reports/5_1_functional_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
save_stage 5_1_functional
