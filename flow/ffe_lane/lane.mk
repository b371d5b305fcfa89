# top level: the tile enters as a macro through its views
include flow/ffe_lane/rtl.mk
lane_config := flow/ffe_lane/config.mk flow/common/asap7.mk flow/ffe_tile/rtl.mk flow/ffe_lane/rtl.mk
lane_sdc := constraints/ffe_lane.sdc flow/common/derates.tcl

# the tile's views: those of the routed tile, or with TILE_VIEW_SOURCE=placed
# or floorplan those of the placed tile or of its floorplan, for a run that
# stops at the top's placement or global route
TILE_VIEW_SOURCE ?= final
lane_tile_views := $(if $(filter placed,$(TILE_VIEW_SOURCE)),views_placed,$(if $(filter floorplan,$(TILE_VIEW_SOURCE)),views_floorplan,views))
export TILE_VIEWS := $(CURDIR)/build/ffe_tile/$(lane_tile_views)
lane_views := $(addprefix build/ffe_tile/$(lane_tile_views)/,ffe_tile.lef ffe_tile_slow.lib ffe_tile_fast.lib)

# the netlist holds the tile as an instance, and the database needs its LEF
build/ffe_lane/stamps/synth: build/ffe_tile/stamps/$(lane_tile_views).done

$(eval $(call stage,ffe_lane,synth,, \
  $(addprefix rtl/,$(sort $(ffe_tile_rtl) $(ffe_lane_rtl))) $(lane_config) $(lane_sdc) $(lane_views) \
  $(addprefix flow/ffe_lane/,synth_blackbox.tcl synth.tcl synth_sdc.tcl) flow/common/scan.tcl, \
  do-yosys-canonicalize do-yosys do-1_synth run RUN_SCRIPT=$(CURDIR)/flow/ffe_lane/synth_sdc.tcl RUN_LOG_NAME_STEM=1_3_synth_sdc, \
  1_2_yosys.v 1_synth.odb 1_synth.sdc 1_synth.v))

# pin order, written afresh each time; the floorplan follows its content
.PHONY: lane-pin-order
lane-pin-order build/ffe_lane/pin_order.txt: FORCE
	@mkdir -p build/ffe_lane
	tclsh scripts/pin_order.tcl build/ffe_lane/pin_order.txt

build/ffe_lane/stamps/floorplan: build/ffe_lane/pin_order.txt

$(eval $(call stage,ffe_lane,floorplan,synth, \
  $(lane_config) build/ffe_lane/pin_order.txt scripts/pin_order.tcl \
  $(addprefix flow/ffe_lane/,plan.tcl floorplan.tcl pins.tcl macros.tcl rows.tcl pdn.tcl), \
  do-floorplan, \
  2_*.odb 2_floorplan.sdc))

$(eval $(call stage,ffe_lane,place,floorplan, \
  $(lane_config) flow/ffe_lane/global_place.tcl flow/ffe_lane/scan_domains.tcl flow/common/scan.tcl, \
  do-place, \
  3_*.odb 3_place.sdc))

# global route of the placed top for channel congestion, with timing on its
# parasitics, ahead of the clock tree
$(eval $(call stage,ffe_lane,congestion,place, \
  $(lane_config) flow/ffe_lane/plan.tcl flow/ffe_lane/grt.tcl, \
  run RUN_SCRIPT=$(CURDIR)/flow/ffe_lane/grt.tcl RUN_LOG_NAME_STEM=3_6_grt, \
  3_6_grt.odb 3_6_grt.guide))

$(eval $(call stage,ffe_lane,cts,place, \
  $(lane_config) $(lane_sdc) flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_leaves.tcl \
  flow/ffe_lane/pre_cts.tcl flow/ffe_lane/post_cts.tcl flow/ffe_lane/ring_tree.tcl \
  flow/ffe_lane/scan_order.tcl flow/ffe_lane/scan_domains.tcl flow/ffe_lane/hold_repair.tcl, \
  do-cts, \
  4_*.odb 4_cts.sdc))

