# Liberty view of the final layout in one mode at one corner
source [file join [file dirname [info script]] setup.tcl]
set views $env(VIEWS_OUT)
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)

# Each corner has a session of its own, because with several corners loaded the fast view takes the slow
# corner's clock-to-output.
set kit_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $kit_corners $corner] cell_corner memory_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
    read_liberty [memory_view $memory lib $memory_corner]
}

# The functional views keep the names they were handed off with.
if {$mode eq "func"} {
    set name ${top}_$corner
} else {
    set name ${top}_${mode}_$corner
}

read_db $build/$final_stage.odb
read_spef $views/${top}_$corner.spef

# The outside drivers stay out, because the model would count the clock pin's driver into every arc.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ${mode}_views.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $name $views/raw/$name.lib

# The model gives no leakage and an area short of the die, so the die area and the leakage go beside it.
with_output_to_variable power { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "no total line in the power report:\n$power"
}
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set area [expr {[$die dx] / $microns * [$die dy] / $microns}]
set cell [open $views/raw/$name.cell w]
puts $cell "area_um2 $area"
puts $cell "leakage_w $leakage"
close $cell
