# Scan flops in place of plain ones, before the grid
source [file join [file dirname [info script]] setup.tcl]
read_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

# The scan twin has two more pins, so odb cannot swap the master in place: the flop is made anew under its own name.
proc replace_flop {inst twin scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}.plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
}

set swapped 0
set other_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twin $master]} {
        replace_flop $inst [$db findMaster [dict get $scan_twin $master]] $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match sg13g2_sdf* $master] && ![string match *slgcp* $master]} {
        lappend other_registers "[$inst getName] ($master)"
    }
}
puts "scan: $swapped flops swapped to scan flops"

# A register without a scan twin would leave a hole in the chains.
if {[llength $other_registers]} {
    error "registers without a scan twin: [lrange $other_registers 0 20]"
}

save_stage 2_2_scan
