# Port registers within 50 um of their pins, memory capture and launch flops within 100 um of their data pins
#
# These flops are packed into free sites next to their pins and stay fixed there for the rest of the
# flow, so their logic is placed round them and later legalisation cannot push them away. A fence per pin would hold them as well but splits the edge rows into
# many small regions that the buffers of the same ports could not enter.

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match *slgcp* [$master getName]]}
}

# A buffer or inverter: one input and one output pin besides the supplies.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# Registers that an input port reaches through repeaters only.
proc registers_after {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 3} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[registers_after [[signal_iterm $inst OUTPUT] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# The register that drives an output port through repeaters only.
proc register_before {net depth} {
    if {$net eq "NULL" || $depth > 3} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list $inst]
        } elseif {[is_repeater $inst]} {
            return [register_before [[signal_iterm $inst INPUT] getNet] [expr {$depth + 1}]]
        }
    }
    return {}
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# {inst x y limit} for each flop to anchor, in database units
proc anchor_targets {port_patterns} {
    set block [ord::get_db_block]
    set targets {}
    set seen {}
    set port_limit [ord::microns_to_dbu 50]
    set capture_limit [ord::microns_to_dbu 100]

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $port_patterns {
            if {[string match $pattern $name]} { set wanted 1 }
        }
        if {!$wanted} continue
        lassign [box_centre [$bterm getBBox]] x y
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [registers_after [$bterm getNet] 0]
        } else {
            set registers [register_before [$bterm getNet] 0]
        }
        if {![llength $registers]} {
            puts "anchor: port $name reaches no register through repeaters"
        }
        foreach inst $registers {
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            lappend targets [list $inst $x $y $port_limit]
        }
    }

    # The capture flop goes on the pin side of the memory, beyond its halo.
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        set box [$memory getBBox]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$memory getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [box_centre [$iterm getBBox]] x y
            set y [expr {$y < $middle_y ? [$box yMin] - $halo : [$box yMax] + $halo}]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {![is_register $inst] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                lappend targets [list $inst $x $y $capture_limit]
            }
        }

        # The registers that drive the data and address pins of one memory alone go on the same side, so that
        # the placer cannot pull them across the memory row after their other loads.
        foreach iterm [$memory getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match A_DIN* $pin] && ![string match A_ADDR* $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [box_centre [$iterm getBBox]] x y
            set y [expr {$y < $middle_y ? [$box yMin] - $halo : [$box yMax] + $halo}]
            foreach inst [register_before $net 0] {
                dict lappend launch $inst [list [$memory getName] $x $y]
            }
        }
    }
    if {[info exists launch]} {
        dict for {inst places} $launch {
            if {[dict exists $seen $inst] || [llength [lsort -unique [lmap place $places {lindex $place 0}]]] != 1} continue
            dict set seen $inst 1
            lassign [lindex $places 0] memory x y
            lappend targets [list $inst $x $y $capture_limit]
        }
    }
    return $targets
}

# free row pieces: {row y x_min x_max site_width orientation} and the intervals taken in each
proc free_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        lappend rows [list $row [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
    }
    return $rows
}

# x intervals of hard placement blockages that overlap a row
proc blocked_intervals {y_min y_max} {
    set intervals {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {[$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
        lappend intervals [list [$box xMin] [$box xMax]]
    }
    return $intervals
}

proc nearest_free_x {taken x_min x_max width site_width target} {
    set candidates [list [expr {$target - $width / 2}]]
    foreach interval $taken {
        lassign $interval left right
        lappend candidates $right [expr {$left - $width}]
    }
    set best {}
    foreach x $candidates {
        set x [expr {min(max($x, $x_min), $x_max - $width)}]
        set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
        if {$x < $x_min} continue
        set clear 1
        foreach interval $taken {
            lassign $interval left right
            if {$x < $right && $x + $width > $left} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set cost [expr {abs($x + $width / 2 - $target)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $x $cost]
        }
    }
    return $best
}

proc anchor_registers {port_patterns} {
    set targets [anchor_targets $port_patterns]
    set rows [free_rows]
    array set taken {}
    set anchored {}
    set worst 0
    foreach target $targets {
        lassign $target inst x y limit
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set best {}
        foreach row $rows {
            lassign $row id row_y x_min x_max site_width orientation
            set dy [expr {abs($row_y + $height / 2 - $y)}]
            if {$dy > $limit} continue
            if {$best ne "" && $dy >= [lindex $best 0]} continue
            set key [$id getName],$x_min
            if {![info exists taken($key)]} { set taken($key) [blocked_intervals $row_y [expr {$row_y + $height}]] }
            set found [nearest_free_x $taken($key) $x_min $x_max $width $site_width $x]
            if {$found eq ""} continue
            lassign $found free_x dx
            set cost [expr {$dx + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $free_x $row_y $orientation $key]
            }
        }
        if {$best eq "" || [lindex $best 0] > $limit} {
            error "anchor: no free site within [ord::dbu_to_microns $limit] um for [$inst getName]"
        }
        lassign $best cost free_x row_y orientation key
        lappend taken($key) [list $free_x [expr {$free_x + $width}]]
        $inst setOrient $orientation
        $inst setLocation $free_x $row_y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        set worst [expr {max($worst, $cost)}]
    }
    puts [format "anchor: %d registers held next to their pins, farthest %.1f um away" \
              [llength $anchored] [ord::dbu_to_microns $worst]]
    return $anchored
}

# Registers that an input port reaches through logic, up to the first register on each path
proc registers_in_cone {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    dict set found $inst 1
                } elseif {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# The registers that a ready input reaches go into its band, at the pin's x, where placement left them
# outside; detailed placement then finds them sites there.
proc hold_ready_registers {port y_min y_max} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    lassign [box_centre [$bterm getBBox]] x y
    set moved 0
    foreach inst [registers_in_cone [$bterm getNet]] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $y_min && [$box yMax] <= $y_max} continue
        set height [[$inst getMaster] getHeight]
        $inst setLocation $x [expr {($y_min + $y_max - $height) / 2}]
        incr moved
    }
    puts "ready cone of $port: $moved registers moved into the band"
}
