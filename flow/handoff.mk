# Hand-off views

HANDOFF := $(BUILD)/handoff
handoff_corners := slow typical fast
handoff_modes := func shift

# Check the final database
# Every view comes from a final database whose stage stamps still match
# their inputs. make never rebuilds a layout here: a missing or stale
# database stops the hand-off before any view is written, and the level's
# manifest is removed, so that its older views are not taken as current.
$(HANDOFF)/%/database.stamp: FORCE
	@scripts/check_database.sh $(BUILD) $* $(call final_dir,$*) || { rm -f $(@D)/manifest.toml; exit 1; }
	@scripts/content_stamp.sh $@ $(call final_dir,$*)/final.odb $(call final_dir,$*)/final.def $(call final_dir,$*)/final.gds \
	  flow/handoff_views.tcl flow/abstract.tcl flow/extract.tcl $(TIMING_HOOK) constraints/$*.func.sdc constraints/$*.shift.sdc

run_handoff = echo "handoff: $(1) $(2)"; \
  mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs; \
  LEVEL=$(1) OUT_DIR=$(HANDOFF)/$(1) DATABASE=$(call final_dir,$(1))/final.odb PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(layout) -log $(HANDOFF)/logs/$(1)_$(2).log flow/handoff_views.tcl > /dev/null \
  || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }; \
  grep -E '^handoff: ' $(HANDOFF)/logs/$(1)_$(2).log; \
  if grep -E '$(flow_refused_messages)' $(HANDOFF)/logs/$(1)_$(2).log; then exit 1; fi

# Partition abstracts
# The partitions' layout and timing views come from the same script as
# the ones that the top is built on, each corner in a session of its own.
run_partition_abstract = echo "handoff: $(1) $(2)"; \
  mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs; \
  LEVEL=$(1) VIEW=$(2) BUILD_DIR=$(HANDOFF)/$(1) DATABASE=$(BUILD)/$(1)/final.odb SPEF=$(HANDOFF)/extraction/$(1).spef \
  PLATFORM_DIR=$(PLATFORM_DIR) $(layout) -log $(HANDOFF)/logs/$(1)_$(2).log flow/abstract.tcl > /dev/null \
  || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }; \
  grep -E '^abstract: ' $(HANDOFF)/logs/$(1)_$(2).log | sed 's/^abstract:/handoff:/'; \
  if grep -E '$(flow_refused_messages)' $(HANDOFF)/logs/$(1)_$(2).log; then exit 1; fi

define partition_handoff_rules
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/database.stamp
	@$$(call run_partition_abstract,$(1),lef)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/database.stamp $(HANDOFF)/extraction/$(1).spef
	@$$(call run_partition_abstract,$(1),$$*)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_handoff_rules,$(level))))

# Top abstract
# The top's timing view of a corner reads its parasitics and the
# partitions' views of that corner.
$(HANDOFF)/pb_top/pb_top.lef: $(HANDOFF)/pb_top/database.stamp
	@$(call run_handoff,pb_top,lef,VIEW=lef)

$(HANDOFF)/pb_top/pb_top_%.lib: $(HANDOFF)/pb_top/database.stamp $(HANDOFF)/pb_top/pb_top_%.spef \
  $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level)_%.lib)
	@$(call run_handoff,pb_top,lib_$*,VIEW=$*)

# Netlists, parasitics and constraints of every level
# Each level is extracted once from its final DEF, as sign-off extracts
# it, and the kit's one set of rules gives every corner the same wires.
# The constraints of a mode are read on the final layout and written out
# resolved, with every budget counted from the register that the level's
# sign-off run in HANDOFF_SIGNOFF names at the slow corner. Without that
# run the constraints are not written.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

run_handoff_extract = echo "extract: $(1)"; \
  mkdir -p $(dir $(2)) $(dir $(3)); \
  LEVEL=$(1) BUILD_DIR=$(BUILD) DEF=$(call final_dir,$(1))/final.def SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(extractor) flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  grep -E '^extract: ' $(3); \
  if grep -E '^\[ERROR|$(flow_refused_messages)' $(3); then exit 1; fi

$(HANDOFF)/extraction/%.spef: $(HANDOFF)/%/database.stamp
	@$(call run_handoff_extract,$*,$@,$(HANDOFF)/logs/$*_extract.log)

