# Mean clock arrival at the registers of the final layout, for one mode and corner
source [file join [file dirname [info script]] setup.tcl]
set views $env(VIEWS_OUT)
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)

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

read_db $build/$final_stage.odb
read_spef $views/${top}_$corner.spef

# clocks, case analysis, derates, drivers and loads of the mode
read_sdc $views/sdc/${mode}_clocks.sdc
set_propagated_clock [all_clocks]

# The mode SDC's budgets count from a register near the mean, at its late arrival on the max side and its early
# arrival on the min side, so both means are kept. The memories and the clock gates are no sinks of the tree.
set out [open $views/sdc/arrival_${mode}_$corner.tsv w]
puts $out "# clock, mean early and late arrival (ns) and registers, $mode mode, $corner corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set early_total 0.0
    set late_total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} continue
        with_output_to_variable text { report_arrival -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of $name at [get_full_name $pin]: $text"
        }
        set early_total [expr {$early_total + $early}]
        set late_total [expr {$late_total + $late}]
        incr count
    }
    if {[llength [all_registers -fall_clock $name -edge_triggered -clock_pins]]} {
        error "$name has registers on its falling edge, which the mean leaves out"
    }
    if {$count == 0} {
        error "$name reaches no register"
    }
    set early_mean [expr {$early_total / $count}]
    set late_mean [expr {$late_total / $count}]
    puts $out [format "%s %.6f %.6f %d" $name $early_mean $late_mean $count]
    puts [format "%s: mean arrival %.4f early, %.4f late over %d registers" $name $early_mean $late_mean $count]
}
close $out
