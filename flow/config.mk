# Layout settings of menkar_teq by stage, read by the scripts in flow/ through the environment

# floorplan: outline derived at RTL freeze for 62% starting utilization
export DIE_WIDTH ?= 1580
export DIE_HEIGHT ?= 2370
export MACRO_HALO ?= 10
# bands, memory rows and keep-outs
export LAYOUT_PLAN ?= flow/plan.tcl
# LLR rows: split or stacked
export LLR_ROWS ?= split
# density cap in the soft row's opening, percent; 0 for none
export SOFT_CHANNEL_DENSITY ?= 30

# placement
export PLACE_DENSITY ?= 0.70
# cells swell where global routes crowd
export PLACE_ROUTABILITY ?= 1
export BAND_PADDING ?= 3
# shared ties and the scan enable's leaf buffers: loads a cell, by the kit's fanout limit, and their
# greatest spread in um
export GROUP_FANOUT ?= 8
export GROUP_SPAN ?= 100

# clock tree stage: repair margins over the estimated wires
# On the routed layout, hold on the 1,000 worst endpoints read at most 0.06 ns worse once extracted (0.041 ns at
# the 1st percentile), so 0.05 ns covers nearly all of it; the ECO repairs the rest.
export CTS_SETUP_MARGIN ?= 0.15
export CTS_HOLD_MARGIN ?= 0.05

# post-route ECO: repair margins over the extracted wires
# Setup aims at 0.3 ns. The repair works on every endpoint under the aim and never reached the former 0.6 ns (it
# ended at +0.309 ns in release 1.3 and +0.200 ns in release 1.4's first layout); on release 1.4's first layout that
# aim took 881 buffers and ended 0.019 ns above what 0.3 ns gave without any (runs/spares.rst). Hold aims at 0.02 ns, the largest amount by which the ECO's fast hold
# was seen above sign-off's (0.013 ns, on the 1,000 worst endpoints of three layouts) plus 0.007 ns, as derived
# in runs/hold_correlation.rst. Release 1.2 aimed at 0.075 ns to cover extraction with vias at a tenth of their
# resistance. With the vias mended, 0.075 ns took 2,133 hold cells on the routed layout where 0.02 ns took 963.
export ECO_SETUP_MARGIN ?= 0.3
export ECO_HOLD_MARGIN ?= 0.02
# repair rounds at most, each with its incremental route
export ECO_ROUNDS ?= 2
