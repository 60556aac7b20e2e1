# Memory clock branch: each memory clock pin hangs on the clk tree where it arrives a set lead ahead of the registers

# True if the buffer reaches the port through buffers alone, so no clock gate lies between.
proc ungated_from_port {buffer port} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set buffer $driver
    }
    return 0
}

# Buffers of the clock's tree and the nets they drive, leaving out every branch behind a clock gate.
proc clock_tree_nets {clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![ungated_from_port $inst $clock]} continue
        lappend nets [list $inst [$output getNet]]
    }
    return $nets
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# The tree net whose driver arrives nearest the wanted time, with some weight on distance.
proc nearest_tap {candidates x y wanted} {
    set best {}
    foreach candidate $candidates {
        lassign $candidate driver net
        if {[sink_count $net] >= 8} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set arrival [late_arrival "[$driver getName]/X"]
        set cost [expr {abs($arrival - $wanted) + $distance * 0.0002}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    return [lindex $best 1]
}

# Flops whose D pin a memory's DOUT net reaches through single-input cells alone
proc capture_flops {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 6} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
            continue
        }
        set inputs 0
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            switch [[$other getMTerm] getIoType] {
                INPUT { incr inputs }
                OUTPUT { set output $other }
            }
        }
        if {$inputs == 1 && $output ne "NULL"} {
            lappend found {*}[capture_flops [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

proc capture_clock_centre {memory} {
    set flops {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        lappend flops {*}[capture_flops [$iterm getNet] 0]
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} {
        error "no capture flop behind the DOUT pins of [$memory getName]"
    }
    set arrivals [lsort -real [lmap flop $flops { late_arrival "$flop/CLK" }]]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# memory_pins: {iterm net} of each memory clock pin, taken off the tree before it was built.
# Each memory is aimed the lead ahead of the middle of its own capture flops' clock arrivals, so that the
# earliest and the latest flop are equally far from the lead.
proc join_memory_clocks {memory_pins lead} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set candidates [clock_tree_nets clk]

    # one buffer a memory, placed at its clock pin
    set branches {}
    set index 0
    foreach pair $memory_pins {
        set memory_pin [lindex $pair 0]
        lassign [$memory_pin getAvgXY] found x y
        set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$index"]
        set branch [odb::dbNet_create $block "memory_clock_$index"]
        $branch setSigType CLOCK
        [$buffer findITerm X] connect $branch
        $memory_pin connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set target [expr {[capture_clock_centre [$memory_pin getInst]] - $lead}]
        # A buffer and its wire take about 0.15 ns at the slow corner; the loop below corrects that guess.
        lappend branches [list $memory_pin $buffer $x $y 0.15 $target]
        incr index
    }

    # Tap, measure and tap again with the measured branch delay.
    for {set round 0} {$round < 3} {incr round} {
        set updated {}
        foreach branch $branches {
            lassign $branch memory_pin buffer x y branch_delay target
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [nearest_tap $candidates $x $y [expr {$target - $branch_delay}]]
            lappend updated [list $memory_pin $buffer $x $y $branch_delay $target]
        }
        estimate_parasitics -placement
        set branches {}
        foreach branch $updated {
            lassign $branch memory_pin buffer x y branch_delay target
            set measured [expr {[late_arrival "[[$memory_pin getInst] getName]/A_CLK"] - [late_arrival "[$buffer getName]/A"]}]
            lappend branches [list $memory_pin $buffer $x $y $measured $target]
        }
    }

    foreach branch $branches {
        lassign $branch memory_pin buffer x y branch_delay target
        set arrival [late_arrival "[[$memory_pin getInst] getName]/A_CLK"]
        puts [format "memory clock: %s on %s at %.2f ns, %.2f ns ahead of the middle of its capture flops" \
                  [[$memory_pin getInst] getName] [[[$buffer findITerm A] getNet] getName] $arrival [expr {$target + $lead - $arrival}]]
    }
}
