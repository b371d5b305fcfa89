# Each stage saves its databases under build/LEVEL/STAGE and reruns when the
# content of one of its inputs, or of an earlier stage's, changes
# (scripts/stamp.sh), never for a date alone.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := tile-place

# cells no stage may use: the platform's own list, and DFFHQx4, which has no
# scan twin; the platform sets the list again, so only make's command line wins
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# orfs LEVEL: the flow's make for one level, followed by its targets
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base

# stage LEVEL,STAGE,EARLIER STAGE,INPUTS,FLOW TARGETS,SAVED FILES
define stage
build/$(1)/stamps/$(2): $(if $(3),build/$(1)/stamps/$(3).done) FORCE
	@scripts/stamp.sh $$@ '$$(DONT_USE_CELLS)' $(4) $(if $(3),build/$(1)/stamps/$(3))

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/$(2)
	$$(call orfs,$(1)) $(5)
	cd build/$(1)/$(2) && ln -f $(addprefix $(call results,$(1))/,$(6)) .
	touch $$@

$(subst ffe_,,$(1))-$(2): build/$(1)/stamps/$(2).done
.PHONY: $(subst ffe_,,$(1))-$(2)
endef

.PHONY: FORCE
FORCE:

# tile
include flow/ffe_tile/rtl.mk
tile_config := flow/ffe_tile/config.mk flow/common/asap7.mk flow/ffe_tile/rtl.mk
tile_sdc := constraints/ffe_tile.sdc flow/common/derates.tcl

$(eval $(call stage,ffe_tile,synth,, \
  $(addprefix rtl/,$(ffe_tile_rtl)) $(tile_config) $(tile_sdc) flow/ffe_tile/synth.tcl flow/common/scan.tcl, \
  do-yosys-canonicalize do-yosys do-1_synth, \
  1_2_yosys.v 1_synth.odb 1_synth.sdc 1_synth.v))

$(eval $(call stage,ffe_tile,floorplan,synth, \
  $(tile_config) flow/ffe_tile/floorplan.tcl flow/ffe_tile/pdn.tcl flow/ffe_tile/pins.tcl, \
  do-floorplan, \
  2_*.odb 2_floorplan.sdc))

$(eval $(call stage,ffe_tile,place,floorplan, \
  $(tile_config) flow/ffe_tile/global_place.tcl flow/ffe_tile/place.tcl flow/common/scan.tcl, \
  do-place, \
  3_*.odb 3_place.sdc))

$(eval $(call stage,ffe_tile,cts,place, \
  $(tile_config) $(tile_sdc) flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_leaves.tcl, \
  do-cts, \
  4_*.odb 4_cts.sdc))

$(eval $(call stage,ffe_tile,grt,cts, \
  $(tile_config), \
  do-grt, \
  5_1_grt.odb 5_1_grt.sdc))

$(eval $(call stage,ffe_tile,route,grt, \
  $(tile_config), \
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc, \
  5_2_route.odb 5_route.odb 5_route.sdc))

# repair round on the routed tile; it writes the finish step's input
# (6_1_fill), so the final stage starts at its report
$(eval $(call stage,ffe_tile,eco,route, \
  $(tile_config) flow/ffe_tile/eco.tcl flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/route_cleanup.tcl, \
  run RUN_SCRIPT=$(CURDIR)/flow/ffe_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco, \
  6_1_fill.odb 6_1_fill.sdc))

$(eval $(call stage,ffe_tile,final,eco, \
  $(tile_config), \
  do-6_final.sdc do-6_report elapsed do-gds, \
  6_final.odb 6_final.sdc 6_final.v 6_final.spef 6_final.gds 6_final.def))

# timing views and abstract of the tile for the top, one corner a session:
# views from the routed tile for the top's flow, views_placed from the placed
# tile for trials of the top's floorplan, and views_floorplan from the tile's
# floorplan, which let CI take the top through placement while the tile
# places (the outline and pins are final at the floorplan)
# views NAME,STAGE,DATABASE
define views
build/ffe_tile/stamps/$(1): build/ffe_tile/stamps/$(2).done FORCE
	@scripts/stamp.sh $$@ '$$(DONT_USE_CELLS)' $$(tile_sdc) flow/common/views.tcl flow/common/view_arcs.tcl build/ffe_tile/stamps/$(2)

