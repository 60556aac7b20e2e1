# Placed instances by kind, as written to the final stage's report

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} { return fill }
    if {$master eq "sg13g2_antennanp"} { return antenna }
    if {[string match sg13g2_tie* $master]} { return tie }
    if {[string match *lgcp* $master]} { return "clock gate" }
    if {[[$inst getMaster] isSequential]} { return flop }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match memory_clock* $name]} { return "clock tree" }
    if {[string match hold* $name]} { return hold }
    if {[regexp {^(rebuffer|load_slew|fanout|split|max_length|max_cap|wire|input|output|buffer|place|gate_cloning|clone|remap)} $name]} {
        return repair
    }
    return logic
}

proc report_cells {file} {
    set counts [dict create]
    set areas [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set kind [cell_kind $inst]
        set master [$inst getMaster]
        dict incr counts $kind
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    }
    set placed 0
    set stream [open $file w]
    puts $stream [format "%-12s %9s %14s" kind instances "area (um2)"]
    foreach kind {logic flop tie "clock gate" "clock tree" repair hold antenna memory fill} {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
        if {$kind ni {fill memory}} {
            incr placed $count
        }
        puts $stream [format "%-12s %9d %14.1f" $kind $count $area]
    }
    puts $stream [format "%-12s %9d" "placed cells, without memories and fill" $placed]
    close $stream
}
