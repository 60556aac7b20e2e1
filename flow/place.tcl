# Global placement with timing, scan stitching, repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] anchor.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] regions.tcl]
source $env(LAYOUT_PLAN)
read_stage 2_floorplan

set density $env(PLACE_DENSITY)
set routability [expr {$env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
set reports $build/reports
file mkdir $reports

# port registers and memory capture flops next to their pins
anchor_registers {in_* llr_* cmd_* rsp_*}

# unit regions
set region_index 0
foreach {pattern below above top_strip} $unit_regions {
    fence_unit $region_index $pattern $below $above $top_strip
    incr region_index
}

# The placer's own buffering strings long chains of repeaters on high-fanout reset and enable nets, so it
# leaves the netlist alone and repair_design builds those trees afterwards.
# first placement, for the chain order
global_placement -timing_driven {*}$routability -density $density -keep_resize_below_overflow 0

# spares and revision ties, held in place from here on, before the chains are stitched through them
place_spare_islands
place_revision_ties
stitch_scan_chains

# The register band, between sample row B and the soft row, is held near half full so that the chain
# repeaters and the clock trunk find sites. Cells that the first placement put there are padded through the
# second one, which spreads them out of the band, and lose the padding before repair so the sites stay free.
lassign $register_band_memories below above
set band_y0 [expr {[[[memory_instance {*}$below] getBBox] yMax] + [ord::microns_to_dbu $env(MACRO_HALO)]}]
set band_y1 [expr {[[[memory_instance {*}$above] getBBox] yMin] - [ord::microns_to_dbu $env(MACRO_HALO)]}]
set band_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle >= $band_y0 && $middle < $band_y1} {
        lappend band_cells $inst
    }
}
puts "register band: [llength $band_cells] cells padded by $env(BAND_PADDING) sites a side"
set_placement_padding -instances $band_cells -left $env(BAND_PADDING) -right $env(BAND_PADDING)

# placement with the chains in
global_placement -incremental -timing_driven {*}$routability -density $density -keep_resize_below_overflow 0
set_placement_padding -instances $band_cells -left 0 -right 0

# llr_ready may reach only the output stage's registers in the north band, which placement that swells cells
# for routing can leave short of it.
set north_bottom [expr {[[[memory_instance {*}$north_band_memory] getBBox] yMax] + [ord::microns_to_dbu $env(MACRO_HALO)]}]
hold_ready_registers llr_ready $north_bottom [[[ord::get_db_block] getCoreArea] yMax]

# repair
estimate_parasitics -placement

# Repair strings the scan enable's 13,000 loads into chains of repeaters that can miss its budget by more
# than a nanosecond, so it gets a balanced tree first.
build_buffer_tree scan_en {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $env(GROUP_FANOUT) $env(GROUP_SPAN)
buffer_ports

# Every flop without a reset holds its reset pin through a tie, so neighbours share ties, before repair can
# buffer the single tie net that synthesis leaves.
share_tie_cells sg13g2_tielo L_LO $env(GROUP_FANOUT) $env(GROUP_SPAN)
share_tie_cells sg13g2_tiehi L_HI $env(GROUP_FANOUT) $env(GROUP_SPAN)
global_connect
repair_design
join_spare_leaves $env(GROUP_FANOUT)

detailed_placement
check_placement -verbose

# placed timing at the slow corner, with scan, clock gates, derates and uncertainty
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

save_stage 3_place
write_def $build/3_place.def