build/ffe_tile/stamps/$(1).done: build/ffe_tile/stamps/$(1)
	@mkdir -p build/ffe_tile/$(1)
	for corner in slow typical fast; do \
	  $$(call orfs,ffe_tile) run RUN_SCRIPT=$$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=$(1)_$$$$corner \
	    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES)' \
	    CORNERS=$$$$corner VIEW_SOURCE=$$(CURDIR)/build/ffe_tile/$(3) VIEW_DIR=$$(CURDIR)/build/ffe_tile/$(1); \
	done
	touch $$@
endef

$(eval $(call views,views,final,final/6_final.odb))
$(eval $(call views,views_placed,place,place/3_place.odb))
$(eval $(call views,views_floorplan,floorplan,floorplan/2_floorplan.odb))

.PHONY: tile-views
tile-views: build/ffe_tile/stamps/views.done

# floorplan targets of the placed tile
.PHONY: tile-check
tile-check: build/ffe_tile/stamps/place.done
	$(call orfs,ffe_tile) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/build/ffe_tile/place/3_place.odb

# cells, area, utilization and timing of every stage that has run
tile_reported := synth/1_synth floorplan/2_floorplan place/3_3_place_gp place/3_place

.PHONY: tile-report
tile-report:
	@mkdir -p build/ffe_tile/reports
	for database in $(tile_reported); do \
	  if [[ -f build/ffe_tile/$$database.odb ]]; then \
	    $(call orfs,ffe_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/report_database.tcl RUN_LOG_NAME_STEM=report \
	      REPORT_DATABASE=$(CURDIR)/build/ffe_tile/$$database.odb >build/ffe_tile/reports/$$(basename $$database).txt; \
	  fi; \
	done

# leakage recovery trial on the routed tile (runs/leakage_1.rst): threshold
# swaps written as a netlist into build/ffe_tile/leakage_trial; not a flow
# stage, and nothing that the flow or sign-off reads
.PHONY: tile-leakage-trial
tile-leakage-trial: build/ffe_tile/stamps/final.done
	$(call orfs,ffe_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/leakage_trial.tcl RUN_LOG_NAME_STEM=leakage_trial \
	  LEAKAGE_TRIAL_DIR=$(CURDIR)/build/ffe_tile/leakage_trial

.PHONY: tile-clean
tile-clean:
	rm -rf build/ffe_tile

# top level
-include flow/ffe_lane/lane.mk
include flow/handoff.mk

.PHONY: test
test:
	scripts/run_checks.sh

# both levels to GDS, the signoff command on each, then the project's own
# checks; every step runs, and the target fails if any of them failed
.PHONY: signoff
signoff:
	$(MAKE) tile-views
	$(MAKE) lane-final
	tile=0; lane=0; own=0; \
	signoff run signoff/ffe_tile.toml -j $(NUM_CORES) || tile=$$?; \
	signoff run signoff/ffe_lane.toml -j $(NUM_CORES) || lane=$$?; \
	scripts/own_checks.sh || own=$$?; \
	[ $$tile -eq 0 ] && [ $$lane -eq 0 ] && [ $$own -eq 0 ]

# layout pictures of the routed levels for the README and the records
# cells whose names match no unit below take the unit of the registers that
# they drive, or the clock tree (scripts/layout_boxes.tcl)
lane_picture_groups := feeder=^u_feeder;gather=^u_gather;capture=^u_capture;engine=^u_engine;ring=^u_ring;crossing=^u_crossing;reset=^u_reset;beat repeaters=^beat_repeater
tile_picture_groups := window slots=^g_sub\[[0-9]+\]\.samples|^g_slot;equalizer 0=^g_sub\[0\];equalizer 1=^g_sub\[1\];equalizer 2=^g_sub\[2\];equalizer 3=^g_sub\[3\];tap integrators=^u_integrators|^beat_|^u_beat_gate;slicers=^u_slicer;configuration=^u_config

.PHONY: pictures
pictures:
	@mkdir -p build/pictures
	PICTURE_ODB=build/ffe_lane/final/6_final.odb PICTURE_BOXES=build/pictures/ffe_lane.txt \
	  PICTURE_GROUPS="$(lane_picture_groups)" openroad -no_init -exit -no_splash scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/ffe_lane.txt \
	  -rd out=doc/pictures/ffe_lane_routed.png -rd width=900
	PICTURE_ODB=build/ffe_tile/final/6_final.odb PICTURE_BOXES=build/pictures/ffe_tile.txt \
	  PICTURE_GROUPS="$(tile_picture_groups)" openroad -no_init -exit -no_splash scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/ffe_tile.txt \
	  -rd out=doc/pictures/ffe_tile_routed.png -rd width=400
