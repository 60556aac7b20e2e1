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
# Setup aims at a tenth of the clk period, which took 105 resized or added cells. On release 1.2's layout the
# ECO's fast-corner hold read up to 0.064 ns higher than sign-off's on scan hops into the gated pass-2 trees
# (0.051 ns against -0.013 ns), so hold aims at 0.075 ns. Aims of 0.1 and 0.08 ns took 2,570 and 1,817 hold
# buffers, and the second left the cell area 384 um2 over its goal.
export ECO_SETUP_MARGIN ?= 0.6
export ECO_HOLD_MARGIN ?= 0.075
# repair rounds at most, each with its incremental route
export ECO_ROUNDS ?= 2
