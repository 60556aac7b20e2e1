# Metal revision 1 on the routed base: the LLR FIFO's high-water flag in spare cells, REVISION bit 0 on its
# tie-high cell, and an incremental route of the changed nets. No cell is added, removed, moved or resized.
source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db $env(METAL_BASE_DB)
set_cut_resistance
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports $build/reports

# The global router follows the changes from here, so that only the changed nets are routed again.
set_route_adjustments
global_route -start_incremental

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal eco: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal eco: net [$net getName] has no driver"
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every changed net loses its wires and is routed again.
set touched {}
set changes {}
set held_nets {}
proc rewire {inst pin net} {
    global touched changes
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    # spare cells, ties and their nets are held against repair, not against this change
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend ::held_nets $other
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach other $::held_nets {
        $other setDoNotTouch 1
    }
    set ::held_nets {}
    dict set touched [$net getName] $net
    lappend changes [format "%s/%s: %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# the net on an output pin, a new one where the pin is open
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        rewire $inst $pin $net
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "metal eco: net $name exists"
    }
    return $net
}

# the spare gate at the root of a spare flop's clock tree
proc spare_gate_of {flop} {
    set net [pin_net $flop CLK]
    while {1} {
        set driver [[driver_of $net] getInst]
        if {[string match spare_gate_* [$driver getName]]} {
            return $driver
        }
        set net [pin_net $driver A]
    }
}

# Spare islands by the distance of their flops to a point; the register band's islands are on reg_clk.
proc nearest_island {x y want_clk used} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_\d+_\d+)_flop0$} [$inst getName] -> island]} continue
        if {$island in $used} continue
        if {$want_clk && [string match *register [[spare_gate_of $inst] getName]]} continue
        lassign [location_of $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $island]
        }
    }
    if {$best eq ""} {
        error "metal eco: no free island"
    }
    return [lindex $best 1]
}

proc spare {island name} {
    set inst [[ord::get_db_block] findInst ${island}_$name]
    if {$inst eq "NULL"} {
        error "metal eco: no spare ${island}_$name"
    }
    return $inst
}

# nets that the change joins
set drop_flop [find_inst {(^|\.)u_llr_fifo\.drop_q(\$|$)}]
set start_net [pin_net [find_inst {(^|\.)u_llr_fifo\.start_q(\$|$)}] Q]
# Repair may have put buffers and delay cells on a net: a net's source is the first other cell behind them.
proc source_net {net} {
    set driver [[driver_of $net] getInst]
    while {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        set net [pin_net $driver A]
        set driver [[driver_of $net] getInst]
    }
    return $net
}
set drop_gate [[driver_of [source_net [pin_net $drop_flop D]]] getInst]
# The drop decision is a pass-2 start without room: the gate ahead of drop_q holds the room compare as its other input.
switch [[$drop_gate getMaster] getName] {
    sg13g2_nor2b_1 - sg13g2_nor2b_2 {
        if {[source_net [pin_net $drop_gate B_N]] ne $start_net} {
            error "metal eco: [$drop_gate getName] does not take start_q on B_N"
        }
        set room_net [pin_net $drop_gate A]
    }
    default {
        error "metal eco: drop decision in [[$drop_gate getMaster] getName], which this change does not read"
    }
}

set snapshot_gate [find_inst {(^|\.)u_coef_sets\.u_snapshot_gate\.u_cell$}]
set take_net [pin_net $snapshot_gate GATE]
set held_reset [pin_net [find_inst {(^|\.)u_coef_sets\.snap_errors_q\\?\[0\\?\]}] RESET_B]

