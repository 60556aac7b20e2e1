# Abstract, netlist and nominal parasitics of the final layout, for the hand-off
source [file join [file dirname [info script]] setup.tcl]
set views $env(VIEWS_OUT)

read_db $build/$final_stage.odb
set block [ord::get_db_block]

# The flow's rules hold one nominal model, which is the typical corner's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_typ.spef

# netlist without the fill cells, which have no signal pins
set fill {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
        lappend fill [$master getName]
    }
}
puts "left out of the netlist: $fill"
write_verilog -remove_cells $fill $views/$top.v

write_abstract_lef -bloat_occupied_layers $views/raw/$top.lef

# The abstract grows the TopMetal1 straps until they merge into one block from the first strap to the last, which
# is not what is drawn there. flow/abstract_post.py puts the drawn straps in its place.
set microns [expr {double([$block getDbUnitsPerMicron])}]
set drawn [open $views/raw/top_metal1.txt w]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            puts $drawn [format "%s %.3f %.3f %.3f %.3f" [$net getName] [expr {[$box xMin] / $microns}] \
                [expr {[$box yMin] / $microns}] [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
        }
    }
}
close $drawn
