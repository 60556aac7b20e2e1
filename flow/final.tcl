# Final database, DEF and netlist, and timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] cell_report.tcl]
read_stage 5_eco 1
set reports $build/reports

save_stage 6_final
report_cells $reports/6_final_cells.rpt
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/6_final_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
