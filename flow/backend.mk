# Back-end stages of the partitions

backend_inputs = $(call layout_inputs,$(1)) flow/backend_setup.tcl flow/$(1)/backend.tcl constraints/$(1).func.sdc

# Clock tree, with port buffers, macro branches and the first repairs
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/cts.stamp): $(BUILD)/%/cts.stamp: $(BUILD)/%/6_place.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/cts.tcl flow/macro_clock.tcl $(call backend_inputs,$*)
$(BUILD)/%/7_cts.odb: $(BUILD)/%/cts.stamp
	@$(call run_layout,$*,cts)

# Global route and repair on its wires
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/global_route.stamp): $(BUILD)/%/global_route.stamp: $(BUILD)/%/7_cts.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/global_route.tcl flow/macro_clock.tcl $(call backend_inputs,$*)
$(BUILD)/%/8_global_route.odb: $(BUILD)/%/global_route.stamp
	@$(call run_layout,$*,global_route)

# Extraction of a routed stage
# OpenROAD extracts each routed stage from its DEF, as sign-off extracts
# the final layout, and the stage after it repairs on that file
# (tools/README.rst).
run_stage_extract = echo "extract: $(1) $(notdir $(2))"; \
  mkdir -p $(BUILD)/$(1)/logs; \
  LEVEL=$(1) BUILD_DIR=$(BUILD) DEF=$(2) SPEF=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(extractor) flow/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
  grep -E '^extract: ' $(4); \
  if grep -E '^\[ERROR|$(flow_refused_messages)' $(4); then exit 1; fi

$(BUILD)/%/route.spef: $(BUILD)/%/route.def flow/extract.tcl
	@$(call run_stage_extract,$*,$<,$@,$(BUILD)/$*/logs/extract_route.log)

$(BUILD)/%/roots.spef: $(BUILD)/%/roots.def flow/extract.tcl
	@$(call run_stage_extract,$*,$<,$@,$(BUILD)/$*/logs/extract_roots.log)

# Detailed route
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/route.stamp): $(BUILD)/%/route.stamp: $(BUILD)/%/8_global_route.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/route.tcl $(call backend_inputs,$*)
$(BUILD)/%/9_route.odb $(BUILD)/%/route.def: $(BUILD)/%/route.stamp
	@$(call run_layout,$*,route)

# Macro clock roots on the routed wires
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/route_roots.stamp): $(BUILD)/%/route_roots.stamp: \
  $(BUILD)/%/9_route.odb $(BUILD)/%/route.spef FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/route_roots.tcl flow/macro_clock.tcl $(TIMING_HOOK) \
	  $(call backend_inputs,$*)
$(BUILD)/%/10_roots.odb $(BUILD)/%/roots.def: $(BUILD)/%/route_roots.stamp
	@$(call run_layout,$*,route_roots)

# Repair on the routed wires
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/route_repair.stamp): $(BUILD)/%/route_repair.stamp: \
  $(BUILD)/%/10_roots.odb $(BUILD)/%/roots.spef FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/route_repair.tcl flow/port_buffers.tcl flow/output_budgets.tcl \
	  $(TIMING_HOOK) $(call backend_inputs,$*)
$(BUILD)/%/11_repair.odb $(BUILD)/%/repair.def: $(BUILD)/%/route_repair.stamp
	@$(call run_layout,$*,route_repair)

# Fill and final views
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/finish.stamp): $(BUILD)/%/finish.stamp: $(BUILD)/%/11_repair.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/finish.tcl $(call backend_inputs,$*)
$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/finish.stamp
	@$(call run_layout,$*,finish)

# Final report
# The final layout is timed on its own extraction, the one that the views
# read too. The report of each mode and corner comes from a session with
# that corner alone and gives the worst end of each group that sign-off's
# slack report prints. A second session with both corners loaded reports
# the clocks and the cell mix.
final_report_modes := func shift
final_report_corners := slow fast
final_report_inputs = $(BUILD)/$(1)/final.def $(BUILD)/$(1)/extracted.spef flow/final_timing.tcl flow/output_budgets.tcl \
  $(TIMING_HOOK) $(foreach mode,$(final_report_modes),constraints/$(1).$(mode).sdc)

run_final_timing = echo "final timing: $(1) $(2) $(3)"; \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) BUILD_DIR=$(BUILD)/$(1) SPEF=$(BUILD)/$(1)/extracted.spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log flow/final_timing.tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log; exit 1; }; \
  grep -E '^final timing: ' $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log; \
  if grep -E '$(flow_refused_messages)' $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log; then exit 1; fi

run_final_report = echo "layout: $(1) $(2)"; \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SPEF=$(BUILD)/$(1)/extracted.spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(BUILD)/$(1)/logs/$(2).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
  grep -E '^[a-z_ ]+: ' $(BUILD)/$(1)/logs/$(2).log || true; \
  if grep -E '$(flow_refused_messages)' $(BUILD)/$(1)/logs/$(2).log; then exit 1; fi

final_groups = $(BUILD)/$(1)/reports/final.groups

$(BUILD)/%/reports/final.groups: $(call final_report_inputs,%)
	@rm -f $@
	@$(call run_final_report,$*,$(if $(filter pb_top,$*),top_final_report,final_report))
	@for mode in $(final_report_modes); do for corner in $(final_report_corners); do \
	  $(call run_final_timing,$*,$$mode,$$corner); done; done
	@{ head -1 $(@D)/final_func_slow.groups; for mode in $(final_report_modes); do for corner in $(final_report_corners); do \
	  tail -n +2 $(@D)/final_$${mode}_$$corner.groups; done; done; } > $@.new && mv $@.new $@

$(foreach level,$(PARTITIONS),$(call final_groups,$(level))): flow/final_report.tcl
$(call final_groups,pb_top): flow/top_final_report.tcl \
  $(foreach level,$(PARTITIONS),$(foreach corner,$(final_report_corners),$(BUILD)/$(level)/$(level)_$(corner).lib))

final-report: $(foreach level,$(LEVELS),$(call final_groups,$(level)))

.PHONY: final-report

# GDS merge
# KLayout streams the DEF with the cell layouts of the kit. The kit has
# no layout for the macros, which stay empty cells.
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/merge_gds.py
	@echo "gds: $*"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(call level_macros,$*)" \
	  python3 flow/merge_gds.py > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@grep '^gds: ' $(BUILD)/$*/logs/gds.log

backend: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds $(call final_groups,$(level)))

# Pictures of the routed partitions
doc/images/%_route.png: $(BUILD)/%/final.def flow/route_picture.tcl
	@echo "picture: $* routed"
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$< IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(picture) flow/route_picture.tcl > $(BUILD)/$*/logs/route_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/route_picture.log; exit 1; }
	@test -s $@ || { tail -5 $(BUILD)/$*/logs/route_picture.log; exit 1; }

route-pictures: $(foreach level,$(PARTITIONS),doc/images/$(level)_route.png)

.PHONY: backend route-pictures

# Frozen pins
# The top is floorplanned on the partitions' abstracts, so each
# partition's pins are written once from a routed layout, and its
# floorplan places them from that list.
freeze-pins-%: $(BUILD)/%/final.def
	@LEVEL=$* DATABASE=$(BUILD)/$*/final.odb \
	  $(layout) -log $(BUILD)/$*/logs/freeze_pins.log flow/freeze_pins.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$*/logs/freeze_pins.log; exit 1; }
	@grep '^freeze pins' $(BUILD)/$*/logs/freeze_pins.log
