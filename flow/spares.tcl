# Spare islands for metal-only changes, placed after the first global placement and held in place

set spare_tile 200.0
set spare_tie_fanout 8
set spare_cells {
    flop0 sg13g2_sdfrbp_1
    flop1 sg13g2_sdfrbp_1
    mux   sg13g2_mux2_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0  sg13g2_nor2_1
    nor1  sg13g2_nor2_1
    aoi   sg13g2_a21oi_1
    oai   sg13g2_o21ai_1
    xor   sg13g2_xor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    buf0  sg13g2_buf_4
    buf1  sg13g2_buf_4
    delay sg13g2_dlygate4sd3_1
}

# The reset that a domain's synchronizer drives: the load of its second stage with the most loads of its own.
proc synchronized_reset {synchronizer} {
    set block [ord::get_db_block]
    set stage ""
    # under any hierarchy prefix: the one-lane top holds the core as u_core
    foreach inst [$block getInsts] {
        if {[regexp "(^|\\.)${synchronizer}\\.stage2_q" [$inst getName]]} {
            if {$stage ne ""} {
                error "two second stages of $synchronizer"
            }
            set stage $inst
        }
    }
    if {$stage eq ""} {
        error "no second stage of $synchronizer"
    }
    set best ""
    set best_loads 0
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set loads [llength [[$output getNet] getITerms]]
            if {$loads > $best_loads} {
                set best [$output getNet]
                set best_loads $loads
            }
        }
    }
    if {$best eq "" || $best_loads < 100} {
        error "no synchronized reset behind $synchronizer"
    }
    return $best
}

proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$bterm getNet]
}

# Row pieces with the x intervals already taken in each: blockages and cells held in place
proc spare_row_map {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    }
    # Partial blockages count too, because the legality check refuses held cells under any blockage.
    set taken {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        lappend taken [$blockage getBBox]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend taken [$inst getBBox]
        }
    }
    set map {}
    foreach row $rows {
        lassign $row y x_min x_max site_width orientation y_max
        set intervals {}
        foreach box $taken {
            if {[$box yMax] <= $y || [$box yMin] >= $y_max} continue
            if {[$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
            lappend intervals [list [$box xMin] [$box xMax]]
        }
        lappend map [list $y $x_min $x_max $site_width $orientation $intervals]
    }
    return $map
}

# Cells split over rows of at most the given width, in list order
proc pack_rows {widths limit} {
    set rows {}
    set row {}
    set used 0
    foreach {name width} $widths {
        if {[llength $row] && $used + $width > $limit} {
            lappend rows $row
            set row {}
            set used 0
        }
        lappend row $name $width
        incr used $width
    }
    if {[llength $row]} {
        lappend rows $row
    }
    return $rows
}

proc row_width {row} {
    set sum 0
    foreach {name width} $row {
        incr sum $width
    }
    return $sum
}

# The free spot nearest the target for a block of rows: {x y_first cost}, or empty.
proc island_spot {map box rows target_x target_y row_height} {
    lassign $box x0 y0 x1 y1
    set width 0
    foreach row $rows {
        set width [expr {max($width, [row_width $row])}]
    }
    set count [llength $rows]
    set by_y {}
    foreach piece $map {
        lassign $piece y x_min x_max
        if {$y < $y0 || $y + $row_height > $y1 || $x_max <= $x0 || $x_min >= $x1} continue
        dict lappend by_y $y $piece
    }
    set best {}
    foreach y [lsort -integer [dict keys $by_y]] {
        # candidate x positions: the target and every free edge of the first row's pieces
        foreach first [dict get $by_y $y] {
            lassign $first - x_min x_max site_width
            set low [expr {max($x_min, $x0)}]
            set high [expr {min($x_max, $x1)}]
            set candidates [list [expr {$target_x - $width / 2}] $low [expr {$high - $width}]]
            foreach interval [lindex $first 5] {
                lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
            }
            foreach x $candidates {
                set x [expr {$x_min + (($x - $x_min + $site_width - 1) / $site_width) * $site_width}]
                if {$x < $low || $x + $width > $high} continue
                set clear 1
                for {set index 0} {$index < $count && $clear} {incr index} {
                    set row_y [expr {$y + $index * $row_height}]
                    if {![dict exists $by_y $row_y]} {
                        set clear 0
                        break
                    }
                    set fits 0
                    foreach piece [dict get $by_y $row_y] {
                        lassign $piece - p_min p_max p_site - intervals
                        if {$x < $p_min || $x + $width > $p_max || ($x - $p_min) % $p_site} continue
                        set fits 1
                        foreach interval $intervals {
                            if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
                                set fits 0
                            }
                        }
                        if {$fits} break
                    }
                    set clear $fits
                }
                if {!$clear} continue
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $count * $row_height / 2 - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 2]} {
                    set best [list $x $y $cost]
                }
            }
        }
    }
    return $best
}

