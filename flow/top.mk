# Top level and partition abstracts

# Abstracts
# Each partition's layout view and its timing view at each corner are
# written in sessions of their own from its routed database, so that the
# top is balanced against the partitions' built trees and extracted wires.
# A timing session also records the partition's clock latencies.
abstract_corners := slow typical fast

run_abstract = echo "abstract: $(1) $(2)"; \
  mkdir -p $(BUILD)/$(1)/abstract $(BUILD)/$(1)/logs; \
  LEVEL=$(1) VIEW=$(2) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/extracted.spef \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(BUILD)/$(1)/logs/abstract_$(2).log flow/abstract.tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }; \
  grep -E '^abstract: ' $(BUILD)/$(1)/logs/abstract_$(2).log; \
  if grep -E '$(flow_refused_messages)' $(BUILD)/$(1)/logs/abstract_$(2).log; then exit 1; fi

# Extraction
# Each routed level is extracted once from its final DEF, in the session
# that sign-off's extraction also runs in, and the timing views read the
# result (tools/README.rst).
run_extract = echo "extract: $(1)"; \
  mkdir -p $(dir $(2)) $(dir $(3)); \
  LEVEL=$(1) BUILD_DIR=$(BUILD) DEF=$(BUILD)/$(1)/final.def SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(extractor) flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  grep -E '^extract: ' $(3); \
  if grep -E '^\[ERROR|$(flow_refused_messages)' $(3); then exit 1; fi

$(BUILD)/pb_top/extracted.spef: $(BUILD)/pb_top/final.def flow/extract.tcl $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
	@$(call run_extract,pb_top,$@,$(BUILD)/pb_top/logs/extract.log)

define abstract_rules
$(BUILD)/$(1)/extracted.spef: $(BUILD)/$(1)/final.def flow/extract.tcl
	@$$(call run_extract,$(1),$$@,$(BUILD)/$(1)/logs/extract.log)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.def flow/abstract.tcl
	@$$(call run_abstract,$(1),lef)

$(BUILD)/$(1)/$(1)_%.lib $(BUILD)/$(1)/$(1)_%.clock: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/extracted.spef flow/abstract.tcl \
  constraints/$(1).func.sdc $(TIMING_HOOK)
	@$$(call run_abstract,$(1),$$*)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

abstract_files = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(abstract_corners),$(BUILD)/$(1)/$(1)_$(corner).lib)
abstracts: $(foreach level,$(PARTITIONS),$(call abstract_files,$(level)))

# Top layout stages
# The top places the partitions as fixed blocks from their abstracts and
# times them by their slow views. Its stages have scripts of their own and
# share the scan flop swap with the partitions.
top_inputs = $(call layout_inputs,pb_top) flow/top_setup.tcl \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level)_slow.lib)

$(BUILD)/pb_top/floorplan.stamp: $(BUILD)/pb_top/synth.v $(foreach level,$(PARTITIONS),$(call abstract_files,$(level))) FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/top_floorplan.tcl $(wildcard flow/pb_top/pins.tcl) \
	  constraints/pb_top.func.sdc $(top_inputs)
$(BUILD)/pb_top/1_floorplan.odb: $(BUILD)/pb_top/floorplan.stamp
	@$(call run_layout,pb_top,top_floorplan)

$(BUILD)/pb_top/power_grid.stamp: $(BUILD)/pb_top/2_scan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_power_grid.tcl $(top_inputs)
$(BUILD)/pb_top/3_power.odb: $(BUILD)/pb_top/power_grid.stamp
	@$(call run_layout,pb_top,top_power_grid)

# Bump positions for the sign-off configuration
# The grid stage writes them beside its database, and every sign-off run of
# the top reads them, the bench-only runs too.
$(BUILD)/pb_top/power_sources.toml: $(BUILD)/pb_top/3_power.odb
	@test -s $@

