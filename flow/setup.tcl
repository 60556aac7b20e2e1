# Libraries, corners and parasitics shared by every stage

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories $env(MEMORIES)
set build $env(FLOW_OUT)
# the stage that ends the layout: 6_final, or 7_metal after a change in the metal layers alone
set final_stage [expr {[info exists env(FINAL)] ? $env(FINAL) : "6_final"}]
set top $env(TOP)

# Memory views come from the kit. The platform's copies of two of them give the DOUT capacitance limit in farads
# under a unit of pF, which no net can meet.
proc memory_view {memory kind corner} {
    global sram_kit
    if {$kind eq "lef"} {
        return $sram_kit/lef/$memory.lef
    }
    return $sram_kit/lib/${memory}_$corner.lib
}

# Memories are found by their group and bank, because one master can serve two groups.
set memory_groups {sample u_sample_buf soft u_soft_buf llr u_llr_fifo}

proc memory_instance {group bank} {
    global memory_groups
    set instance [dict get $memory_groups $group]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        # The netlist may escape the brackets of the bank index.
        if {[regexp [format {(^|\.)%s\..*g_bank\\?\[(\d+)\\?\]} $instance] [$inst getName] -> prefix index] && $index == $bank} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory of $group bank $bank, found [llength $found]"
    }
    return [lindex $found 0]
}

proc read_physical {} {
    global platform memories
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach memory $memories {
        read_lef [memory_view $memory lef ""]
    }
}

proc read_libraries {} {
    global platform memories
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach memory $memories {
        read_liberty -corner slow [memory_view $memory lib slow_1p08V_125C]
        read_liberty -corner fast [memory_view $memory lib fast_1p32V_m55C]
    }

    # Scan flops come only from the swap, and latches, pads, fill and the clock gates stay out of repair.
    set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_*}
}

proc read_stage {stage {tree_built 0}} {
    global build
    read_libraries
    read_db $build/$stage.odb
    set_cut_resistance
    set ::clock_tree_built $tree_built
    read_constraints
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Stages behind the clock tree read the SDC with propagated clocks, so that port budgets follow the tree.
# Each port's budget counts from the register nearest the mean clock arrival, picked as the SDC is read, so a
# stage that times extracted wires reads the SDC again once they are in.
proc read_constraints {} {
    read_timing
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Databases written before the platform's via lines were kept out hold a tenth of the LEF's via resistance, and
# extraction takes the vias from the database, so every stage sets them from the technology LEF again.
proc set_cut_resistance {} {
    global platform
    set stream [open $platform/lef/sg13g2_tech.lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set layer ""
    set type ""
    set found {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                if {[string match LAYER* $line]} {
                    set layer [lindex $words 1]
                    set type ""
                }
            }
            TYPE {
                set type [lindex $words 1]
            }
            RESISTANCE {
                if {$layer ne "" && $type eq "CUT"} {
                    dict set found $layer [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $layer} {
                    set layer ""
                }
            }
        }
    }
    if {![dict size $found]} {
        error "cut resistance: no cut layer with a resistance in the technology LEF"
    }
    dict for {name ohms} $found {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# The timer only warns about a name that matches nothing and drops the constraint, so such a warning stops the stage.
proc read_timing {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_SDC)} result]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $result
    }
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] names match nothing, first [lindex $unmatched 0]"
    }
    set_corner_rc
}

# Sign-off extracts one nominal set of parasitics and scales every capacitance by 1.12 for slow and 0.88 for
# fast, with the vias at the technology LEF's resistance. The estimates take the platform's wire values the same
# way, so that repair sees each corner as sign-off will.
# The platform's setRC.tcl is applied one corner at a time and never sourced as it stands, because its via lines
# without a corner write their 2 ohms into the database's cut layers, where the LEF has 20 and the extraction
# reads them. The estimates keep the platform's 2 ohms, on which placement and the tree were tuned.
set corner_capacitance_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
    global platform corner_capacitance_scale
    set stream [open $platform/setRC.tcl]
    set lines [split [read $stream] "\n"]
    close $stream
    foreach {corner scale} $corner_capacitance_scale {
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set command [lindex $line 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                error "corner RC: unexpected line in setRC.tcl, '$line'"
            }
            set words [lrange $line 1 end]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            $command {*}$words -corner $corner
        }
    }
}

# Clock wires priced by one layer at every corner
proc set_clock_wire_layer {layer} {
    global corner_capacitance_scale
    foreach {corner scale} $corner_capacitance_scale {
        set_wire_rc -clock -layer $layer -corner $corner
    }
}

# Metal2 is crowded by pin access and slows the detailed route most, so it gets the largest share held back.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}
