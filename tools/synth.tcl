# Synthesis of a Menkar-TEQ top at the slow corner
# usage: gatesyn tools/synth.tcl TOP NETLIST SDC REPORT_DIR RTL_FILES...

lassign $argv top netlist sdc report_dir
set rtl_files [lrange $argv 4 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# the design's memories, from the Makefile's design file, else menkar_teq's
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists env(MEMORIES)] && $env(MEMORIES) ne ""} {
    set memories $env(MEMORIES)
}

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# libraries, memories last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# wires from the technology, not a wire-load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# Scan flops are swapped in after the floorplan, and the Q-only flop is their twin, so synthesis maps to it alone.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# A report run keeps every module, with logic still optimised across their borders, to count cells by module.
if {[info exists env(BY_MODULE)] && $env(BY_MODULE)} {
    set_keep_hierarchy -all -across
}

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize

file mkdir $report_dir
report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist $netlist
