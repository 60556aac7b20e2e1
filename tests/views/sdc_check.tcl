# One delivered SDC read with the views' netlist and parasitics and the kit's Liberty at its corner

foreach library $env(SDC_LIBERTY) {
    read_liberty $library
}
read_verilog $env(SDC_NETLIST)
link_design $env(SDC_TOP)

# Markers let the test tell the SDC's own messages from those of the other steps.
puts "== read_sdc"
read_sdc $env(SDC_FILE)
puts "== read_sdc end"
read_spef $env(SDC_SPEF)

puts "== check_setup"
with_output_to_variable setup {
    check_setup -verbose -no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup
puts "== check_setup end"

# An asynchronous input has a bound from set_max_delay in place of an input delay. Each input that check_setup
# lists is timed from, and the test takes it as constrained only where a bounded path starts there.
puts "== bounds"
set listed 0
foreach line [split $setup "\n"] {
    if {[regexp {input ports missing set_input_delay} $line]} {
        set listed 1
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        set listed 0
        continue
    }
    if {!$listed} continue
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        puts [format "bound %s %.3f" $name [sta::time_sta_ui [[lindex $ends 0] slack]]]
    } else {
        puts "unbound $name"
    }
}
puts "== bounds end"

puts "== slack"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "== slack end"
puts "== complete"
