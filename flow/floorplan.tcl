# Outline, rows, tracks, memory rows, keep-outs and pins
source [file join [file dirname [info script]] setup.tcl]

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
set band_names {south sample_a sample_hub sample_b register soft pass2 llr_a llr_b north}
set band_heights {130 120 470 120 200 120 900 125 125 60}
set y 0.0
foreach name $band_names height $band_heights {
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

# memory rows: {master bank band side orientation height}
# Side west puts the macro at the core's west edge, east at its east edge, and east2 just west of the east one.
# Height middle centres the macro in its band, and top puts it at the band's top edge.
set memory_plan {
    RM_IHPSG13_1P_256x48_c2_bm_bist 0 sample_a west  MX middle
    RM_IHPSG13_1P_256x48_c2_bm_bist 1 sample_a east  MX middle
    RM_IHPSG13_1P_256x48_c2_bm_bist 2 sample_b west  R0 middle
    RM_IHPSG13_1P_256x48_c2_bm_bist 3 sample_b east  R0 middle
    RM_IHPSG13_1P_256x32_c2_bm_bist 0 soft     west  MX middle
    RM_IHPSG13_1P_256x32_c2_bm_bist 1 soft     east2 MX middle
    RM_IHPSG13_1P_256x32_c2_bm_bist 2 soft     east  MX middle
    RM_IHPSG13_1P_256x64_c2_bm_bist 0 llr_a    west  R0 middle
}

# LLR rows
# Split: L1 at the east end of row B. L0 and L1 then overlap by 10 um in x, so every wire between the north band
# and the rest passes between them or along the die edges, and L1 sits at the top of its band to widen that gap.
# Stacked: L1 above L0 at the west edge, turned to face its pins north, so the east half of both rows is free
# for the FIFO's logic and the wires to the north band.
set llr_rows $env(LLR_ROWS)
switch $llr_rows {
    split   { lappend memory_plan RM_IHPSG13_1P_256x64_c2_bm_bist 1 llr_b east R0 top }
    stacked { lappend memory_plan RM_IHPSG13_1P_256x64_c2_bm_bist 1 llr_b west MX top }
    default { error "LLR_ROWS must be split or stacked, not '$llr_rows'" }
}
set halo $env(MACRO_HALO)

foreach {master bank band side orientation height_in_band} $memory_plan {
    set inst [memory_instance $master $bank]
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

# With split rows, the free west half of LLR row B is kept empty, so that the FIFO stays south of L0 with its
# writers and capture flops. In the first run at this outline 195 nets crossed the LLR rows, through about 110 tracks.
if {$llr_rows eq "split"} {
    set llr_west [memory_instance RM_IHPSG13_1P_256x64_c2_bm_bist 0]
    set llr_east [memory_instance RM_IHPSG13_1P_256x64_c2_bm_bist 1]
    set keep_out_x1 [expr {[ord::dbu_to_microns [[$llr_east getBBox] xMin]] - $halo}]
    set keep_out_y0 [expr {[ord::dbu_to_microns [[$llr_west getBBox] yMax]] + $halo}]
    create_blockage -region [list $core_x0 $keep_out_y0 $keep_out_x1 $band_bottom(north)]
}

# The opening of the soft row between T0 and T1 carries most wires between the pass-2 band and the south half.
# A density cap there keeps it for the wires.
set soft_channel_density $env(SOFT_CHANNEL_DENSITY)
if {$soft_channel_density > 0} {
    set soft_west [[memory_instance RM_IHPSG13_1P_256x32_c2_bm_bist 0] getBBox]
    set soft_inner [[memory_instance RM_IHPSG13_1P_256x32_c2_bm_bist 1] getBBox]
    create_blockage -region [list [expr {[ord::dbu_to_microns [$soft_west xMax]] + $halo}] [expr {[ord::dbu_to_microns [$soft_west yMin]] - $halo}] \
        [expr {[ord::dbu_to_microns [$soft_inner xMin]] - $halo}] [expr {[ord::dbu_to_microns [$soft_west yMax]] + $halo}]] \
        -max_density $soft_channel_density
}

source [file join [file dirname [info script]] pins.tcl]

save_stage 2_1_floorplan