proc band_at {y} {
    global bands
    set top 0.0
    foreach {name height} $bands {
        set top [expr {$top + $height}]
        if {[ord::dbu_to_microns $y] < $top} {
            return $name
        }
    }
    return [lindex $bands end-1]
}

# Inputs tied low: every signal input of a gate, and the data input of a flop
proc tied_pins {name master} {
    if {[string match flop* $name]} {
        return D
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc connect_spare {inst pin net} {
    if {$net eq "" || $net eq "NULL"} {
        error "no net for [$inst getName]/$pin"
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
    $net setDoNotTouch $kept
}

# Spare reset and scan-enable pins wait until the trees of these nets are built, then join the leaf net nearest
# to them. Joined at the root, the islands' loads, one pair a tile, had repair add a branch to almost every island.
set spare_leaf_joins {}

proc join_spare_leaves {max_fanout} {
    set joined 0
    set farthest 0
    set trees {}
    foreach {inst pin root} $::spare_leaf_joins {
        # each net of the root's buffer tree with its load count and the places of its functional loads
        if {![dict exists $trees [$root getName]]} {
            set pending [list $root]
            set nets {}
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                set count 0
                set places {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    incr count
                    set load [$iterm getInst]
                    if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                        set next [[$load findITerm X] getNet]
                        if {$next ne "NULL"} {
                            lappend pending $next
                        }
                    } elseif {![string match spare_* [$load getName]]} {
                        lassign [$iterm getAvgXY] found lx ly
                        if {$found} {
                            lappend places $lx $ly
                        }
                    }
                }
                dict set nets [$net getName] [list $net $count $places]
            }
            dict set trees [$root getName] $nets
        }
        set nets [dict get $trees [$root getName]]

        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {name entry} $nets {
            lassign $entry net count places
            if {$count >= $max_fanout} continue
            foreach {lx ly} $places {
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $name]
                }
            }
        }
        if {$best eq ""} {
            error "no leaf of [$root getName] for [$inst getName]/$pin"
        }
        lassign [dict get $nets [lindex $best 1]] net count places
        connect_spare $inst $pin $net
        dict set trees [$root getName] [lindex $best 1] [list $net [expr {$count + 1}] $places]
        set farthest [expr {max($farthest, [lindex $best 0])}]
        incr joined
    }
    puts [format "spare leaves: %d reset and scan-enable pins joined their nearest leaf nets, the farthest %.1f um away" \
        $joined [ord::dbu_to_microns $farthest]]
}

