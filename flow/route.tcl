# Global and detailed routing on Metal1 to Metal5, fill before the detailed route
source [file join [file dirname [info script]] setup.tcl]
read_stage 4_cts 1
set reports $build/reports

# Metal2 is crowded by pin access and slows the detailed route most, so it gets the largest share held back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global route
global_route -congestion_report_file $reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 30
report_worst_slack -max
report_worst_slack -min

# Fill goes in before the detailed route, where it routes clean; decap cells break Metal1 spacing in this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas

save_stage 5_route
