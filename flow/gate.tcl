# Gate on the routed design: constraints, macros, supplies, wires, router DRC and slack at both corners
source [file join [file dirname [info script]] setup.tcl]
read_stage 5_eco 1

set reports $build/reports
# SIGNOFF_PENDING points the gate at another list, to try a row without touching signoff/.
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[info exists env(SIGNOFF_PENDING)]} {
    set pending_file $env(SIGNOFF_PENDING)
}
set block [ord::get_db_block]
set results {}
set failures 0

proc verdict {item ok text} {
    global results failures
    set status [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    lappend results [format "%s  %s: %s" $status $item $text]
    puts [lindex $results end]
}

proc first_few {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "..."
    }
    return [join $shown ", "]
}

# constraints
# Names in the SDC that match nothing already stop read_timing, so the timer's own setup check is left.
# Missing input delays are not counted, because the resets are bounded by set_max_delay and test_mode is static.
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_report "\n"] {^\s*$}]
verdict "constraints" [expr {![llength $setup_lines]}] \
    [expr {[llength $setup_lines] ? [first_few $setup_lines] : "check_setup reports no unconstrained endpoint, unclocked register, loop or missing output delay"}]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set wrong {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend wrong "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend wrong "$name is turned [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend wrong "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict "macros" [expr {[llength $macros] && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [first_few $wrong] : "[llength $macros] placed and fixed inside the core, on the grid, none overlapping"}]

# standard cells
set placement_failed [catch {check_placement -verbose} placement_message]
verdict "placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_message : "check_placement is clean"}]

# supply pins
set open_supply {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {$supply_pins && ![llength $open_supply]}] \
    [expr {[llength $open_supply] ? "[llength $open_supply] of $supply_pins not on a supply net of their kind, [first_few $open_supply]" : "$supply_pins on VDD or VSS"}]

foreach net_name {VDD VSS} {
    set grid_failed [catch {check_power_grid -net $net_name} grid_message]
    verdict "grid $net_name" [expr {!$grid_failed}] [expr {$grid_failed ? $grid_message : "check_power_grid finds every node joined"}]
}

# wires
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
verdict "routing" [expr {$routed && ![llength $unrouted]}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets without wires, [first_few $unrouted]" : "$routed signal and clock nets routed"}]

# router DRC, from the report that the detailed route of this database wrote
set drc_report $reports/5_eco_drc.rpt
if {![file exists $drc_report] || [file mtime $drc_report] < [file mtime $build/5_route.odb]} {
    verdict "router DRC" 0 "no report of the ECO's detailed route after the routing stage ($drc_report)"
} else {
    set violations 0
    set unread {}
    set stream [open $drc_report]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
            lappend unread $line
        }
    }
    close $stream
    if {[llength $unread]} {
        verdict "router DRC" 0 "unread lines in $drc_report, first '[lindex $unread 0]'"
    } else {
        verdict "router DRC" [expr {$violations == 0}] "$violations violations"
    }
}

# pending rows of the sign-off list that cover an item of the slack check
proc pending_reason {item} {
    global pending_file
    if {![file exists $pending_file]} {
        return ""
    }
    set stream [open $pending_file]
    set rows [split [read $stream] "\n"]
    close $stream
    foreach row $rows {
        set row [string trim $row]
        if {$row eq "" || [string index $row 0] eq "#"} continue
        set key [lindex [split $row] 0]
        set parts [split $key ":"]
        lassign $parts name check pattern
        if {[llength $parts] < 2 || ![string match $name $::top] || $check ne "slack"} continue
        if {[llength $parts] == 2 || [string match $pattern $item]} {
            return [string trim [string range $row [string length $key] end]]
        }
    }
    return ""
}

# slack on extracted wires
# The extraction rules hold one nominal model. Sign-off scales its capacitance for the slow and fast corners
# (CORNER_SCALES, from the views' settings), and so does the gate, on copies of the nominal SPEF.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set nominal_spef $build/5_gate_nominal.spef
write_spef $nominal_spef
set corner_scales $env(CORNER_SCALES)
if {[llength $corner_scales] != 4} {
    error "gate: CORNER_SCALES must give a capacitance scale for slow and fast, not '$corner_scales'"
}
foreach {corner scale} $corner_scales {
    exec python3 [file join [file dirname [info script]] spef_corner.py] $nominal_spef $build/5_gate_$corner.spef $scale
    read_spef -corner $corner $build/5_gate_$corner.spef
}

# port budgets on the extracted tree, as in the ECO
read_constraints
foreach {corner scale} $corner_scales {
    read_spef -corner $corner $build/5_gate_$corner.spef
}

# Items are named as sign-off names them, after the corners' Liberty.
set corner_labels {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {corner label} $corner_labels {
    foreach {kind check} {-max setup -min hold} {
        set item "$check/func/$label"
        set slack [worst_slack -corner $corner $kind]
        set total [total_negative_slack -corner $corner $kind]
        set text [format "%.3f ns, total %.3f ns, capacitance x%s" $slack $total [dict get $corner_scales $corner]]
        if {$slack >= 0} {
            verdict "slack $item" 1 $text
            continue
        }
        report_checks -corner $corner -path_delay [string range $kind 1 end] -group_path_count 10 -format full_clock_expanded -digits 3 \
            > $reports/5_gate_${check}_$corner.rpt
        set reason [pending_reason $item]
        if {$reason ne ""} {
            verdict "slack $item" 1 "$text, pending: $reason"
        } else {
            verdict "slack $item" 0 "$text, not in signoff/pending"
        }
    }
}

set stream [open $reports/5_gate.rpt w]
puts $stream [join $results "\n"]
close $stream
if {$failures} {
    error "gate: $failures of [llength $results] items failed, see $reports/5_gate.rpt"
}
puts "gate: all [llength $results] items passed"
