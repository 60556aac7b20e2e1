# Connection list of a database or a synthesized netlist, for flow/eco_cones.py
source [file join [file dirname [info script]] setup.tcl]
read_physical
if {[info exists env(ECO_DUMP_VERILOG)]} {
    read_libraries
    read_verilog $env(ECO_DUMP_VERILOG)
    link_design $top
} else {
    read_db $env(ECO_DUMP_DB)
}
set block [ord::get_db_block]

set stream [open $env(ECO_DUMP_OUT).partial w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $stream [join [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $stream [join [list I [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y] "\t"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $stream [join [list C [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
    }
}
close $stream
file rename -force $env(ECO_DUMP_OUT).partial $env(ECO_DUMP_OUT)