define level_handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/database.stamp
	@echo "handoff: $(1).gds from $(call final_dir,$(1))/final.gds"
	@cp $(call final_dir,$(1))/final.gds $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v &: $(HANDOFF)/$(1)/database.stamp
	@$$(call run_handoff,$(1),netlist,VIEW=netlist)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/extraction/$(1).spef
	@echo "handoff: $(1)_$$*.spef from the extraction of $(call final_dir,$(1))/final.def"
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/database.stamp $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF_SIGNOFF)/$(1)/timing/%/SS/sta.tsv
	@$$(call run_handoff,$(1),sdc_$$*,VIEW=sdc MODE=$$* SIGNOFF_FACTS=$(HANDOFF_SIGNOFF)/$(1)/timing/$$*/SS/sta.tsv)

handoff_views_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v \
  $(foreach mode,$(handoff_modes),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

$(HANDOFF)/$(1)/manifest.toml: $$(handoff_views_$(1)) scripts/handoff_manifest.tcl
	@tclsh scripts/handoff_manifest.tcl $(BUILD) $(1) $$@ $(call final_dir,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/manifest.toml)
	@echo "handoff: views of $(LEVELS) in $(HANDOFF)"

# Cells as placed
# Each final database is counted in a session of its own, and the table is
# committed with these rules and their scripts.
$(HANDOFF)/cells/%.txt: $(HANDOFF)/%/database.stamp scripts/placed_cells.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	@LEVEL=$* DATABASE=$(call final_dir,$*)/final.odb COUNTS=$@ \
	  $(layout) -log $(HANDOFF)/logs/$*_cells.log scripts/placed_cells.tcl > /dev/null \
	  || { tail -20 $(HANDOFF)/logs/$*_cells.log; exit 1; }
	@grep '^cells: ' $(HANDOFF)/logs/$*_cells.log

doc/placed_cells.rst: $(foreach level,$(LEVELS),$(HANDOFF)/cells/$(level).txt) scripts/placed_cells_table.tcl
	@tclsh scripts/placed_cells_table.tcl $(HANDOFF)/cells $@

placed-cells: doc/placed_cells.rst

# Read back the views of every level
# Each level's abstract, timing views and constraints are read as chip
# integration would read them, from the hand-off folder alone, and its
# ports are timed against the specification's budgets. A partition's
# views are held against its own sign-off, and the top's against flat
# timing of the slice, with its sign-off beside it. Point READBACK_VIEWS
# at another hand-off, such as a release's, READBACK_SIGNOFF at the
# sign-off runs of the same databases and READBACK_FLAT at their flat
# timing.
READBACK_VIEWS ?= $(HANDOFF)
READBACK_SIGNOFF ?= $(BUILD)/signoff
READBACK_FLAT ?= $(CHECKS)/flat
READBACK_DIR ?= $(CHECKS)/readback
readback_corners := slow typical fast

run_readback = LEVEL=$(5) STEP=$(1) MODE=$(2) CONTEXT=$(3) CORNER=$(4) VIEWS=$(READBACK_VIEWS) OUT_DIR=$(READBACK_DIR)/$(5) \
  SIGNOFF_RUN=$(READBACK_SIGNOFF)/$(5) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(layout) -log $(READBACK_DIR)/$(5)/logs/$(1)_$(2)_$(3)_$(4).log \
  scripts/readback_timing.tcl > /dev/null \
  || { grep -E '^(readback|Error)' $(READBACK_DIR)/$(5)/logs/$(1)_$(2)_$(3)_$(4).log; exit 1; }; \
  grep '^readback' $(READBACK_DIR)/$(5)/logs/$(1)_$(2)_$(3)_$(4).log; \
  if grep -E '$(flow_refused_messages)' $(READBACK_DIR)/$(5)/logs/$(1)_$(2)_$(3)_$(4).log; then exit 1; fi

readback_contexts = $(if $(filter pb_top,$(1)),func:clk func:axi shift:clk,func:clk shift:clk)

define readback_rules
readback-$(1): FORCE
	@echo "readback: $(1) views in $(READBACK_VIEWS), sign-off run $(READBACK_SIGNOFF)/$(1)"
	@rm -rf $(READBACK_DIR)/$(1)
	@mkdir -p $(READBACK_DIR)/$(1)/logs
	@python3 scripts/readback_prepare.py $(READBACK_VIEWS) $(READBACK_DIR)/$(1) $(1)
	@for corner in $(readback_corners); do for mode in func shift; do \
	  $$(call run_readback,reference,$$$${mode},netlist,$$$${corner},$(1)); done; done
	@for corner in $(readback_corners); do for context in $(call readback_contexts,$(1)); do \
	  $$(call run_readback,wrapper,$$$${context%:*},$$$${context#*:},$$$${corner},$(1)); done; done
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/readback_layout.py $(READBACK_VIEWS)/$(1)/$(1).lef $(READBACK_VIEWS)/$(1)/$(1).gds \
	  $(READBACK_DIR)/$(1)/layout.rpt
	@python3 scripts/readback_report.py $(READBACK_DIR)/$(1) $(1) $(READBACK_SIGNOFF)/$(1) $(READBACK_FLAT) \
	  $(READBACK_DIR)/$(1)/$(1).rpt $(READBACK_DIR)/$(1)/table.tsv
endef
$(foreach level,$(LEVELS),$(eval $(call readback_rules,$(level))))

# The make runs every level, and fails after the table when any failed.
handoff-readback: FORCE
	@rm -rf $(READBACK_DIR)
	@failed=; for level in $(LEVELS); do $(MAKE) --no-print-directory readback-$$level || failed="$$failed $$level"; done; \
	  python3 scripts/readback_table.py $(foreach level,$(LEVELS),$(READBACK_DIR)/$(level)/table.tsv) $(READBACK_DIR)/readback.rst \
	  || exit 1; \
	  if [ -n "$$failed" ]; then echo "readback: failed at$$failed"; exit 1; fi

# Write the read-back table of the documents
handoff-readback-table: FORCE
	@test -f $(READBACK_DIR)/readback.rst || { echo "readback: no table in $(READBACK_DIR), run make handoff-readback"; exit 1; }
	@cp $(READBACK_DIR)/readback.rst doc/handoff_readback.rst
	@echo "readback: wrote doc/handoff_readback.rst"

# Read-back on bad views
# A hand-off without its fast timing view, an abstract with one pin
# moved, a timing report with a line of no known form, a partition view
# that reads more hold on an input or an output group than its sign-off,
# and one that reads less setup on an output group must each stop the
# read-back. The last five take the views and reports of a finished
# read-back.
bad_readback = $(CHECKS)/bad/readback

checks-bad-readback: FORCE
	@$(call require,$(READBACK_VIEWS)/pb_top/pb_top.lef $(READBACK_VIEWS)/pb_top/pb_top.gds $(READBACK_DIR)/pb_top/ports.tsv,bad input)
	@rm -rf $(bad_readback)
	@mkdir -p $(bad_readback)/views $(bad_readback)/reports
	@for level in $(LEVELS); do mkdir -p $(bad_readback)/views/$$level; \
	  ln -s $(abspath $(READBACK_VIEWS))/$$level/* $(bad_readback)/views/$$level/; done
	@rm $(bad_readback)/views/pb_top/pb_top_fast.lib
	@echo "bad input: hand-off without pb_top_fast.lib"
	@$(call expect_failure,$(bad_readback)/missing.log,pb_top_fast.lib is missing,python3 scripts/readback_prepare.py $(bad_readback)/views $(bad_readback)/missing pb_top)
	@awk -v pin=wr0_valid -v dy=0.144 -f tests/cases/readback_pin_moved.awk $(READBACK_VIEWS)/pb_top/pb_top.lef > $(bad_readback)/moved.lef
	@echo "bad input: abstract with wr0_valid moved"
	@$(call expect_failure,$(bad_readback)/moved.log,pin wr0_valid differs,PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/readback_layout.py $(bad_readback)/moved.lef $(READBACK_VIEWS)/pb_top/pb_top.gds $(bad_readback)/moved.rpt)
	@cp $(READBACK_DIR)/pb_top/*.tsv $(READBACK_DIR)/pb_top/*.rpt $(bad_readback)/reports/
	@cat tests/cases/readback_unparsed_line.rpt >> $(bad_readback)/reports/func_clk_slow.setup.rpt
	@echo "bad input: timing report with a line of no known form"
	@$(call expect_failure,$(bad_readback)/unparsed.log,cannot be parsed,python3 scripts/readback_report.py $(bad_readback)/reports pb_top $(READBACK_SIGNOFF)/pb_top $(READBACK_FLAT) $(bad_readback)/unparsed.rpt $(bad_readback)/unparsed.tsv)
	@mkdir -p $(bad_readback)/optimistic
	@cp $(READBACK_DIR)/pb_reorder/*.tsv $(READBACK_DIR)/pb_reorder/*.rpt $(bad_readback)/optimistic/
	@awk -v prefix=rd -v shift=5.0 -f tests/cases/readback_optimistic.awk $(READBACK_DIR)/pb_reorder/func_clk_fast.hold.rpt \
	  > $(bad_readback)/optimistic/func_clk_fast.hold.rpt
	@echo "bad input: pb_reorder view with 5 ps more hold on rd* than its sign-off"
	@$(call expect_failure,$(bad_readback)/optimistic.log,rd\* inputs read [0-9.]* ps more hold slack in the view than (the level.s timing|sign-off) at the fast corner,python3 scripts/readback_report.py $(bad_readback)/optimistic pb_reorder $(READBACK_SIGNOFF)/pb_reorder $(READBACK_FLAT) $(bad_readback)/optimistic.rpt $(bad_readback)/optimistic.tsv)
	@mkdir -p $(bad_readback)/optimistic_output
	@cp $(READBACK_DIR)/pb_group/*.tsv $(READBACK_DIR)/pb_group/*.rpt $(bad_readback)/optimistic_output/
	@awk -v pattern='^rt_' -v shift=5.0 -f tests/cases/readback_shifted.awk $(READBACK_DIR)/pb_group/func_clk_fast.hold.rpt \
	  > $(bad_readback)/optimistic_output/func_clk_fast.hold.rpt
	@echo "bad input: pb_group view with 5 ps more hold on rt_* outputs than its sign-off"
	@$(call expect_failure,$(bad_readback)/optimistic_output.log,rt_\* outputs read [0-9.]* ps more hold slack in the view than (the level.s timing|sign-off) at the fast corner,python3 scripts/readback_report.py $(bad_readback)/optimistic_output pb_group $(READBACK_SIGNOFF)/pb_group $(READBACK_FLAT) $(bad_readback)/optimistic_output.rpt $(bad_readback)/optimistic_output.tsv)
	@mkdir -p $(bad_readback)/pessimistic
	@cp $(READBACK_DIR)/pb_reorder/*.tsv $(READBACK_DIR)/pb_reorder/*.rpt $(bad_readback)/pessimistic/
	@awk -v pattern='^eg[01]_' -v shift=-5.0 -f tests/cases/readback_shifted.awk $(READBACK_DIR)/pb_reorder/func_clk_slow.setup.rpt \
	  > $(bad_readback)/pessimistic/func_clk_slow.setup.rpt
	@echo "bad input: pb_reorder view with 5 ps less setup on eg* outputs than its sign-off"
	@$(call expect_failure,$(bad_readback)/pessimistic.log,eg\* outputs read [0-9.]* ps less setup slack in the view than (the level.s timing|sign-off) at the slow corner,python3 scripts/readback_report.py $(bad_readback)/pessimistic pb_reorder $(READBACK_SIGNOFF)/pb_reorder $(READBACK_FLAT) $(bad_readback)/pessimistic.rpt $(bad_readback)/pessimistic.tsv)

checks-bad-inputs: checks-bad-readback

# Hand-off on bad databases
# A copy of pb_group's stamps without its final database, and one whose
# finish stage records another script than the one there now, must both
# stop the hand-off.
bad_handoff = $(CHECKS)/bad/handoff

checks-bad-handoff: FORCE
	@rm -rf $(bad_handoff)
	@mkdir -p $(bad_handoff)/missing/pb_group $(bad_handoff)/stale/pb_group
	@cp -p $(BUILD)/pb_group/*.stamp $(bad_handoff)/missing/pb_group/
	@for file in synth.v 1_floorplan.odb 2_scan.odb 3_power.odb 4_global.odb 5_stitch.odb 6_place.odb \
	  7_cts.odb 8_global_route.odb 9_route.odb final.def final.v final.gds; do \
	  ln -s $(abspath $(BUILD))/pb_group/$$file $(bad_handoff)/missing/pb_group/$$file; done
	@cp -pP $(bad_handoff)/missing/pb_group/* $(bad_handoff)/stale/pb_group/
	@ln -s $(abspath $(BUILD))/pb_group/final.odb $(bad_handoff)/stale/pb_group/final.odb
	@sed -i 's/^[0-9a-f]*\(  flow\/finish.tcl\)$$/0000000000000000000000000000000000000000000000000000000000000000\1/' \
	  $(bad_handoff)/stale/pb_group/finish.stamp
	@touch -r $(BUILD)/pb_group/finish.stamp $(bad_handoff)/stale/pb_group/finish.stamp
	@echo "bad input: hand-off without a final database"
	@$(call expect_failure,$(bad_handoff)/missing.log,final.odb is missing,scripts/check_database.sh $(bad_handoff)/missing pb_group)
	@echo "bad input: hand-off from a database older than its finish script"
	@$(call expect_failure,$(bad_handoff)/stale.log,read another flow/finish.tcl,scripts/check_database.sh $(bad_handoff)/stale pb_group)

checks-bad-inputs: checks-bad-handoff

.PHONY: handoff placed-cells checks-bad-handoff handoff-readback handoff-readback-table checks-bad-readback \
  $(foreach level,$(LEVELS),readback-$(level))
