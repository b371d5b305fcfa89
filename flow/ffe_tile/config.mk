export DESIGN_NAME = ffe_tile
export DESIGN_NICKNAME = ffe_tile

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

include $(PROJECT_ROOT)/flow/common/asap7.mk

# synthesis
include $(PROJECT_ROOT)/flow/ffe_tile/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(ffe_tile_rtl))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ffe_tile.sdc
# ABC sees no port delays, so it is given the 600 ps that the update ports
# leave after their 400 ps budget; at 1000 ps it maps that path for area
export ABC_CLOCK_PERIOD_IN_PS = 600
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/ffe_tile/synth.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/ffe_tile/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/ffe_tile/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/ffe_tile/pins.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ffe_tile/global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/ffe_tile/place.tcl
