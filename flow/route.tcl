# Global and detailed routing on Metal1 to Metal5, fill before the detailed route
source [file join [file dirname [info script]] setup.tcl]
read_stage 4_cts 1
set reports $build/reports
set_route_adjustments

# global route
global_route -congestion_report_file $reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 30
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/5_global_setup.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Fill goes in before the detailed route, where it routes clean; decap cells break Metal1 spacing in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage 5_1_global

# ROUTE_GLOBAL_ONLY ends the stage here, to judge a floorplan or a setting by overflow and slack.
if {![info exists env(ROUTE_GLOBAL_ONLY)] || !$env(ROUTE_GLOBAL_ONLY)} {
    detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    check_antennas
    save_stage 5_route
}
