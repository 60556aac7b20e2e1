# Clock arrival at every register and memory clock pin at the slow corner, after the tree

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories $env(INSERTION_MEMORIES)

# libraries and layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $sram_kit/lef/$memory.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $sram_kit/lib/${memory}_slow_1p08V_125C.lib
}
read_def $env(INSERTION_DEF)
set block [ord::get_db_block]

# The flow's constraints time the spare flops as if their spare clock gates were open.
set opened [llength [get_pins -quiet spare_gate_*/GATE]]
puts "INSERTION opened $opened"

# A built tree drives nothing but buffers from the clk pin.
set tree_loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        lappend tree_loads [$master getName]
    }
}
if {[llength $tree_loads]} {
    puts "INSERTION tree none: the clk pin drives [llength $tree_loads] cells that are no buffers, first [lindex $tree_loads 0]"
    exit 1
}

# The flow's constraints with the tree in place, so that the memories' ideal lead is left out.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists env(INSERTION_SPEF)] && $env(INSERTION_SPEF) ne ""} {
    read_spef $env(INSERTION_SPEF)
    puts "INSERTION parasitics read"
} elseif {$routed} {
    # The timer sees extracted wires only once they are written and read back as SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $env(INSERTION_DEF)] insertion_nominal.spef]
    if {[info exists env(INSERTION_WORK)]} {
        set spef [file join $env(INSERTION_WORK) insertion_nominal.spef]
    }
    write_spef $spef
    read_spef $spef
    puts "INSERTION parasitics extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "INSERTION parasitics estimated"
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# registers of each clock
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $memories || [string match *lgcp* $master]} continue
        puts "INSERTION register $clock [get_full_name $pin] [late_arrival $pin]"
    }
}

# Memory clock pins, and the capture flops that each DOUT pin drives through buffers alone.
proc capture_flops {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 6} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
            continue
        }
        set inputs 0
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            switch [[$other getMTerm] getIoType] {
                INPUT { incr inputs }
                OUTPUT { set output $other }
            }
        }
        if {$inputs == 1 && $output ne "NULL"} {
            lappend found {*}[capture_flops [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    puts "INSERTION memory $name [late_arrival [get_pins $name/A_CLK]]"
    set flops {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        lappend flops {*}[capture_flops [$iterm getNet] 0]
    }
    foreach flop [lsort -unique $flops] {
        puts "INSERTION capture $name $flop [late_arrival [get_pins $flop/CLK]]"
    }
}
puts "INSERTION done"
