# Liberty view of the final layout at one corner
source [file join [file dirname [info script]] setup.tcl]
set views $env(VIEWS_OUT)
set corner $env(VIEW_CORNER)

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

read_db $build/6_final.odb
read_spef $views/${top}_$corner.spef

# The outside drivers stay out, because the model would count the clock pin's driver into every arc.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func_views.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