# The status read: snap_errors_q[0] meets the STAT_ERRORS decode in an and-or gate; the other input of its pair is
# the decode. The new bit joins the or-term of snap_recip_q[2] in the read of bit 2.
set errors_q [pin_net [find_inst {(^|\.)u_coef_sets\.snap_errors_q\\?\[0\\?\]}] Q]
set decode_net ""
foreach iterm [$errors_q getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || ![dict exists {A1 A2 A2 A1 B1 B2 B2 B1} $pin]} continue
    set pair [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
    if {[$inst findITerm $pair] eq "NULL"} continue
    set decode_net [pin_net $inst $pair]
}
if {$decode_net eq ""} {
    error "metal eco: no STAT_ERRORS decode beside snap_errors_q\[0\]"
}
set recip_q [pin_net [find_inst {(^|\.)u_coef_sets\.snap_recip_q\\?\[2\\?\]}] Q]
set recip_gate ""
foreach iterm [$recip_q getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD D}} continue
    if {$recip_gate ne ""} {
        error "metal eco: snap_recip_q\[2\] reaches more than one read gate"
    }
    set recip_gate [$iterm getInst]
}
if {![regexp {^sg13g2_a2[12]oi_} [[$recip_gate getMaster] getName]]} {
    error "metal eco: bit 2 of the status read starts in [[$recip_gate getMaster] getName], not an and-or-invert gate"
}
set recip_term [pin_net $recip_gate Y]

# live flag and its snapshot copy in one island on clk, between the FIFO's compare and the snapshot strobe
lassign [location_of [[driver_of $room_net] getInst]] room_x room_y
lassign [location_of [[driver_of $take_net] getInst]] take_x take_y
set flag_island [nearest_island [expr {($room_x + $take_x) / 2}] [expr {($room_y + $take_y) / 2}] 1 {}]
set flag [spare $flag_island flop0]
set copy [spare $flag_island flop1]
if {[spare_gate_of $flag] ne [spare_gate_of $copy]} {
    error "metal eco: the flops of $flag_island sit under two spare gates"
}

# flag: set while there is no room, cleared by the snapshot strobe, D = !(room & (!flag | take))
set flag_gate [spare $flag_island oai]
rewire $flag_gate A1 [output_net $flag Q_N metal_high_water_n]
rewire $flag_gate A2 $take_net
rewire $flag_gate B1 $room_net
rewire $flag D [output_net $flag_gate Y metal_high_water_next]
set flag_net [output_net $flag Q metal_high_water]

# copy: loads the flag at the snapshot strobe, cleared with the other snapshot registers under the held reset
set copy_mux [spare $flag_island mux]
set copy_net [output_net $copy Q metal_high_water_snapshot]
rewire $copy_mux A0 $copy_net
rewire $copy_mux A1 $flag_net
rewire $copy_mux S $take_net
rewire $copy D [output_net $copy_mux X metal_high_water_snapshot_next]
rewire $copy RESET_B $held_reset

# The spare flops hold registers of release 1.5's RTL; the equivalence check takes their names from this list.
set errors_name [[find_inst {(^|\.)u_coef_sets\.snap_errors_q\\?\[0\\?\]}] getName]
set prefix [string range $errors_name 0 [expr {[string first snap_errors_q $errors_name] - 1}]]
set stream [open $reports/7_metal_registers.txt w]
puts $stream "# spare flop and the RTL register that it holds, written by flow/metal_eco.tcl"
puts $stream "[$flag getName] ${prefix}high_water_q"
puts $stream "[$copy getName] ${prefix}snap_errors_q\[2\]"
close $stream

# the band's spare gate opens: its enable moves from the tie-low cell to the tie-high cell beside it
set spare_gate [spare_gate_of $flag]
set high [[ord::get_db_block] findInst "[$spare_gate getName]_high"]
if {$high eq "NULL"} {
    error "metal eco: no tie-high cell beside [$spare_gate getName]"
}
rewire $spare_gate GATE [output_net $high L_HI "[$spare_gate getName]_enable"]

