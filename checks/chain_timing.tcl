# Chain port times at the slow corner, counted from the reg_clk pin, for two abutted copies

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories $env(CHAIN_MEMORIES)
set def_file $env(CHAIN_DEF)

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
read_def $def_file

# The SDC is read before clocks are propagated, so that its port delays take no reference pin and can be replaced below.
read_sdc $root/constraints/func.sdc
set chain_inputs [get_ports {cmd_in_* rsp_in_*}]
set chain_outputs [get_ports {cmd_out_* rsp_out_*}]
set_input_delay 0.0 -clock reg_clk $chain_inputs
set_output_delay 0.0 -clock reg_clk $chain_outputs

# A tree exists once the reg_clk pin drives buffers alone. Before that the clock stays ideal.
set tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm reg_clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 0
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "CHAIN parasitics extracted"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "CHAIN parasitics estimated"
}
puts "CHAIN clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts "CHAIN period [get_property [get_clocks reg_clk] period]"

# worst path of each chain port, with its arrival and slack
proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

foreach port [get_ports {cmd_out_* rsp_out_*}] {
    set name [get_full_name $port]
    set path [worst_path -to $port]
    if {$path eq ""} {
        puts "CHAIN out $name none"
        continue
    }
    set points [get_property $path points]
    puts "CHAIN out $name [get_property [lindex $points end] arrival] [get_property $path slack] [get_full_name [get_property $path startpoint]]"
}

foreach port [get_ports {cmd_in_* rsp_in_*}] {
    set name [get_full_name $port]
    set path [worst_path -from $port]
    if {$path eq ""} {
        puts "CHAIN in $name none"
        continue
    }
    puts "CHAIN in $name [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack] [get_full_name [get_property $path endpoint]]"
}
puts "CHAIN done"
