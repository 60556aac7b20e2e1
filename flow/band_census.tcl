# Census of a placed or routed layout about the soft-symbol row: every standard cell with its place and area,
# the memories' boxes, and the signal nets whose pins lie both south and north of the row.
# Reads CENSUS_DB and writes CENSUS_OUT (tab-separated); flow/band_census.py sums it up.
read_db $env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {v} { return [format %.3f [expr {$v / double($::dbu)}]] }

set out [open $env(CENSUS_OUT) w]
set soft_low ""
set soft_high ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $out "memory\t[$inst getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
        if {[string match "*u_soft_buf*" [$inst getName]]} {
            if {$soft_low eq "" || [$box yMin] < $soft_low} { set soft_low [$box yMin] }
            if {$soft_high eq "" || [$box yMax] > $soft_high} { set soft_high [$box yMax] }
        }
        continue
    }
    if {[$master getType] ne "CORE" || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    puts $out "cell\t[$inst getName]\t[um $x]\t[um $y]\t[format %.3f $area]"
}
if {$soft_low eq ""} {
    error "no memory of u_soft_buf found"
}
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set y [lindex [[$iterm getInst] getLocation] 1]
        if {$y < $soft_low} { set south 1 } elseif {$y >= $soft_high} { set north 1 }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set y [[$pin getBBox] yMin]
            if {$y < $soft_low} { set south 1 } elseif {$y >= $soft_high} { set north 1 }
        }
    }
    if {$south && $north} {
        puts $out "crossing\t[$net getName]"
        incr crossing
    }
}
close $out
puts "band census: $crossing nets cross the soft row ([um $soft_low] to [um $soft_high] um)"