# status read, bit 2: the or-term of snap_recip_q[2] takes the copy at the STAT_ERRORS address
lassign [location_of $recip_gate] read_x read_y
set read_island [nearest_island $read_x $read_y 0 [list $flag_island]]
set select_gate [spare $read_island nand0]
set join_gate [spare $read_island nand1]
set invert [spare $read_island inv0]
rewire $select_gate A $copy_net
rewire $select_gate B $decode_net
set select_net [output_net $select_gate Y metal_status_select_n]
set term_net [new_net metal_status_term]
foreach iterm [$recip_term getITerms] {
    if {![$iterm isOutputSignal]} {
        rewire [$iterm getInst] [[$iterm getMTerm] getName] $term_net
    }
}
rewire $join_gate A $recip_term
rewire $join_gate B $select_net
rewire $invert A [output_net $join_gate Y metal_status_term_n]
rewire $invert Y $term_net

# REVISION bit 0 reads its tie-high cell
set low [find_inst {(^|\.)g_revision\\?\[0\\?\]\.u_metal_bit\.u_tie_lo$}]
set high [find_inst {(^|\.)g_revision\\?\[0\\?\]\.u_metal_bit\.u_tie_hi$}]
set low_net [pin_net $low L_LO]
set loads {}
foreach iterm [$low_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] != 1} {
    error "metal eco: revision bit 0 drives [llength $loads] pins"
}
set high_net [output_net $high L_HI metal_revision_0_high]
rewire [[lindex $loads 0] getInst] [[[lindex $loads 0] getMTerm] getName] $high_net
$high_net setDoNotTouch 1

puts "metal eco: flag and copy in $flag_island under [$spare_gate getName], status read in $read_island"
foreach change $changes {
    puts "metal eco: $change"
}

# incremental route of the changed nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_metal_congestion.rpt
detailed_route -output_drc $reports/7_metal_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas

# timing on extracted wires: the whole design, then each new net at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_metal_nominal.spef
foreach {corner scale} $corner_capacitance_scale {
    exec python3 [file join [file dirname [info script]] spef_corner.py] $build/7_metal_nominal.spef $build/7_metal_$corner.spef $scale
    read_spef -corner $corner $build/7_metal_$corner.spef
}
read_constraints
foreach {corner scale} $corner_capacitance_scale {
    read_spef -corner $corner $build/7_metal_$corner.spef
}
set missed 0
foreach corner {slow fast} {
    foreach {kind check} {-max setup -min hold} {
        set worst [worst_slack -corner $corner $kind]
        puts [format "metal eco timing: %s %s worst %.3f ns, total %.3f ns" $corner $check $worst [total_negative_slack -corner $corner $kind]]
        if {$worst < 0} {
            set missed 1
        }
    }
}
set through [list [$flag getName]/D [$copy getName]/D [$copy getName]/RESET_B [$invert getName]/Y [$select_gate getName]/Y \
    "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]
# the new pins, for the per-mode and per-corner path report (flow/metal_paths.tcl)
set stream [open $reports/7_metal_pins.txt w]
puts $stream [join $through "\n"]
close $stream
set stream [open $reports/7_metal_paths.rpt w]
foreach pin $through {
    foreach corner {slow fast} {
        foreach kind {max min} {
            set path [find_timing_paths -through [get_pins $pin] -corner $corner -path_delay $kind]
            puts $stream "### $pin $corner $kind"
            if {![llength $path]} {
                puts "metal eco path: $pin $corner $kind: no constrained path"
                continue
            }
            puts $stream [with_output_to_variable text { report_checks -through [get_pins $pin] -corner $corner -path_delay $kind -format full_clock_expanded -digits 3 }]
            puts [format "metal eco path: %s %s %s: slack %.3f ns at %s" $pin $corner $kind [get_property [lindex $path 0] slack] \
                [get_full_name [get_property [lindex $path 0] endpoint]]]
        }
    }
}
close $stream
if {$missed} {
    error "metal eco: timing missed after the change"
}

save_stage 7_metal
write_def $build/7_metal.def
write_verilog $build/7_metal.v
