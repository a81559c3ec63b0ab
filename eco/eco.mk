# Release 1.3: STATUS summary bits as a metal-only ECO
# The frozen design keeps release 1.2's RTL, testbench and scripts, and make
# rebuilds its top in $(BUILD)/pb_top. The change stands in eco/*.patch and
# is applied to a copy in $(ECO). From that copy the new RTL is synthesized
# and placed from scratch in $(NEXT), the start of the next base-layer
# release, and its synthesis is the reference of the equivalence check.
# The ECO scripts wire the change into the routed base with spare cells,
# and $(ECO_TOP) holds the result that the top's sign-off judges.

ECO := $(BUILD)/eco
NEXT := $(BUILD)/pb_top_next
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sources := $(patsubst %,$(ECO)/%,$(pb_top_sources))

# Patched copy of the RTL and testbench
$(ECO)/source.stamp: FORCE
	@scripts/content_stamp.sh $@ $(eco_patches) $(sort $(wildcard rtl/*/*.sv tb/*.sv))
$(ECO)/source.done: $(ECO)/source.stamp
	@echo "eco: applying $(eco_patches) to a copy of rtl and tb"
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@cp -r rtl tb $(ECO)/
	@for patch in $(eco_patches); do patch --quiet --forward -p1 -d $(ECO) < $$patch || exit 1; done
	@touch $@

eco-source: $(ECO)/source.done

# Synthesis of the new RTL
$(NEXT)/synth.stamp: $(ECO)/source.done FORCE
	@scripts/content_stamp.sh $@ $(eco_sources) tools/synth.tcl flow/pb_top/settings.tcl constraints/pb_top.func.sdc
$(NEXT)/synth.v: $(NEXT)/synth.stamp
	@echo "synthesis: pb_top, new RTL"
	@mkdir -p $(@D)/logs
	@LEVEL=pb_top OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  SOURCES="$(eco_sources)" SDC=constraints/pb_top.func.sdc \
	  $(call synthesize,$(@D)) > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/logs/synth.log | sed 's/^/synthesis: pb_top new RTL /'

# Placement of the new RTL from scratch
# The top's own stage scripts run with the new synthesis in $(NEXT).
run_next = echo "layout: pb_top new RTL $(1)"; \
  mkdir -p $(NEXT)/logs; \
  LEVEL=pb_top BUILD_DIR=$(NEXT) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(NEXT)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -20 $(NEXT)/logs/$(1).log; exit 1; }; \
  grep -E '^[a-z_ ]+: ' $(NEXT)/logs/$(1).log || true; \
  if grep -E '$(flow_refused_messages)' $(NEXT)/logs/$(1).log; then exit 1; fi

$(NEXT)/floorplan.stamp: $(NEXT)/synth.v $(foreach level,$(PARTITIONS),$(call abstract_files,$(level))) FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^) flow/top_floorplan.tcl constraints/pb_top.func.sdc $(top_inputs)
$(NEXT)/1_floorplan.odb: $(NEXT)/floorplan.stamp
	@$(call run_next,top_floorplan)

$(NEXT)/scan_swap.stamp: $(NEXT)/1_floorplan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/scan_swap.tcl $(top_inputs)
$(NEXT)/2_scan.odb: $(NEXT)/scan_swap.stamp
	@$(call run_next,scan_swap)

$(NEXT)/power_grid.stamp: $(NEXT)/2_scan.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_power_grid.tcl $(top_inputs)
$(NEXT)/3_power.odb: $(NEXT)/power_grid.stamp
	@$(call run_next,top_power_grid)

$(NEXT)/global_place.stamp: $(NEXT)/3_power.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_global_place.tcl constraints/pb_top.func.sdc $(top_inputs)
$(NEXT)/4_global.odb: $(NEXT)/global_place.stamp
	@$(call run_next,top_global_place)

$(NEXT)/scan_stitch.stamp: $(NEXT)/4_global.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_scan_stitch.tcl flow/scan_enable.tcl constraints/pb_top.shift.sdc $(top_inputs)
$(NEXT)/5_stitch.odb: $(NEXT)/scan_stitch.stamp
	@$(call run_next,top_scan_stitch)

$(NEXT)/detail_place.stamp: $(NEXT)/5_stitch.odb FORCE
	@scripts/content_stamp.sh $@ $< flow/top_detail_place.tcl flow/spare_cells.tcl flow/spare_areas.tcl constraints/pb_top.func.sdc $(top_inputs)
$(NEXT)/6_place.odb $(NEXT)/place.def: $(NEXT)/detail_place.stamp
	@$(call run_next,top_detail_place)

place-next: $(NEXT)/place.def

# ECO on the routed base
# Each stage reruns when the content of its inputs changes.
run_eco = echo "eco: $(1)"; \
  mkdir -p $(ECO_TOP)/logs; \
  BASE_DIR=$(BUILD)/pb_top OUT_DIR=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  $(layout) -log $(ECO_TOP)/logs/$(1).log eco/$(1).tcl > /dev/null \
  || { tail -20 $(ECO_TOP)/logs/$(1).log; exit 1; }; \
  grep -E '^eco: ' $(ECO_TOP)/logs/$(1).log || true

# The base's finish stage writes final.odb beside final.def.
$(ECO_TOP)/cells.stamp: $(BUILD)/pb_top/final.def FORCE
	@scripts/content_stamp.sh $@ $(BUILD)/pb_top/final.odb eco/status_seen.tcl eco/eco_procs.tcl
$(ECO_TOP)/eco_connected.odb $(ECO_TOP)/eco_nets.tsv: $(ECO_TOP)/cells.stamp
	@$(call run_eco,status_seen)

$(ECO_TOP)/route.stamp: $(ECO_TOP)/eco_connected.odb FORCE
	@scripts/content_stamp.sh $@ $< $(ECO_TOP)/eco_nets.tsv eco/route.tcl eco/eco_procs.tcl
$(ECO_TOP)/eco_routed.def: $(ECO_TOP)/route.stamp
	@$(call run_eco,route)

$(ECO_TOP)/final.def: $(ECO_TOP)/eco_routed.def eco/splice.py
	@python3 eco/splice.py $(ECO_TOP)/eco_connected.def $< $(ECO_TOP)/eco_routed_nets.tsv $(ECO_TOP)/reports/eco_taps.rpt $@

$(ECO_TOP)/finish.stamp: $(ECO_TOP)/final.def FORCE
	@scripts/content_stamp.sh $@ $< eco/finish.tcl $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.v: $(ECO_TOP)/finish.stamp
	@$(call run_eco,finish)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/top_merge_gds.py \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/$(level).lef)
	@echo "gds: pb_top after the ECO"
	@BUILD_DIR=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) PARTITIONS="$(PARTITIONS)" \
	  python3 flow/top_merge_gds.py > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@grep '^gds: ' $(ECO_TOP)/logs/gds.log

$(ECO_TOP)/extracted.spef: $(ECO_TOP)/final.def flow/extract.tcl $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
	@mkdir -p $(ECO_TOP)/logs
	@echo "extract: pb_top after the ECO"
	@LEVEL=pb_top BUILD_DIR=$(BUILD) DEF=$< SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(extractor) flow/extract.tcl > $(ECO_TOP)/logs/extract.log 2>&1 || { tail -20 $(ECO_TOP)/logs/extract.log; exit 1; }

eco: $(ECO_TOP)/final.gds $(ECO_TOP)/final.odb $(NEXT)/synth.v

.PHONY: eco eco-source place-next

# The top's bench runs on the patched copy
bench-pb_top: $(ECO)/source.done

# Base check
# The ECO runs only on release 1.2's routed top. eco/base.sha256 holds the
# digest of that top's final DEF as built from commit 8934a62 in a folder
# of its own, and the base that make rebuilds here must match it.
check_base = echo "eco: base $(1)"; \
  test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/base.sha256)" \
  || { echo "eco: $(1) is not release 1.2's routed top (digest $$(sha256sum < $(1) | cut -c1-16), expected $$(cut -c1-16 eco/base.sha256))"; exit 1; }; \
  echo "eco: base digest $$(cut -c1-16 eco/base.sha256) matches"

$(ECO_TOP)/base.checked: $(BUILD)/pb_top/final.def eco/base.sha256
	@mkdir -p $(@D)
	@$(call check_base,$<)
	@touch $@

$(ECO_TOP)/cells.stamp: $(ECO_TOP)/base.checked

# Show the base check failing on a changed DEF
checks-bad-eco-base: FORCE
	@mkdir -p $(CHECKS)/bad/eco
	@sed '1s/$$/ /' $(BUILD)/pb_top/final.def > $(CHECKS)/bad/eco/final.def
	@$(call expect_failure,$(CHECKS)/bad/eco/base.log,is not release 1.2,$(call check_base,$(CHECKS)/bad/eco/final.def))

checks-bad-inputs: checks-bad-eco-base

# LEF of the base
# The ECO changes no pin or blockage that a LEF shows, so the top's
# hand-off LEF, written from the ECO database, must equal the one written
# the same way from the base, pin for pin.
$(ECO_TOP)/base_view/pb_top.lef: $(BUILD)/pb_top/final.def flow/handoff_views.tcl
	@mkdir -p $(@D) $(ECO_TOP)/logs
	@LEVEL=pb_top OUT_DIR=$(@D) DATABASE=$(BUILD)/pb_top/final.odb VIEW=lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) -log $(ECO_TOP)/logs/base_lef.log flow/handoff_views.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/base_lef.log; exit 1; }
	@echo "eco: base LEF written to $@"

# The ECO's database is read back from its DEF, which lists the supply pins
# first, so the pins are compared in any order.
compare_lef = python3 scripts/compare_lef.py $(1) $(2) \
  || { echo "eco: $(1) differs from the base's LEF $(2)"; exit 1; }

eco-lef-check: $(HANDOFF)/pb_top/pb_top.lef $(ECO_TOP)/base_view/pb_top.lef
	@$(call compare_lef,$(HANDOFF)/pb_top/pb_top.lef,$(ECO_TOP)/base_view/pb_top.lef)

handoff: eco-lef-check

# Show the LEF comparison failing on a changed LEF
checks-bad-eco-lef: $(ECO_TOP)/base_view/pb_top.lef FORCE
	@mkdir -p $(CHECKS)/bad/eco
	@sed 's/SIZE 478.44 BY 239.22/SIZE 478.44 BY 239.4/' $< > $(CHECKS)/bad/eco/pb_top.lef
	@$(call expect_failure,$(CHECKS)/bad/eco/lef.log,differs from the base,$(call compare_lef,$(CHECKS)/bad/eco/pb_top.lef,$<))

checks-bad-inputs: checks-bad-eco-lef

.PHONY: eco-lef-check checks-bad-eco-base checks-bad-eco-lef

# The reset check simulates the RTL with the change
reset-unknowns: $(ECO)/source.done

# Picture of the ECO's wiring
doc/images/pb_top_eco.png: $(ECO_TOP)/final.def $(ECO_TOP)/eco_routed.def eco/picture.tcl
	@echo "picture: pb_top ECO"
	@mkdir -p $(@D)
	@OUT_DIR=$(ECO_TOP) IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(picture) eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1 || { tail -20 $(ECO_TOP)/logs/picture.log; exit 1; }
	@test -s $@ || { tail -5 $(ECO_TOP)/logs/picture.log; exit 1; }

# Flops outside the scan chains
# The ECO's two flops stand outside the 26 chains, as the reset
# synchronizers do. The count is written beside the scan check.
scan-unscanned: FORCE
	@mkdir -p $(CHECKS)/scan
	@python3 scripts/unscanned_flops.py $(call level_netlist,pb_top) > $(CHECKS)/scan/pb_top_unscanned.txt
	@head -1 $(CHECKS)/scan/pb_top_unscanned.txt

scan: scan-unscanned

.PHONY: scan-unscanned

# Slack against release 1.2
# Outside the change no group of the top's sign-off may lose more than
# 2 ps against release 1.2 (runs/release_1.2_groups.tsv). The endpoints
# of the change, the summary flops and read data bits 5 and 6, are listed
# apart.
eco_changed := --changed '^spare_\d+_flop_\d+/' --changed 'read_data\[[56]\]\$$_SDFFE_PP0P_/D$$'
eco-compare: FORCE
	@mkdir -p $(CHECKS)/eco
	@python3 scripts/compare_runs.py $(BUILD)/signoff/pb_top $(eco_changed) \
	  --summary $(CHECKS)/eco/pb_top_groups.tsv --base runs/release_1.2_groups.tsv

# Show the comparison failing on a run that lost slack
checks-bad-eco-compare: FORCE
	@mkdir -p $(CHECKS)/bad/eco
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "group" && $$2 == "func" && $$3 == "SS" && $$4 == "setup" && $$5 ~ /^u_register_block / \
	  { split($$5, field, " "); $$5 = field[1] " " field[2] + 10 } { print }' runs/release_1.2_groups.tsv > $(CHECKS)/bad/eco/groups.tsv
	@$(call expect_failure,$(CHECKS)/bad/eco/compare.log,FAIL func SS setup u_register_block,python3 scripts/compare_runs.py $(BUILD)/signoff/pb_top $(eco_changed) --summary $(CHECKS)/bad/eco/summary.tsv --base $(CHECKS)/bad/eco/groups.tsv)

checks-bad-inputs: checks-bad-eco-compare

.PHONY: eco-compare checks-bad-eco-compare
