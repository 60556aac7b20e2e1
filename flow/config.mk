# Layout settings by stage, read by the scripts in flow/ through the environment

# floorplan: outline derived at RTL freeze for 62% starting utilization
export DIE_WIDTH ?= 1580
export DIE_HEIGHT ?= 2370
export MACRO_HALO ?= 10
# LLR rows: split or stacked
export LLR_ROWS ?= split
# density cap in the soft row's opening, percent; 0 for none
export SOFT_CHANNEL_DENSITY ?= 30

# placement
export PLACE_DENSITY ?= 0.70
export BAND_PADDING ?= 3

# clock tree stage: repair margins over the estimated wires
export CTS_SETUP_MARGIN ?= 0.15
export CTS_HOLD_MARGIN ?= 0.05
