# Pins by edge and layer

set pin_length 2.0
set pin_width 0.28

# South and north pins are on Metal4 at 12 tracks apart, centred on the die.
set edge_pitch 5.76

proc bus_bits {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_row_of_pins {names centre_index y} {
    global die_width edge_pitch pin_length pin_width
    set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
    set index 0
    foreach name $names {
        set x [expr {$centre + ($index - $centre_index) * $edge_pitch}]
        place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size [list $pin_width $pin_length]
        incr index
    }
}

# Each data bus is split into halves on either side of the controls, at the width the netlist gives.
proc bus_half {name} {
    set width 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus index] && $bus eq $name} {
            set width [expr {max($width, $index + 1)}]
        }
    }
    if {$width == 0 || $width % 2} {
        error "port $name is $width bits wide, not an even width"
    }
    return [expr {$width / 2}]
}
set in_half [bus_half in_data]
set llr_half [bus_half llr_data]

# south: sample input, clocks, resets, scan controls; clk is exactly at the centre
set south [concat [bus_bits in_data 0 [expr {$in_half - 1}]] in_valid [bus_bits scan_in 0 3] rst_n \
               clk reg_clk reg_rst_n scan_en test_mode [bus_bits scan_in 4 7] [bus_bits in_data $in_half [expr {2 * $in_half - 1}]]]
place_row_of_pins $south [lsearch -exact $south clk] [expr {$pin_length / 2}]

# north: LLR stream and scan outputs
set north [concat [bus_bits llr_data 0 [expr {$llr_half - 1}]] llr_valid llr_ready [bus_bits scan_out 0 7] \
               [bus_bits llr_data $llr_half [expr {2 * $llr_half - 1}]]]
place_row_of_pins $north [expr {[llength $north] / 2}] [expr {$die_height - $pin_length / 2}]

# West and east pins are on Metal3 at mid-height of the register band, each out pin at exactly the y of its in partner.
set chain_fields [concat req write [bus_bits hop 1 0] [bus_bits addr 7 0] [bus_bits wdata 15 0]]
set return_fields [concat ack error [bus_bits rdata 15 0]]
set side_pitch 4.2
set slots [expr {[llength $chain_fields] + [llength $return_fields]}]
set middle [expr {($band_bottom(register) + $band_top(register)) / 2}]
set first_y [expr {round(($middle - ($slots - 1) * $side_pitch / 2) / 0.42) * 0.42}]
set west_x [expr {$pin_length / 2}]
set east_x [expr {$die_width - $pin_length / 2}]

set slot 0
foreach field $chain_fields {
    set y [expr {$first_y + $slot * $side_pitch}]
    place_pin -pin_name cmd_in_$field -layer Metal3 -location [list $west_x $y] -pin_size [list $pin_length $pin_width]
    place_pin -pin_name cmd_out_$field -layer Metal3 -location [list $east_x $y] -pin_size [list $pin_length $pin_width]
    incr slot
}
foreach field $return_fields {
    set y [expr {$first_y + $slot * $side_pitch}]
    place_pin -pin_name rsp_in_$field -layer Metal3 -location [list $east_x $y] -pin_size [list $pin_length $pin_width]
    place_pin -pin_name rsp_out_$field -layer Metal3 -location [list $west_x $y] -pin_size [list $pin_length $pin_width]
    incr slot
}

# every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