bench-pb_top: $(BUILD)/pb_top/power_sources.toml

$(BUILD)/pb_top/global_place.stamp: $(BUILD)/pb_top/3_power.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_global_place.tcl constraints/pb_top.func.sdc $(top_inputs)
$(BUILD)/pb_top/4_global.odb: $(BUILD)/pb_top/global_place.stamp
	@$(call run_layout,pb_top,top_global_place)

$(BUILD)/pb_top/scan_stitch.stamp: $(BUILD)/pb_top/4_global.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_scan_stitch.tcl flow/scan_enable.tcl constraints/pb_top.shift.sdc $(top_inputs)
$(BUILD)/pb_top/5_stitch.odb: $(BUILD)/pb_top/scan_stitch.stamp
	@$(call run_layout,pb_top,top_scan_stitch)

$(BUILD)/pb_top/detail_place.stamp: $(BUILD)/pb_top/5_stitch.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_detail_place.tcl flow/spare_cells.tcl flow/spare_areas.tcl constraints/pb_top.func.sdc $(top_inputs)
$(BUILD)/pb_top/6_place.odb $(BUILD)/pb_top/place.def: $(BUILD)/pb_top/detail_place.stamp
	@$(call run_layout,pb_top,top_detail_place)

place-top: $(BUILD)/pb_top/place.def

# Top picture
# The picture reads the partitions' layout views beside the placed DEF.
doc/images/pb_top_place.png: $(BUILD)/pb_top/place.def flow/top_picture.tcl
	@echo "picture: pb_top"
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$(abspath $@) BUILD_DIR=$(BUILD)/pb_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(picture) flow/top_picture.tcl > $(BUILD)/pb_top/logs/picture.log 2>&1 || { tail -20 $(BUILD)/pb_top/logs/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(BUILD)/pb_top/logs/picture.log; exit 1; }

.PHONY: abstracts place-top

# Top back-end stages
# The top's clock tree, routes and final views have scripts of their own,
# because the partitions' clocks are fed and aimed by hand and every stage
# times the partitions by their views at both corners.
top_backend_inputs = $(top_inputs) flow/backend_setup.tcl flow/top_backend_setup.tcl flow/pb_top/backend.tcl \
  flow/macro_clock.tcl flow/top_clock.tcl constraints/pb_top.func.sdc \
  $(foreach level,$(PARTITIONS),$(foreach corner,slow fast,$(BUILD)/$(level)/$(level)_$(corner).lib $(BUILD)/$(level)/$(level)_$(corner).clock))

$(BUILD)/pb_top/cts.stamp: $(BUILD)/pb_top/6_place.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_cts.tcl $(top_backend_inputs)
$(BUILD)/pb_top/7_cts.odb: $(BUILD)/pb_top/cts.stamp
	@$(call run_layout,pb_top,top_cts)

$(BUILD)/pb_top/global_route.stamp: $(BUILD)/pb_top/7_cts.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_global_route.tcl flow/top_spine.tcl $(top_backend_inputs)
$(BUILD)/pb_top/8_global_route.odb: $(BUILD)/pb_top/global_route.stamp
	@$(call run_layout,pb_top,top_global_route)

$(BUILD)/pb_top/route.stamp: $(BUILD)/pb_top/8_global_route.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_route.tcl $(top_backend_inputs)
$(BUILD)/pb_top/9_route.odb $(BUILD)/pb_top/route.def &: $(BUILD)/pb_top/route.stamp
	@$(call run_layout,pb_top,top_route)

# Routed stages of the top
# Each is extracted from its DEF with the partitions' abstracts, and the
# next stage aims or repairs on that file (flow/backend.mk).
$(foreach stage,route aim,$(BUILD)/pb_top/$(stage).spef): $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)

$(BUILD)/pb_top/aim.spef: $(BUILD)/pb_top/aim.def flow/extract.tcl
	@$(call run_stage_extract,pb_top,$<,$@,$(BUILD)/pb_top/logs/extract_aim.log)

