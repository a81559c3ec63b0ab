# Qinghai-PB build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD := build
PARTITIONS := pb_group pb_reorder
LEVELS := $(PARTITIONS) pb_top

.PHONY: all synth place pictures ci ci-flow early equivalence check-floorplan model bench signoff clean FORCE

all: place

# Sources
common_sources := rtl/common/pb_pkg.sv $(filter-out rtl/common/pb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
pb_group_sources := $(common_sources) $(sort $(wildcard rtl/group/*.sv))
pb_reorder_sources := $(common_sources) $(sort $(wildcard rtl/reorder/*.sv))
pb_top_sources := $(common_sources) $(sort $(wildcard rtl/group/*.sv rtl/reorder/*.sv rtl/top/*.sv))

# Synthesis
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(BUILD)/%/synth.stamp: FORCE
	@scripts/content_stamp.sh $@ $($*_sources) tools/synth.tcl flow/$*/settings.tcl constraints/$*.func.sdc

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis: $*"
	@mkdir -p $(@D)/logs
	@LEVEL=$* OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  SOURCES="$($*_sources)" SDC=constraints/$*.func.sdc \
	  $(call synthesize,$(@D)) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/logs/synth.log | sed 's/^/synthesis: $* /'

# Layout stages
# Each stage reads the database of the one before and writes its own. A
# stage reruns when the content of its inputs changes.
run_layout = echo "layout: $(1) $(2)"; \
  mkdir -p $(BUILD)/$(1)/logs; \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(BUILD)/$(1)/logs/$(2).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
  grep -E '^[a-z_ ]+: ' $(BUILD)/$(1)/logs/$(2).log || true; \
  if grep -E '$(flow_refused_messages)' $(BUILD)/$(1)/logs/$(2).log; then exit 1; fi

layout_inputs = flow/setup.tcl flow/$(1)/settings.tcl

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@scripts/content_stamp.sh $@ $< flow/floorplan.tcl flow/$*/floorplan.tcl $(wildcard flow/$*/pins.tcl) constraints/$*.func.sdc $(call layout_inputs,$*)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/floorplan.stamp
	@$(call run_layout,$*,floorplan)

$(BUILD)/%/scan_swap.stamp: $(BUILD)/%/1_floorplan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/scan_swap.tcl $(call layout_inputs,$*)
$(BUILD)/%/2_scan.odb: $(BUILD)/%/scan_swap.stamp
	@$(call run_layout,$*,scan_swap)

$(BUILD)/%/power_grid.stamp: $(BUILD)/%/2_scan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/power_grid.tcl $(call layout_inputs,$*)
$(BUILD)/%/3_power.odb: $(BUILD)/%/power_grid.stamp
	@$(call run_layout,$*,power_grid)

$(BUILD)/%/global_place.stamp: $(BUILD)/%/3_power.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/global_place.tcl constraints/$*.func.sdc $(call layout_inputs,$*)
$(BUILD)/%/4_global.odb: $(BUILD)/%/global_place.stamp
	@$(call run_layout,$*,global_place)

$(BUILD)/%/scan_stitch.stamp: $(BUILD)/%/4_global.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/scan_stitch.tcl flow/scan_enable.tcl constraints/$*.shift.sdc $(call layout_inputs,$*)
$(BUILD)/%/5_stitch.odb: $(BUILD)/%/scan_stitch.stamp
	@$(call run_layout,$*,scan_stitch)

$(BUILD)/%/detail_place.stamp: $(BUILD)/%/5_stitch.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/detail_place.tcl flow/spare_cells.tcl flow/spare_areas.tcl constraints/$*.func.sdc $(call layout_inputs,$*)
$(BUILD)/%/6_place.odb $(BUILD)/%/place.def: $(BUILD)/%/detail_place.stamp
	@$(call run_layout,$*,detail_place)

place: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place.def) place-top

include flow/backend.mk

# Pictures
doc/images/%_place.png: $(BUILD)/%/place.def flow/picture.tcl
	@echo "picture: $*"
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$< IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(picture) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }

pictures: $(foreach level,$(PARTITIONS),doc/images/$(level)_place.png) doc/images/pb_top_place.png

# Floorplan and scan targets
check-floorplan: $(foreach level,$(PARTITIONS),check-floorplan-$(level))

check-floorplan-%: $(BUILD)/%/6_place.odb
	@echo "check: $* floorplan and scan"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) -log $(BUILD)/$*/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E '^(check|Error)' $(BUILD)/$*/logs/check_floorplan.log; exit 1; }
	@grep -E '^check' $(BUILD)/$*/logs/check_floorplan.log

# Equivalence of the placed netlist with the RTL
equivalence: $(foreach level,$(PARTITIONS),equivalence-$(level))

equivalence-%: $(BUILD)/%/6_place.odb
	@echo "equivalence: $*"
	@$(call prove_equivalence,$*)

# Early sign-off of the constraints
# Every level is judged on its placed DEF, the top with the partitions'
# timing views.
early: $(foreach level,$(LEVELS),early-$(level))

early-pb_top: $(BUILD)/pb_top/place.def abstracts
	signoff run signoff/pb_top.toml --early $<

early-%: $(BUILD)/%/place.def
	signoff run signoff/$*.toml --early $<

# Final folder of a level
final_dir = $(BUILD)/$(1)

include flow/top.mk
include scripts/checks.mk
include flow/handoff.mk

# Continuous integration
# The flow places the main partition, checks it against the floorplan and
# scan targets and proves its placed netlist equal to the RTL.
ci-flow: $(BUILD)/pb_group/place.def check-floorplan-pb_group equivalence-pb_group

ci: ci-flow early bench

# Model checking
model:
	$(MAKE) -C model

# Testbench, coverage and mutants under the sign-off command
# Each level gets a folder of its own, because a run empties its folder.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%: FORCE
	@echo "bench: $* ($(BENCH_CHECKS))"
	@mkdir -p $(BUILD)/checks
	@signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(BUILD)/checks/$*-bench \
	  > $(BUILD)/checks/$*-bench.log 2>&1 || { tail -40 $(BUILD)/checks/$*-bench.log; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)|survivor' $(BUILD)/checks/$*-bench.log | sed 's/^/bench: $* /'

# Whole sign-off, one level at a time, partitions first
# The top's levels check reads the partitions' whole runs, so they come
# first, one at a time. Every level is run even when one fails. Give
# SIGNOFF_FLAGS=--record to renew runs/signoff.csv after a change that
# moves the figures, and commit the file.
SIGNOFF_FLAGS ?=

signoff: backend backend-top
	@mkdir -p $(BUILD)/checks
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD)/checks/$$level-signoff.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|SIGNOFF)' $(BUILD)/checks/$$level-signoff.log | sed "s/^/signoff: $$level /"; \
	done; \
	$(MAKE) -k checks || failed=1; \
	exit $$failed

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:
