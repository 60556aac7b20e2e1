# Power of the routed macro on sign-off's power inputs, with the spare cells (SPARES=with) or without them and the
# cells that drive only them (SPARES=without). The spares' power is the difference of the two runs.

foreach name {SPARE_LIBERTY SPARE_DB SPARE_SPEF SPARE_SDC SPARE_ACTIVITY SPARES} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {$env(SPARES) ni {with without}} {
    puts "Error: SPARES is '$env(SPARES)', not with or without"
    exit 1
}
foreach file [list {*}$env(SPARE_LIBERTY) $env(SPARE_DB) $env(SPARE_SPEF) $env(SPARE_SDC) $env(SPARE_ACTIVITY)] {
    if {![file readable $file]} {
        puts "Error: cannot read $file"
        exit 1
    }
}

foreach liberty $env(SPARE_LIBERTY) {
    read_liberty $liberty
}
read_db $env(SPARE_DB)
set block [ord::get_db_block]

# The spares: every instance named spare_*, then every buffer or inverter all of whose loads are among the removed,
# until none is left: the clock tree below the spare gates and the scan-enable and reset branches that reach only them.
proc drives_only {inst removed} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            if {![dict exists $removed [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set removed [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set removed [$inst getName] spare
    }
}
set spares [dict size $removed]
if {$spares == 0} {
    puts "Error: no spare_* instance in $env(SPARE_DB)"
    exit 1
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $removed $name]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set function [[sta::find_liberty_cell [$master getName]] is_buffer]
        set inverter [[sta::find_liberty_cell [$master getName]] is_inverter]
        if {!$function && !$inverter} continue
        if {[drives_only $inst $removed]} {
            dict set removed $name tree
            set changed 1
        }
    }
}
set tree [expr {[dict size $removed] - $spares}]
set area 0.0
dict for {name kind} $removed {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "SPARE CELLS %d spare instances and %d cells that drive only them, %.1f um2" $spares $tree $area]

proc total_power {} {
    set sum 0.0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set sum [expr {$sum + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return $sum
}

if {$env(SPARES) eq "without"} {
    # Only the cells go: the parasitics of the nets that they shared with other cells keep their stubs to them.
    dict for {name kind} $removed {
        odb::dbInst_destroy [$block findInst $name]
    }
}

# parasitics, read with the divider that the SPEF declares
set stream [open $env(SPARE_SPEF)]
set divider /
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $stream
sta::set_path_divider $divider
read_spef $env(SPARE_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(SPARE_SDC)

# The activity file fills ::so::activity and annotates every pin that is left from it, as in sign-off's power step.
namespace eval ::so {}
source $env(SPARE_ACTIVITY)

set count 0
foreach inst [sta::network_leaf_instances] {
    incr count
}
puts [format "SPARE POWER %s %.6f mW over %d instances" $env(SPARES) [expr {[total_power] * 1e3}] $count]
