# Layout settings by stage, read by the scripts in flow/ through the environment

# floorplan: the outline is derived again at RTL freeze for 62% starting utilization
export DIE_WIDTH ?= 1680
export DIE_HEIGHT ?= 2520
export MACRO_HALO ?= 10

# placement
export PLACE_DENSITY ?= 0.70
