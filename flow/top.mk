# Top level and partition abstracts

# Abstracts
# Each partition's layout view and its timing view at each corner are
# written in sessions of their own, from the database named here. The
# routed database takes the place of the placed one once it exists.
ABSTRACT_SOURCE ?= 6_place
abstract_corners := slow typical fast

run_abstract = echo "abstract: $(1) $(2)"; \
  mkdir -p $(BUILD)/$(1)/abstract $(BUILD)/$(1)/logs; \
  LEVEL=$(1) VIEW=$(2) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(BUILD)/$(1)/logs/abstract_$(2).log flow/abstract.tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }; \
  grep -E '^abstract: ' $(BUILD)/$(1)/logs/abstract_$(2).log; \
  if grep -E '$(flow_refused_messages)' $(BUILD)/$(1)/logs/abstract_$(2).log; then exit 1; fi

define abstract_rules
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	@$$(call run_abstract,$(1),lef)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl constraints/$(1).func.sdc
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

$(BUILD)/pb_top/floorplan.stamp: $(BUILD)/pb_top/synth.v $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef) FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/top_floorplan.tcl constraints/pb_top.func.sdc $(top_inputs)
$(BUILD)/pb_top/1_floorplan.odb: $(BUILD)/pb_top/floorplan.stamp
	@$(call run_layout,pb_top,top_floorplan)

$(BUILD)/pb_top/power_grid.stamp: $(BUILD)/pb_top/2_scan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_power_grid.tcl $(top_inputs)
$(BUILD)/pb_top/3_power.odb: $(BUILD)/pb_top/power_grid.stamp
	@$(call run_layout,pb_top,top_power_grid)

$(BUILD)/pb_top/global_place.stamp: $(BUILD)/pb_top/3_power.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_global_place.tcl constraints/pb_top.func.sdc $(top_inputs)
$(BUILD)/pb_top/4_global.odb: $(BUILD)/pb_top/global_place.stamp
	@$(call run_layout,pb_top,top_global_place)

$(BUILD)/pb_top/scan_stitch.stamp: $(BUILD)/pb_top/4_global.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_scan_stitch.tcl $(top_inputs)
$(BUILD)/pb_top/5_stitch.odb: $(BUILD)/pb_top/scan_stitch.stamp
	@$(call run_layout,pb_top,top_scan_stitch)

$(BUILD)/pb_top/detail_place.stamp: $(BUILD)/pb_top/5_stitch.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_detail_place.tcl constraints/pb_top.func.sdc $(top_inputs)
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
