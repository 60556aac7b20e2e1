# Worst slack from each input and to each output of the routed macro under one SDC

foreach library $env(SDC_LIBERTY) {
    read_liberty $library
}
read_verilog $env(SDC_NETLIST)
link_design $env(SDC_TOP)

# The mode SDCs pick their reference pins from the tree's arrival while they are read, so the parasitics come
# first. The loads set by the SDC are timed on stale nets until the parasitics are read again.
set ::clock_tree_built 1
read_spef $env(SDC_SPEF)
read_sdc $env(SDC_FILE)
read_spef $env(SDC_SPEF)
set_propagated_clock [all_clocks]

set out [open $env(SDC_OUT) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends]} {
            puts $out [format "%s %s %.4f" $name $side [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
    }
}
puts $out "# complete"
close $out
