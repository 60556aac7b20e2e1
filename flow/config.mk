# Layout settings by stage, read by the scripts in flow/ through the environment

# floorplan: outline derived at RTL freeze for 62% starting utilization
export DIE_WIDTH ?= 1580
export DIE_HEIGHT ?= 2370
export MACRO_HALO ?= 10

# placement
export PLACE_DENSITY ?= 0.70
export BAND_PADDING ?= 3
