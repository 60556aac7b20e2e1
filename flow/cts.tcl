# Clock trees, memory clock branch, timing repair
source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place

set reports $build/reports
set_clock_wire_layer Metal4

# The memories are taken off clk while the register tree is built and are joined to it afterwards, ahead of their capture flops.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    # A gated memory clock would lose its gate here, so only memories on the clk pin itself are moved.
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
        error "memory [$inst getName] is not clocked straight from the clk pin"
    }
    lappend memory_clock_pins [list $iterm $net]
    $iterm disconnect
}

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15

# The tree builder treats the spare flops as functional sinks: 38 of the 96 two-lane islands got two leaves,
# and the spare trees held 16 sg13g2_buf_16 for one or two flops a leaf. Each island's flops now share one leaf,
# the spare leaves become sg13g2_buf_4 and the buffers above them sg13g2_buf_8.
proc remove_empty_branch {net} {
    if {[llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match clkbuf_*spare_gate_* [$driver getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_empty_branch $input
}

set block [ord::get_db_block]
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*spare_\d+_\d+)_flop0$} [$inst getName] -> island]} {
        lappend islands $inst $island
    }
}
set merged 0
foreach {inst island} $islands {
    set leaf [[$inst findITerm CLK] getNet]
    set other [[$block findInst ${island}_flop1] findITerm CLK]
    set dropped [$other getNet]
    if {$dropped eq $leaf} continue
    $other disconnect
    $other connect $leaf
    remove_empty_branch $dropped
    incr merged
}
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_*spare_gate_* [$inst getName]]} continue
    set size [expr {[string match clkbuf_leaf_* [$inst getName]] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} || [[$inst getMaster] getName] eq $size} continue
    $inst swapMaster [[ord::get_db] findMaster $size]
    incr resized
}
puts "spare trees: $merged islands joined on one leaf, $resized buffers made smaller"

source [file join [file dirname [info script]] memory_clock.tcl]
# The plan asks for about 0.5 ns. The taps come in steps of 0.04 to 0.08 ns down the tree, and at an aim of
# 0.5 one capture flop of T1 read 0.707 ns once routed, over the 0.7 ns that the memory inputs allow.
join_memory_clocks $memory_clock_pins 0.45

# The SDC's lead on the memory clock pins stands for the branch until the tree exists, and goes now.
# Port budgets then count from the mean clock arrival.
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_clock_wire_layer Metal4

# Setup and hold are repaired together on estimated wires, so that hold buffers never take the setup margin.
# The margins cover the difference between these estimates and extraction after routing; what is left is
# repaired on the routed database.
repair_timing -setup_margin $env(CTS_SETUP_MARGIN) -hold_margin $env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/4_cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

save_stage 4_cts
write_def $build/4_cts.def
