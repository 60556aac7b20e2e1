# Shared tie cells and the scan enable's buffer tree, both built by grouping neighbouring loads

set ::fanout_tree_round 0

# Hilbert index of a grid cell, so that loads close in the index are close on the die
proc hilbert_index {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) ? 1 : 0}]
        set ry [expr {($y & $step) ? 1 : 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$step - 1 - $x}]
                set y [expr {$step - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Loads in Hilbert order, cut into groups of at most max_fanout, none more than max_span um apart (Manhattan).
proc group_loads {iterms max_fanout max_span} {
    set span [ord::microns_to_dbu $max_span]
    set grid [ord::microns_to_dbu 5.0]
    set ordered {}
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        lappend ordered [list [hilbert_index [expr {$x / $grid}] [expr {$y / $grid}] 12] $iterm $x $y]
    }

    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 $ordered] {
        lassign $load index iterm x y
        set fits [expr {[llength $group] < $max_fanout}]
        foreach member $group {
            if {!$fits} break
            lassign $member other_x other_y
            if {abs($x - $other_x) + abs($y - $other_y) > $span} {
                set fits 0
            }
        }
        if {!$fits} {
            lappend groups $group
            set group {}
        }
        lappend group [list $x $y $iterm]
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# A new cell at the centre of a group, driving the group on a net of its own; the detailed placer legalises it.
proc drive_group {master output name group} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $output] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $group {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    set size [llength $group]
    $inst setLocation [expr {$sum_x / $size - [$master getWidth] / 2}] [expr {$sum_y / $size - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Synthesis leaves one tie cell of each kind with every constant load on its net. Each group of neighbouring
# loads gets a tie of its own. The kit's fanout limit of 8 holds for the tie output as for any other.
proc share_tie_cells {master_name port max_fanout max_span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]

    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        # ties kept for metal-only changes stay as placed
        if {[$inst isDoNotTouch]} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            error "tie net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        lappend ties $inst $net
    }

    # Repair would give each memory pin a tie of its own again, so the shared ties and their nets are kept.
    incr ::fanout_tree_round
    set count 0
    foreach group [group_loads $loads $max_fanout $max_span] {
        set tie [drive_group $master $port "tie_share${::fanout_tree_round}_[string range $master_name 7 end]_$count" $group]
        $tie setDoNotTouch 1
        [[$tie findITerm $port] getNet] setDoNotTouch 1
        incr count
    }

    foreach {inst net} $ties {
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts [format "tie sharing: %d loads of %s on %d cells (at most %d loads, %.0f um apart)" \
        [llength $loads] $master_name $count $max_fanout $max_span]
}

# A balanced buffer tree under a net with many loads: groups of neighbours get a buffer each, level by level,
# until the net's own driver has at most max_fanout loads. Each level allows three times the spread of the one
# below, and takes the next of the buffer masters given, the last for all levels above.
proc build_buffer_tree {net_name master_names max_fanout max_span} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }

    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set total [llength $loads]

    incr ::fanout_tree_round
    set level 0
    set span $max_span
    set added 0
    while {[llength $loads] > $max_fanout} {
        set master_name [lindex $master_names [expr {min($level, [llength $master_names] - 1)}]]
        set master [[ord::get_db] findMaster $master_name]
        set input [[$master findMTerm A] getName]
        set output [[$master findMTerm X] getName]
        set next {}
        set count 0
        foreach group [group_loads $loads $max_fanout $span] {
            set buffer [drive_group $master $output "${net_name}_tree${::fanout_tree_round}_${level}_$count" $group]
            set buffer_input [$buffer findITerm $input]
            $buffer_input connect $net
            lappend next $buffer_input
            incr count
        }
        incr added $count
        set loads $next
        set span [expr {$span * 3}]
        incr level
    }
    puts [format "buffer tree: %s, %d loads, %d levels (%s), %d buffers" $net_name $total $level $master_names $added]
}
