# Layout settings of menkar_teq_one_lane by stage, read by the scripts in flow/ through the environment

# floorplan: outline derived from the first synthesis for 62% starting utilization, on whole sites and rows
export DIE_WIDTH ?= 1207.2
export DIE_HEIGHT ?= 1810.62
export MACRO_HALO ?= 10
# bands, memory rows and keep-outs
export LAYOUT_PLAN ?= flow/plan_one_lane.tcl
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

# clock tree stage: repair margins over the estimated wires, as at two lanes
export CTS_SETUP_MARGIN ?= 0.15
export CTS_HOLD_MARGIN ?= 0.05

# post-route ECO: repair margins over the extracted wires and repair rounds at most, as at two lanes. Hold aims at
# 0.02 ns, the two-lane aim from the corrected reading (runs/hold_correlation.rst); the one-lane layout has the same
# cells, extraction and timing setup. Its own reading against sign-off's is in the same record.
export ECO_SETUP_MARGIN ?= 0.3
export ECO_HOLD_MARGIN ?= 0.02
export ECO_ROUNDS ?= 2
