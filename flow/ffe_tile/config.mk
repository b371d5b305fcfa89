export DESIGN_NAME = ffe_tile
export DESIGN_NICKNAME = ffe_tile

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

include $(PROJECT_ROOT)/flow/common/asap7.mk

# synthesis
include $(PROJECT_ROOT)/flow/ffe_tile/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(ffe_tile_rtl))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ffe_tile.sdc
# ABC sees no port delays, so it is given the 600 ps that the control ports
# leave after their 400 ps budget; at 1000 ps it maps their decoders ahead of
# the north-edge registers for area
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

# clock tree
# the committed SDC is read again after the tree (flow/common/post_cts.tcl)
export PROJECT_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# the ungated registers are few and spread over the tile's height, and with
# the stock settings one leaf net ran 90 um and broke the 60 ps clock slew
# limit at TT, so leaves are kept small and long tree wires get repeaters
export CTS_CLUSTER_DIAMETER = 25
export CTS_BUF_DISTANCE = 40
# the tree builder's arguments as the platform's script makes them from the
# settings above, with two more for partial-load power, where every always
# clocked cell weighs (tile_tree_trials_1):
# - no dummy loads: the builder balanced each tile with 108 of them
#   (CTS-0207), 1.491 mW of the workload's power over the eight tiles and
#   1.110 mW of the partial case's (own_checks_8);
# - the 91 clock gates clustered up to 8 within 50 um on a leaf buffer, not
#   up to 4: 12 always clocked leaf buffers in place of 23, and 8 delay
#   buffers in place of 12, for a setup skew of 214.5 ps against 209.1 ps at
#   the tree stage (SS, placement estimates)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} \
  -dont_use_dummy_load -macro_clustering_size 8 -macro_clustering_max_diameter 50

# repair margins
# flat timing across the hierarchy reads hold inside a block 4 to 6 ps worse
# than the block alone, so the tile keeps 12 ps of hold in hand
export HOLD_SLACK_MARGIN = 12
# extracted wires come out slightly slower than the flow's estimates: setup
# is repaired with 15 ps in hand and slew with 10%, which the routed tile's
# update paths and fast-corner slews were missing by 9 ps and 3%
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 10

# routing
export SKIP_REPORT_METRICS = 1
