# Scan chains stitched by location: chains 0 to 6 on clk, chain 7 on reg_clk

set clk_chains 7
set reg_clk_chain 7
set serpentine_band 40.0
# A chain may not end on a synchronizer's first stage, which would then feed the scan output too.
set sync_first_stage {*stage1_q*}

# The clock port behind a register's clock pin, through repeaters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } else {
            # An inverter or any other gate would put the register on another edge or a derived clock.
            return "$master:[$inst getName]"
        }
    }
    return ""
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# South to north in bands, west to east and back within each band.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [location_of $inst] x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $bterm connect $net
    }
    return $net
}

proc stitch_chain {index flops} {
    global sync_first_stage
    set block [ord::get_db_block]

    # end on the last flop that is not a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [string match $sync_first_stage [[lindex $flops $last] getName]]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net "scan_in\[$index\]" scan_chain${index}_in]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
    }

    # The scan output was tied low until now.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
        $bterm disconnect
        if {![llength [$tie_net getBTerms]]} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
    }
    $bterm connect $previous
    return [llength $flops]
}

proc stitch_scan_chains {} {
    global clk_chains reg_clk_chain serpentine_band
    set domains [dict create clk {} reg_clk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $source]} {
            error "scan flop [$inst getName] is clocked from '$source', not from clk or reg_clk"
        }
        dict lappend domains $source $inst
    }

    # clk flops in vertical strips of equal count, one strip a chain
    set by_x {}
    foreach inst [dict get $domains clk] {
        lappend by_x [list [lindex [location_of $inst] 0] $inst]
    }
    set by_x [lmap item [lsort -real -index 0 $by_x] { lindex $item 1 }]
    set total [llength $by_x]
    for {set chain 0} {$chain < $clk_chains} {incr chain} {
        set first [expr {$chain * $total / $clk_chains}]
        set last [expr {($chain + 1) * $total / $clk_chains - 1}]
        set length [stitch_chain $chain [serpentine [lrange $by_x $first $last] $serpentine_band]]
        puts "scan: chain $chain on clk, $length flops"
    }

    set length [stitch_chain $reg_clk_chain [serpentine [dict get $domains reg_clk] $serpentine_band]]
    puts "scan: chain $reg_clk_chain on reg_clk, $length flops"
}
