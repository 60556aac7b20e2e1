# Flop and memory power with and without their data activity, on sign-off's power inputs

foreach name {SPLIT_LIBERTY SPLIT_DB SPLIT_SPEF SPLIT_SDC SPLIT_ACTIVITY SPLIT_TSV} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach file [list {*}$env(SPLIT_LIBERTY) $env(SPLIT_DB) $env(SPLIT_SPEF) $env(SPLIT_SDC) $env(SPLIT_ACTIVITY)] {
    if {![file readable $file]} {
        puts "Error: cannot read $file"
        exit 1
    }
}

foreach liberty $env(SPLIT_LIBERTY) {
    read_liberty $liberty
}
read_db $env(SPLIT_DB)

# parasitics, read with the divider that the SPEF declares
set stream [open $env(SPLIT_SPEF)]
set divider /
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $stream
sta::set_path_divider $divider
read_spef $env(SPLIT_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(SPLIT_SDC)

# The activity file fills ::so::activity and annotates every pin from it.
namespace eval ::so {}
source $env(SPLIT_ACTIVITY)

# flops as the flow counts them, and the memories
set sequential {}
set kinds [dict create]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set master [[ord::get_db] findMaster [get_property $inst ref_name]]
    if {$master eq "NULL"} continue
    if {[$master isBlock]} {
        dict set kinds $inst memory
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
        dict set kinds $inst flop
    } else {
        continue
    }
    lappend sequential $inst
}
puts "FLOPS AND MEMORIES [llength $sequential]"

# annotated activity
set annotated [dict create]
foreach inst $sequential {
    dict set annotated $inst [sta::instance_power $inst [sta::cmd_scene]]
}

# Every pin but the clock keeps its duty and loses its toggles. The duty stays because the clock pin's
# internal power tables are chosen by when conditions on D, Q, SCD and SCE.
set zeroed 0
foreach inst $sequential {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} {
            puts "Error: no activity for $name"
            exit 1
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        incr zeroed
    }
}
puts "ZEROED PINS $zeroed"

# clock-pin part
set columns {instance cell kind internal_w switching_w leakage_w total_w}
lappend columns clock_internal_w clock_switching_w clock_leakage_w clock_total_w
set table [open $env(SPLIT_TSV) w]
puts $table [join $columns \t]
foreach inst $sequential {
    set clock_only [sta::instance_power $inst [sta::cmd_scene]]
    set name [string map {\\ {}} [get_full_name $inst]]
    set row [list $name [get_property $inst ref_name] [dict get $kinds $inst] {*}[dict get $annotated $inst] {*}$clock_only]
    puts $table [join $row \t]
}
close $table
puts "SPLIT FINISHED"
