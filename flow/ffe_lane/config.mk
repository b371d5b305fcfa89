export DESIGN_NAME = ffe_lane
export DESIGN_NICKNAME = ffe_lane

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
LANE_DIR := $(PROJECT_ROOT)/flow/ffe_lane
TILE_VIEWS ?= $(PROJECT_ROOT)/build/ffe_tile/views

include $(PROJECT_ROOT)/flow/common/asap7.mk

# synthesis
# the whole RTL, with the tile as a black box that becomes a macro from the
# floorplan on
include $(PROJECT_ROOT)/flow/ffe_tile/rtl.mk
include $(LANE_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(ffe_tile_rtl) $(ffe_lane_rtl))
export SYNTH_BLACKBOXES = ffe_tile
export SYNTH_CANONICALIZE_TCL = $(LANE_DIR)/synth_blackbox.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/ffe_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TILE_VIEWS)/ffe_tile.lef
export POST_SYNTH_TCL = $(LANE_DIR)/synth.tcl

# corners
export SLOW_LIB_FILES += $(ADDITIONAL_LIBS) $(TILE_VIEWS)/ffe_tile_slow.lib
export FAST_LIB_FILES += $(ADDITIONAL_LIBS) $(TILE_VIEWS)/ffe_tile_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export PIN_ORDER = $(PROJECT_ROOT)/build/ffe_lane/pin_order.txt
export IO_CONSTRAINTS = $(LANE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LANE_DIR)/rows.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# placement
# the channels are fixed by the floorplan, so the placer's routability loop
# only spends time; congestion is judged at global routing
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/global_place.tcl

# clock tree
# the committed SDC is read again after the tree (flow/common/post_cts.tcl)
export PROJECT_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(LANE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# gated nets such as the update beat registers span the tile row, so leaves
# are kept small and long tree wires get repeaters
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
# buffers ahead of the tile trunk, so that the tiles' registers are clocked
# with the top's (flow/ffe_lane/post_cts.tcl); each buffer adds about 31 ps.
# Two were set when the routed tiles ran 60 ps ahead of the top at SS in flat
# timing (lane_route_2); once the free registers' tree was trimmed, the tiles
# ran 97.9 ps after the top with them (own_checks_3), so there are none here,
# and the ring tree adds what its latest branch needs
export TILE_TRUNK_DELAY ?= 0
# the ring tree's target (flow/ffe_lane/ring_tree.tcl): the tiles' registers
# are clocked TILE_CLOCK_LATENCY after their clock pin, which the ring tree
# reads from the tile's slow view (its max_clock_tree_path rise, 280.0 ps for
# tile_route_4, where a constant of 282 ps stood) unless it is set here, and
# the top's registers TILE_CLOCK_LEAD ahead of them. An offset of 10 ps, as in
# lane_route_6 (tiles 12.5 ps after the top at SS, 5.4 ps at FF, every path
# across the tile boundary meeting hold), put the tiles' term above the
# latest branch, so every delay line carried about 29 ps that no branch
# needed (R29); at 40 ps the target is the latest branch, 278 delay cells in
# place of 320 (ring_tree_trials_2)
export TILE_CLOCK_LATENCY ?=
export TILE_CLOCK_LEAD = 40
# the delay lines' cell: the lines draw the same power in every load case
# (R28), and BUFx2_ASAP7_75t_R gives a picosecond for the least power
# (scripts/delay_cells.sh), but its delay at FF is 0.455 of that at SS
# against about 0.6 for the trunk's buffers and wires, so branches balanced
# at SS spread over 65.6 ps at FF (design review R32). BUFx2_ASAP7_75t_L
# scales by 0.509 for 1.40 times the power per picosecond, and kept the
# registers within 23.7 ps at SS and 44.4 ps at FF (clock_plan_2)
export RING_TREE_DELAY_CELL = BUFx2_ASAP7_75t_L

# repair margins
# hold repaired to 10 ps left 50 endpoints at FF up to 10.6 ps short after
# detailed routing (lane_route_2), so the margin is 20 ps
export HOLD_SLACK_MARGIN = 20
# slew and capacitance repaired with margins: nets that global route's
# estimate passed came out of detailed routing up to 61% over the slew limit
# at SS, such as a 157 um net from the readback multiplexer across the tile
# row to the result register behind one BUFx3 (lane_route_4: 50 pins over,
# worst 0.516 ns against 0.32). A margin of 25% left 9 pins (lane_route_6);
# 40% had global route's repair insert 207 buffers, legalization move cells
# up to 117 um, and the incremental route after it congest (lane_route_7),
# so the margin stays at 25%
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/pre_grt.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(LANE_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1
