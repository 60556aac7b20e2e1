# Power grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 over the memory rows
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_2_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 -spacing 21.2 -extend_to_boundary
# Metal5 straps over the logic would sit across the rails' via stacks and leave them unjoined, so the rails go straight to TopMetal1.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The memories' supply pins run upright on Metal4, so Metal5 straps across each memory pick them up and meet the TopMetal1 straps.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_masters] -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
write_def $build/2_floorplan.def
