# Two-lane floorplan: bands, memory rows and keep-outs, read by the floorplan and placement stages

# bands from south to north, heights in um
set bands {
    south      130
    sample_a   120
    sample_hub 470
    sample_b   120
    register   200
    soft       120
    pass2      900
    llr_a      125
    llr_b      125
    north      60
}

# memory rows: {group bank band side orientation height}
# Side west puts the macro at the core's west edge, east at its east edge, and east2 just west of the east one.
# Height middle centres the macro in its band, and top puts it at the band's top edge.
set memory_plan {
    sample 0 sample_a west  MX middle
    sample 1 sample_a east  MX middle
    sample 2 sample_b west  R0 middle
    sample 3 sample_b east  R0 middle
    soft   0 soft     west  MX middle
    soft   1 soft     east2 MX middle
    soft   2 soft     east  MX middle
    llr    0 llr_a    west  R0 middle
}

# LLR rows
# Split: L1 at the east end of row B. L0 and L1 then overlap by 10 um in x, so every wire between the north band
# and the rest passes between them or along the die edges, and L1 sits at the top of its band to widen that gap.
# Stacked: L1 above L0 at the west edge, turned to face its pins north, so the east half of both rows is free
# for the FIFO's logic and the wires to the north band.
set llr_rows $env(LLR_ROWS)
switch $llr_rows {
    split   { lappend memory_plan llr 1 llr_b east R0 top }
    stacked { lappend memory_plan llr 1 llr_b west MX top }
    default { error "LLR_ROWS must be split or stacked, not '$llr_rows'" }
}

# With split rows, the free west half of LLR row B is kept empty, so that the FIFO stays south of L0 with its
# writers and capture flops. In the first run at this outline 195 nets crossed the LLR rows, through about 110 tracks.
# {south memory, east memory}: from the core's west edge to the east memory's halo, and from the south memory's
# halo up to the north band
set corner_keep_outs {}
if {$llr_rows eq "split"} {
    lappend corner_keep_outs {{llr 0} {llr 1}}
}

# The opening of the soft row between T0 and T1 carries most wires between the pass-2 band and the south half.
# A density cap there (SOFT_CHANNEL_DENSITY) keeps it for the wires. {west memory, east memory}
set capped_openings {{{soft 0} {soft 1}}}

# The register band lies between these memories' halos, and the north band above this one's.
set register_band_memories {{sample 2} {soft 0}}
set north_band_memory {llr 1}

# Placement regions of units, as {instance pattern, south memory, north memory, strip in um}: a region spans the
# core from the south memory's halo to the north memory's, less the strip at its top, and holds the matching
# units' cells and the logic that feeds only them. Three regions drawn from the pass-2 data flow were tried
# against the soft row's overflow and each overflowed global routing far more than none (runs/congestion.rst),
# because the router admits no other cell inside a region and the displaced logic then crossed its edge. The
# two-lane layout therefore routes without unit regions.
set unit_regions {}
