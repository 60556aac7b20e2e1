# One-lane floorplan: bands, memory rows and keep-outs, read by the floorplan and placement stages

# bands from south to north, heights in um
# The register band stays 200 um tall as at two lanes, because the chain's pins span 189 um and each chain
# register must find a site within 50 um of its pin.
set bands {
    south      85
    sample_a   120
    sample_hub 395
    sample_b   120
    register   200
    soft       120
    pass2      580
    llr        130
    north      60.62
}

# memory rows: {group bank band side orientation height}
# Side west puts the macro at the core's west edge, east at its east edge, and east2 just west of the east one.
# Height middle centres the macro in its band.
# S2 leaves a 30 um channel at the west edge. Without it the wires from the west end of the hub to the register
# band crowded the die margin beside S2, 53 tracks over capacity at global route.
set memory_plan {
    sample 0 sample_a west    MX middle
    sample 1 sample_a east    MX middle
    sample 2 sample_b west+30 R0 middle
    sample 3 sample_b east    R0 middle
    soft   0 soft     west    MX middle
    soft   1 soft     east2   MX middle
    soft   2 soft     east    MX middle
    llr    0 llr      west    R0 middle
    llr    1 llr      east    R0 middle
}

# The two LLR banks share one row, so the north band needs no keep-out.
set corner_keep_outs {}

# The soft row's opening between T0 and T1 carries the wires between the pass-2 band and the south half.
set capped_openings {{{soft 0} {soft 1}}}

# The register band lies between these memories' halos, and the north band above this one's.
set register_band_memories {{sample 2} {soft 0}}
set north_band_memory {llr 1}

# The one-lane layout routes without unit regions.
set unit_regions {}
