# Detailed route of the nets that the functional ECO touched, fill first
source [file join [file dirname [info script]] setup.tcl]
read_stage 5_1_functional 1
set reports $build/reports

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas
save_stage 5_route
