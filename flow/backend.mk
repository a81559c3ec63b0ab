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

# Detailed route
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/route.stamp): $(BUILD)/%/route.stamp: $(BUILD)/%/8_global_route.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/route.tcl flow/port_buffers.tcl $(call backend_inputs,$*)
$(BUILD)/%/9_route.odb: $(BUILD)/%/route.stamp
	@$(call run_layout,$*,route)

# Fill and final views
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/finish.stamp): $(BUILD)/%/finish.stamp: $(BUILD)/%/9_route.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/finish.tcl $(call backend_inputs,$*)
$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/finish.stamp
	@$(call run_layout,$*,finish)

# GDS merge
# KLayout streams the DEF with the cell layouts of the kit. The kit has
# no layout for the macros, which stay empty cells.
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/merge_gds.py
	@echo "gds: $*"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(call level_macros,$*)" \
	  python3 flow/merge_gds.py > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
	@grep '^gds: ' $(BUILD)/$*/logs/gds.log

backend: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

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
