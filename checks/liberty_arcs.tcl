# Boundary timing of the routed macro, flat, at one corner, in the terms of a Liberty timing model

set top $env(ARCS_TOP)
set slew $env(ARCS_SLEW)
set load $env(ARCS_LOAD)

# design and parasitics
foreach library $env(ARCS_LIBERTY) {
    read_liberty $library
}
read_verilog $env(ARCS_NETLIST)
link_design $top

# The SDC is read on ideal clocks, so that its port delays take no reference pin and can be replaced below. The load
# and slews go in ahead of the parasitics, because a load set after read_spef is timed on stale nets.
read_sdc $env(ARCS_SDC)
set_load $load [all_outputs]
set_input_transition $slew [all_inputs]
read_spef $env(ARCS_SPEF)
set_propagated_clock [all_clocks]

set report [open $env(ARCS_OUT) w]
puts $report "# slew $slew load $load"

# A driver without parasitics whose net reaches a load means a SPEF that does not fit the netlist. Unused memory
# outputs have no net to annotate and are left out.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
foreach line [split $unannotated "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[catch { llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] } loads]
        || $loads > 0} {
        puts $report "unannotated\t$name\t-\t-\t0"
    }
}

proc write_end {kind port clock edge value} {
    puts $::report [format "%s\t%s\t%s\t%s\t%.5f" $kind $port $clock $edge $value]
}

# Each port is timed against one clock at a time, with no outside delay, so that the figures are those of the
# macro alone: data delay less the capture clock's insertion, plus the register's own setup or hold.
set clocks [all_clocks]
set clock_ports [lmap clock $clocks { get_full_name [lindex [get_property $clock sources] 0] }]

# inputs: setup and hold to each clock
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach clock $clocks {
        set_input_delay 0.0 -clock $clock $port
        foreach edge {rise fall} {
            foreach {kind side} {setup max hold min} {
                set worst ""
                foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                    set data [$end data_arrival_time]
                    set insertion [$end target_clk_delay]
                    set margin [$end margin]
                    if {$kind eq "setup"} {
                        set value [expr {$data - $insertion + $margin}]
                    } else {
                        set value [expr {$insertion - $data + $margin}]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    write_end $kind $name [get_name $clock] $edge [sta::time_sta_ui $worst]
                }
            }
        }
    }
}

# outputs: latest and earliest arrival after each clock's edge at its pin
# The view's clock-to-output arcs are nominal, since the top derates them as cell delays, while its setup and hold
# carry the macro's inner derates, since the top derates no checks. Outputs are therefore timed without derates.
unset_timing_derate
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock $clocks {
        set_output_delay 0.0 -clock $clock $port
        foreach edge {rise fall} {
            foreach {kind side} {late max early min} {
                set arrivals {}
                foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                    lappend arrivals [$end data_arrival_time]
                }
                if {[llength $arrivals]} {
                    write_end $kind $name [get_name $clock] $edge [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
                }
            }
        }
    }
}

puts $report "# complete"
close $report