$(BUILD)/pb_top/route_aim.stamp: $(BUILD)/pb_top/9_route.odb $(BUILD)/pb_top/route.spef FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/top_route_aim.tcl $(TIMING_HOOK) $(top_backend_inputs)
$(BUILD)/pb_top/10_aim.odb $(BUILD)/pb_top/aim.def &: $(BUILD)/pb_top/route_aim.stamp
	@$(call run_layout,pb_top,top_route_aim)

$(BUILD)/pb_top/route_repair.stamp: $(BUILD)/pb_top/10_aim.odb $(BUILD)/pb_top/aim.spef FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/top_route_repair.tcl flow/port_buffers.tcl \
	  flow/output_budgets.tcl $(TIMING_HOOK) $(top_backend_inputs)
$(BUILD)/pb_top/11_repair.odb $(BUILD)/pb_top/repair.def &: $(BUILD)/pb_top/route_repair.stamp
	@$(call run_layout,pb_top,top_route_repair)

$(BUILD)/pb_top/finish.stamp: $(BUILD)/pb_top/11_repair.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_finish.tcl $(top_backend_inputs)
$(BUILD)/pb_top/final.def $(BUILD)/pb_top/final.v: $(BUILD)/pb_top/finish.stamp
	@$(call run_layout,pb_top,top_finish)

# Top GDS merge
# KLayout streams the top's DEF with the cell layouts of the kit and puts
# each partition's own GDS in the place of its abstract.
$(BUILD)/pb_top/final.gds: $(BUILD)/pb_top/final.def flow/top_merge_gds.py \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/$(level).lef)
	@echo "gds: pb_top"
	@BUILD_DIR=$(BUILD)/pb_top PLATFORM_DIR=$(PLATFORM_DIR) PARTITIONS="$(PARTITIONS)" \
	  python3 flow/top_merge_gds.py > $(BUILD)/pb_top/logs/gds.log 2>&1 || { tail -20 $(BUILD)/pb_top/logs/gds.log; exit 1; }
	@grep '^gds: ' $(BUILD)/pb_top/logs/gds.log

backend-top: $(BUILD)/pb_top/final.gds $(call final_groups,pb_top)

# Routed top picture
doc/images/pb_top_route.png: $(BUILD)/pb_top/final.def flow/top_route_picture.tcl
	@echo "picture: pb_top routed"
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$(abspath $@) BUILD_DIR=$(BUILD)/pb_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(picture) flow/top_route_picture.tcl > $(BUILD)/pb_top/logs/route_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/pb_top/logs/route_picture.log; exit 1; }
	@test -s $@ || { tail -5 $(BUILD)/pb_top/logs/route_picture.log; exit 1; }

.PHONY: backend-top

# Small picture of the routed top for the README
doc/images/pb_top_small.png: doc/images/pb_top_route.png
	@echo "picture: $@"
	@convert $< -resize 800x400 $@

# Frozen pins of the top
# The top's pins are kept at a release's routed layout, so that a respin
# keeps the slice's LEF. PINS_DATABASE names that layout's final database
# and PINS_SOURCE says which release it is.
freeze-pins-top: FORCE
	@test -s "$(PINS_DATABASE)" || { echo "freeze pins: PINS_DATABASE must name a routed top database"; exit 1; }
	@mkdir -p $(BUILD)/pb_top/logs
	@LEVEL=pb_top DATABASE=$(PINS_DATABASE) PINS_SOURCE="$(PINS_SOURCE)" \
	  $(layout) -log $(BUILD)/pb_top/logs/freeze_pins.log flow/freeze_pins.tcl > /dev/null \
	  || { tail -20 $(BUILD)/pb_top/logs/freeze_pins.log; exit 1; }
	@grep '^freeze pins' $(BUILD)/pb_top/logs/freeze_pins.log
