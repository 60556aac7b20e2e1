# Global and detailed route of the row of abstracts, from the top written by make_top.py
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(ABSTRACT_ROUTE_OUT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $env(ABSTRACT_LEF)
read_def $out/top.def

# tracks as the macro's floorplan sets them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose

# detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
write_def $out/routed.def
puts "ABSTRACT_ROUTE done"