proc place_spare_islands {} {
    global spare_tile spare_tie_fanout spare_cells
    set db [ord::get_db]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tile [ord::microns_to_dbu $spare_tile]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set widths {}
    foreach {name master_name} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        lappend widths $name [$master getWidth]
    }
    set tielo [$db findMaster sg13g2_tielo]
    set inputs 0
    foreach {name master_name} $spare_cells {
        incr inputs [llength [tied_pins $name [$db findMaster $master_name]]]
    }
    set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend widths tie$index [$tielo getWidth]
    }
    set total [row_width $widths]

    set clk_reset [synchronized_reset u_clk_reset_sync]
    set reg_clk_reset [synchronized_reset u_reg_reset_sync]
    set scan_enable [port_signal scan_en]
    set clk_net [port_signal clk]
    set reg_clk_net [port_signal reg_clk]

    set map [spare_row_map]
    set columns [expr {([$die xMax] - [$die xMin] + $tile - 1) / $tile}]
    set tile_rows [expr {([$die yMax] - [$die yMin] + $tile - 1) / $tile}]
    set core [$block getCoreArea]
    set islands {}
    set skipped {}
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {max([$die xMin] + $column * $tile, [$core xMin])}]
            set y0 [expr {max([$die yMin] + $row * $tile, [$core yMin])}]
            set x1 [expr {min([$die xMin] + ($column + 1) * $tile, [$core xMax])}]
            set y1 [expr {min([$die yMin] + ($row + 1) * $tile, [$core yMax])}]
            set has_rows 0
            foreach piece $map {
                lassign $piece y x_min x_max
                if {$y >= $y0 && $y + $row_height <= $y1 && $x_max > $x0 && $x_min < $x1} {
                    set has_rows 1
                    break
                }
            }
            if {!$has_rows} continue
            set target_x [expr {($x0 + $x1) / 2}]
            set target_y [expr {($y0 + $y1) / 2}]
            set spot {}
            foreach split {1 2 3 4 6} {
                set limit [expr {$total / $split + [[$db findMaster sg13g2_sdfrbp_1] getWidth]}]
                set packed [pack_rows $widths $limit]
                set spot [island_spot $map [list $x0 $y0 $x1 $y1] $packed $target_x $target_y $row_height]
                if {$spot ne ""} break
            }
            if {$spot eq ""} {
                lappend skipped "${column}_$row"
                continue
            }
            lappend islands [list $column $row $packed {*}$spot]
            # the island's sites are taken for the next ones
            lassign $spot x y
            set index 0
            foreach packed_row $packed {
                set row_y [expr {$y + $index * $row_height}]
                set updated {}
                foreach piece $map {
                    lassign $piece py p_min p_max p_site p_orient intervals
                    if {$py == $row_y && $x >= $p_min && $x < $p_max} {
                        lappend intervals [list $x [expr {$x + [row_width $packed_row]}]]
                    }
                    lappend updated [list $py $p_min $p_max $p_site $p_orient $intervals]
                }
                set map $updated
                incr index
            }
        }
    }
    if {[llength $skipped]} {
        error "spare islands: no room in tiles $skipped"
    }

    # cells, ties and nets of each island
    set gates {}
    set flops_by_band {}
    set islands_by_band {}
    foreach island $islands {
        lassign $island column row packed x y
        set prefix "spare_${column}_${row}"
        set band [band_at $y]
        set cells {}
        set index 0
        foreach packed_row $packed {
            set row_y [expr {$y + $index * $row_height}]
            set orientation R0
            foreach piece $map {
                if {[lindex $piece 0] == $row_y && $x >= [lindex $piece 1] && $x < [lindex $piece 2]} {
                    set orientation [lindex $piece 4]
                }
            }
            set cell_x $x
            foreach {name width} $packed_row {
                set master_name [expr {[string match tie* $name] ? "sg13g2_tielo" : [dict get $spare_cells $name]}]
                set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$name"]
                $inst setOrient $orientation
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                dict set cells $name $inst
                incr cell_x $width
            }
            incr index
        }

        # every data input tied low, at most the fanout limit on each tie
        set ties {}
        for {set index 0} {$index < $tie_count} {incr index} {
            set net [odb::dbNet_create $block "${prefix}_low$index"]
            [[dict get $cells tie$index] findITerm L_LO] connect $net
            lappend ties $net
        }
        set loads 0
        foreach {name master_name} $spare_cells {
            set inst [dict get $cells $name]
            foreach pin [tied_pins $name [$inst getMaster]] {
                connect_spare $inst $pin [lindex $ties [expr {$loads / $spare_tie_fanout}]]
                incr loads
            }
            if {![string match flop* $name]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        for {set index 0} {$index < $tie_count} {incr index} {
            [dict get $cells tie$index] setDoNotTouch 1
        }

        # flops: the domain's synchronized reset, scan enable; clock from the band's spare gate below
        set reset [expr {$band eq "register" ? $reg_clk_reset : $clk_reset}]
        foreach name {flop0 flop1} {
            set flop [dict get $cells $name]
            lappend ::spare_leaf_joins $flop RESET_B $reset
            lappend ::spare_leaf_joins $flop SCE $scan_enable
            dict lappend flops_by_band $band $flop
        }
        dict lappend islands_by_band $band [list $x $y [lindex $ties end] $prefix]
    }

    # One spare clock gate for each band, in its island nearest the band's centre, enable tied low. A tie-high
    # cell beside it, with its output open, takes the enable in a metal-only change that uses the band's flops.
    set gate_master [$db findMaster sg13g2_slgcp_1]
    set tiehi [$db findMaster sg13g2_tiehi]
    set gate_width [expr {[$gate_master getWidth] + [$tiehi getWidth]}]
    foreach band [dict keys $flops_by_band] {
        set members [dict get $islands_by_band $band]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set best ""
        foreach member $members {
            lassign $member mx my tie prefix
            set distance [expr {abs($mx - $centre_x) + abs($my - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $mx $my $tie $prefix]
            }
        }
        lassign $best - mx my tie prefix
        set gate [odb::dbInst_create $block $gate_master "spare_gate_$band"]
        set spot [island_spot $map [list [expr {$mx - $tile / 4}] [expr {$my - $tile / 4}] [expr {$mx + $tile / 4}] [expr {$my + $tile / 4}]] \
            [list [list gate $gate_width]] $mx $my $row_height]
        if {$spot eq ""} {
            error "no room for the spare clock gate of band $band"
        }
        lassign $spot gx gy
        set high [odb::dbInst_create $block $tiehi "spare_gate_${band}_high"]
        foreach piece $map {
            if {[lindex $piece 0] == $gy && $gx >= [lindex $piece 1] && $gx < [lindex $piece 2]} {
                $gate setOrient [lindex $piece 4]
                $high setOrient [lindex $piece 4]
            }
        }
        $gate setLocation $gx $gy
        $gate setPlacementStatus FIRM
        $high setLocation [expr {$gx + [$gate_master getWidth]}] $gy
        $high setPlacementStatus FIRM
        $high setDoNotTouch 1
        set updated {}
        foreach piece $map {
            lassign $piece py p_min p_max p_site p_orient intervals
            if {$py == $gy && $gx >= $p_min && $gx < $p_max} {
                lappend intervals [list $gx [expr {$gx + $gate_width}]]
            }
            lappend updated [list $py $p_min $p_max $p_site $p_orient $intervals]
        }
        set map $updated

        connect_spare $gate CLK [expr {$band eq "register" ? $reg_clk_net : $clk_net}]
        connect_spare $gate GATE $tie
        lappend ::spare_leaf_joins $gate SCE $scan_enable
        set clock [odb::dbNet_create $block "spare_gate_${band}_clk"]
        connect_spare $gate GCLK $clock
        foreach flop [dict get $flops_by_band $band] {
            connect_spare $flop CLK $clock
        }
        lappend gates $gate
    }

    set count 0
    set area 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "spare islands: %d islands in %d x %d tiles of %.0f um, %d spare gates, %d instances, %.0f um2" \
        [llength $islands] $columns $tile_rows $spare_tile [llength $gates] $count $area]
}

# Both tie cells of each revision bit side by side, next to the logic that reads the bit, and kept as they are
proc place_revision_ties {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set map [spare_row_map]
    set reach [ord::microns_to_dbu 50]
    set bits {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*u_metal_bit)\.u_tie_(hi|lo)$} [$inst getName] -> wrapper kind]} {
            dict set bits $wrapper $kind $inst
        }
    }
    if {![dict size $bits]} {
        error "no revision bits"
    }
    dict for {wrapper cells} $bits {
        if {[dict size $cells] != 2} {
            error "revision bit $wrapper lacks a tie cell"
        }
        set high [dict get $cells hi]
        set low [dict get $cells lo]
        set loads {}
        foreach tie [list $high $low] {
            set net [[lindex [$tie getITerms] 0] getNet]
            foreach mterm_iterm [$tie getITerms] {
                if {[$mterm_iterm isOutputSignal]} { set net [$mterm_iterm getNet] }
            }
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $tie} { lappend loads $iterm }
            }
            $net setDoNotTouch 1
        }
        if {[llength $loads] != 1} {
            error "revision bit $wrapper drives [llength $loads] pins, not one"
        }
        lassign [iterm_location [lindex $loads 0]] target_x target_y
        set pair [list hi [[$high getMaster] getWidth] lo [[$low getMaster] getWidth]]
        set box [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
        set spot [island_spot $map $box [list $pair] $target_x $target_y $row_height]
        if {$spot eq ""} {
            error "no room for the ties of $wrapper"
        }
        lassign $spot x y
        set orientation R0
        set updated {}
        foreach piece $map {
            lassign $piece py p_min p_max p_site p_orient intervals
            if {$py == $y && $x >= $p_min && $x < $p_max} {
                set orientation $p_orient
                lappend intervals [list $x [expr {$x + [row_width $pair]}]]
            }
            lappend updated [list $py $p_min $p_max $p_site $p_orient $intervals]
        }
        set map $updated
        set cell_x $x
        foreach tie [list $high $low] {
            $tie setOrient $orientation
            $tie setLocation $cell_x $y
            $tie setPlacementStatus FIRM
            $tie setDoNotTouch 1
            incr cell_x [[$tie getMaster] getWidth]
        }
        puts [format "revision bit %s: ties at (%.2f, %.2f), %.1f um from the bit's load" $wrapper \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [lindex $spot 2]]]
    }
}
