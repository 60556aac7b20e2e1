# Outline, rows, tracks, memory rows, keep-outs and pins
source [file join [file dirname [info script]] setup.tcl]
source $env(LAYOUT_PLAN)

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $top
read_timing

# outline
set die_width $env(DIE_WIDTH)
set die_height $env(DIE_HEIGHT)
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks at 0.48 across and 0.42 along on the signal layers match the cells' pins, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# bands from south to north
set y 0.0
foreach {name height} $bands {
    set band_bottom($name) $y
    set y [expr {$y + $height}]
    set band_top($name) $y
}
if {abs($y - $die_height) > 0.01} {
    error "bands add up to $y um, not the die height of $die_height um"
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set halo $env(MACRO_HALO)

foreach {group bank band side orientation height_in_band} $memory_plan {
    set inst [memory_instance $group $bank]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    switch $side {
        west  { set x $core_x0 }
        east  { set x [snap [expr {$core_x1 - $width}] $core_x0 $site_width] }
        east2 { set x [snap [expr {$core_x1 - 2 * $width - 2 * $halo}] $core_x0 $site_width] }
    }
    switch $height_in_band {
        middle { set y [snap [expr {($band_bottom($band) + $band_top($band) - $height) / 2}] $core_y0 $row_height] }
        top    { set y [snap [expr {$band_top($band) - $height}] $core_y0 $row_height] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "memory %-45s %-5s %3s at %8.2f %8.2f" [$inst getName] $side $orientation $x $y]
}

# halos: no rows within 10 um of a memory
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

proc memory_box {memory} {
    set box [[memory_instance {*}$memory] getBBox]
    lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }
}

# keep-outs in the corner west of one memory and north of another, up to the north band
foreach keep_out $corner_keep_outs {
    lassign $keep_out south_memory east_memory
    set keep_out_x1 [expr {[lindex [memory_box $east_memory] 0] - $halo}]
    set keep_out_y0 [expr {[lindex [memory_box $south_memory] 3] + $halo}]
    create_blockage -region [list $core_x0 $keep_out_y0 $keep_out_x1 $band_bottom(north)]
}

# density caps in the openings of memory rows, kept for the wires that cross them
set soft_channel_density $env(SOFT_CHANNEL_DENSITY)
if {$soft_channel_density > 0} {
    foreach opening $capped_openings {
        lassign [memory_box [lindex $opening 0]] west_x0 west_y0 west_x1 west_y1
        lassign [memory_box [lindex $opening 1]] east_x0
        create_blockage -region [list [expr {$west_x1 + $halo}] [expr {$west_y0 - $halo}] \
            [expr {$east_x0 - $halo}] [expr {$west_y1 + $halo}]] \
            -max_density $soft_channel_density
    }
}

source [file join [file dirname [info script]] pins.tcl]

save_stage 2_1_floorplan
