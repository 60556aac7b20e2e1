# Timing of the paths through the pins that the metal-only change connected, in one mode at one corner, in a
# session of its own: with several corners loaded the fast corner takes slow delays of the generated arrivals.
source [file join [file dirname [info script]] setup.tcl]
set mode $env(METAL_MODE)
set corner $env(METAL_CORNER)
set out $env(METAL_PATHS_OUT)

set kit_corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    typ {typ_1p20V_25C typ_1p20V_25C nominal}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $kit_corners $corner] cell_corner memory_corner spef_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
    read_liberty [memory_view $memory lib $memory_corner]
}
read_db $build/7_metal.odb
read_spef $build/7_metal_$spef_corner.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]

set stream [open $build/reports/7_metal_pins.txt]
set pins [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $pins]} {
    error "metal paths: no pins in $build/reports/7_metal_pins.txt"
}

# A pin that is a timing check's own pin (D, RESET_B) ends its paths; the others are passed through.
set report [open $out.rpt w]
set summary [open $out.txt w]
set missed 0
foreach pin $pins {
    set object [get_pins $pin]
    if {![llength $object]} {
        error "metal paths: no pin $pin"
    }
    set select [expr {[get_property $object direction] eq "input" && [regexp {/(D|RESET_B)$} $pin] ? "-to" : "-through"}]
    foreach kind {max min} {
        set paths [find_timing_paths $select $object -path_delay $kind]
        if {![llength $paths]} {
            puts $summary [format "%s %s %s %s: no constrained path" $mode $corner $pin $kind]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts $summary [format "%s %s %s %s: slack %.3f ns at %s" $mode $corner $pin $kind $slack \
            [get_full_name [get_property $path endpoint]]]
        puts $report "### $mode $corner $pin $kind"
        puts $report [with_output_to_variable text { report_checks $select $object -path_delay $kind -format full_clock_expanded -digits 3 }]
        if {$slack < 0} {
            set missed 1
        }
    }
}
close $report
close $summary
if {$missed} {
    error "metal paths: a new path misses its check in $mode mode at the $corner corner"
}
