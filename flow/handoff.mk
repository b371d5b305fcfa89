# hand-off views of both levels from their final databases, in one folder:
#   make -j 3 handoff [HANDOFF_TILE_RUN=NAME HANDOFF_LANE_RUN=NAME]
# the run names go into the manifest beside each database's checksum; without
# them it names the databases of build/ as a build of the checkout

handoff := build/handoff
handoff_corners := slow typical fast
handoff_modes := func shift

HANDOFF_TILE_RUN ?= build
HANDOFF_LANE_RUN ?= build

# each session runs on one thread, so -j sets how many run at once
handoff_orfs = $(call orfs,$(1)) NUM_CORES=1 TILE_VIEWS=$(CURDIR)/$(handoff)/ffe_tile \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(if $(filter ffe_lane,$(1)),$$(ADDITIONAL_LIBS) $$(TILE_VIEWS)/ffe_tile_typical.lib)' \
  HANDOFF_SOURCE=$(CURDIR)/build/$(1)/final/6_final.odb HANDOFF_DIR=$(CURDIR)/$(handoff)/$(1)

# handoff_level LEVEL,EARLIER STAMP,SUPPLY PIN LAYERS
define handoff_level
$(handoff)/stamps/$(1): $(2) FORCE
	@scripts/stamp.sh $$@ '$(3)' build/$(1)/final/6_final.odb build/$(1)/final/6_final.v build/$(1)/final/6_final.gds \
	  constraints/$(1).sdc flow/common/derates.tcl flow/common/view_arcs.tcl $(wildcard flow/handoff/*.tcl) $(2)

# the functional constraints without drivers and loads, for the timing views
$(handoff)/view_sdc/$(1)_view.sdc: $(handoff)/stamps/$(1)
	@mkdir -p $$(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_load/d' constraints/$(1).sdc >$$@
	! grep -n -e set_driving_cell -e set_load $$@

$(foreach corner,$(handoff_corners),
$(handoff)/$(1)/$(1)_$(corner).lib: $(handoff)/view_sdc/$(1)_view.sdc $(if $(filter ffe_lane,$(1)),$(handoff)/ffe_tile/ffe_tile_$(corner).lib)
	@mkdir -p $$(@D)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_$(corner) \
	  CORNERS=$(corner) HANDOFF_SDC=$$(CURDIR)/$$<

$(handoff)/$(1)/$(1)_$(corner).spef: $(handoff)/$(1)/$(1)_$(corner).lib ;
)

$(foreach mode,$(handoff_modes),
$(handoff)/$(1)/$(1)_$(mode).sdc: $(foreach corner,$(handoff_corners),$(handoff)/$(1)/$(1)_$(corner).lib)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(mode) \
	  CORNERS='$(handoff_corners)' HANDOFF_MODE=$(mode)
)

$(handoff)/$(1)/$(1).lef: $(handoff)/stamps/$(1)
	@mkdir -p $$(@D)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	  HANDOFF_SUPPLY_LAYERS='$(3)'

$(handoff)/$(1)/$(1).gds: $(handoff)/stamps/$(1)
	@mkdir -p $$(@D)
	cp build/$(1)/final/6_final.gds $$@

$(handoff)/$(1)/$(1).v: $(handoff)/stamps/$(1)
	@mkdir -p $$(@D)
	cp build/$(1)/final/6_final.v $$@

handoff_files += $(addprefix $(handoff)/$(1)/$(1), .gds .v .lef \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc))
endef

# the tile keeps its grid's M6 pins and obstructions on every layer it
# routes; the top's M8 and M9 carry only its mesh
$(eval $(call handoff_level,ffe_tile,,))
$(eval $(call handoff_level,ffe_lane,$(handoff)/stamps/ffe_tile,M8 M9))

$(handoff)/pin_order.txt: scripts/pin_order.tcl
	@mkdir -p $(@D)
	tclsh scripts/pin_order.tcl $@

handoff_files += $(handoff)/pin_order.txt

$(handoff)/MANIFEST: $(handoff_files) flow/handoff/manifest.sh
	flow/handoff/manifest.sh $(handoff) ffe_tile=$(HANDOFF_TILE_RUN) ffe_lane=$(HANDOFF_LANE_RUN) >$@.new
	mv $@.new $@

.PHONY: handoff handoff-check
handoff: $(handoff)/MANIFEST

# the views read back as an integrator reads them
handoff-check: $(handoff)/MANIFEST
	scripts/check_handoff.sh $(handoff)