$(eval $(call stage,ffe_lane,grt,cts, \
  $(lane_config) flow/ffe_lane/pre_grt.tcl flow/ffe_lane/row_crossings.tcl flow/ffe_lane/grt_tiles.tcl \
  flow/ffe_lane/hold_repair.tcl, \
  do-grt, \
  5_1_grt.odb 5_1_grt.sdc))

$(eval $(call stage,ffe_lane,route,grt, \
  $(lane_config), \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
  5_2_route.odb 5_route.odb 5_route.sdc))

# repair round on the routed top: repairs only what fails on the extracted
# wires, and keeps the routed database when nothing does
$(eval $(call stage,ffe_lane,eco,route, \
  $(lane_config) flow/ffe_lane/eco.tcl flow/ffe_lane/eco_mend.tcl flow/ffe_lane/row_crossings.tcl flow/ffe_lane/grt_tiles.tcl \
  flow/ffe_lane/hold_repair.tcl flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/route_cleanup.tcl, \
  run RUN_SCRIPT=$(CURDIR)/flow/ffe_lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco, \
  6_1_fill.odb 6_1_fill.sdc))

# the tiles' layout is merged from the routed tile's GDS; the finish starts
# from the ECO stage's database, so the flow's own fill step (do-finish's
# first) is left out
$(eval $(call stage,ffe_lane,final,eco, \
  $(lane_config) flow/ffe_lane/final.tcl build/ffe_tile/final/6_final.gds, \
  do-6_final.sdc do-6_report elapsed do-gds ADDITIONAL_GDS=$(CURDIR)/build/ffe_tile/final/6_final.gds, \
  6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds 6_final.def))

# floorplan targets of the placed top
.PHONY: lane-check
lane-check: build/ffe_lane/stamps/place.done build/ffe_lane/pin_order.txt
	$(call orfs,ffe_lane) run RUN_SCRIPT=$(CURDIR)/flow/ffe_lane/check.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/build/ffe_lane/place/3_place.odb

# cells, area and timing of every stage that has run
lane_reported := synth/1_synth floorplan/2_floorplan place/3_3_place_gp place/3_place

.PHONY: lane-report
lane-report:
	@mkdir -p build/ffe_lane/reports
	for database in $(lane_reported); do \
	  if [[ -f build/ffe_lane/$$database.odb ]]; then \
	    $(call orfs,ffe_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/report_database.tcl RUN_LOG_NAME_STEM=report \
	      REPORT_DATABASE=$(CURDIR)/build/ffe_lane/$$database.odb >build/ffe_lane/reports/$$(basename $$database).txt; \
	  fi; \
	done

# leakage recovery trial on the routed top (runs/leakage_1.rst), as
# tile-leakage-trial
.PHONY: lane-leakage-trial
lane-leakage-trial: build/ffe_lane/stamps/final.done
	$(call orfs,ffe_lane) run RUN_SCRIPT=$(CURDIR)/flow/common/leakage_trial.tcl RUN_LOG_NAME_STEM=leakage_trial \
	  LEAKAGE_TRIAL_DIR=$(CURDIR)/build/ffe_lane/leakage_trial

.PHONY: lane-clean
lane-clean:
	rm -rf build/ffe_lane

# clock arrival range of the top's clk registers on the tree stage's
# database at both corners (scripts/clock_spread.tcl)
.PHONY: lane-clock-spread
lane-clock-spread: build/ffe_lane/stamps/cts.done
	for corner in slow fast; do \
	  $(call orfs,ffe_lane) run RUN_SCRIPT=$(CURDIR)/scripts/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread_$$corner \
	    CLOCK_SPREAD_ODB=$(CURDIR)/build/ffe_lane/cts/4_cts.odb CLOCK_SPREAD_CORNER=$$corner || exit 1; \
	done
