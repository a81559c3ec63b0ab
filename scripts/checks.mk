# Own checks

include tools/checks.mk

CHECKS := $(BUILD)/checks_own
cell_models := $(CHECKS)/cells.v
macro_models := $(sort $(wildcard models/fake*.sv))
rtl_models := $(sort $(wildcard models/*.sv))

# Targets of the specification
utilization_target_pct := 56
utilization_tolerance_pct := 0.5
hold_buffer_limit_pct := 10
slvt_limit_pct := 25
insertion_limit_ps := 595
axi_insertion_limit_ps := 714
skew_limit_ps := 100

# Layouts and netlists of a level
# A check takes the latest netlist or database that the flow has
# written, and never starts the flow itself.
level_netlist = $(firstword $(wildcard $(call final_dir,$(1))/final.v) $(BUILD)/$(1)/place.v)
latest_database = $(firstword $(wildcard $(call final_dir,$(1))/final.odb $(addprefix $(BUILD)/$(1)/,11_repair.odb 9_route.odb 8_global_route.odb 7_cts.odb 6_place.odb)))
tree_database = $(firstword $(wildcard $(call final_dir,$(1))/final.odb $(addprefix $(BUILD)/$(1)/,11_repair.odb 9_route.odb 8_global_route.odb 7_cts.odb)))
require = for file in $(1); do test -f $$file || { echo "$(2): $$file is missing"; exit 1; }; done

# Run a check on a bad input
# The check must fail, and for the reason that the pattern names.
expect_failure = if ( $(3) ) > $(1) 2>&1; then echo "bad input: accepted, see $(1)"; exit 1; fi; \
  grep -E '$(2)' $(1) | head -3 | sed 's/^/bad input: /'; \
  grep -qE '$(2)' $(1) || { echo "bad input: failed for another reason, see $(1)"; tail -5 $(1); exit 1; }

.PHONY: checks scan reset-unknowns utilization cell-mix clock-insertion clock-table flat-timing checks-bad-inputs power-report

checks: scan reset-unknowns utilization cell-mix clock-insertion flat-timing timing-correlation

# Scan shift
# Every level shifts a random pattern through all of its chains. The top
# runs twice, with its partitions as stubs that pass each chain through
# one register, and linked with the partitions' own netlists.
scan: scan-pb_group scan-pb_reorder scan-pb_top scan-slice

$(cell_models): scripts/cell_models.tcl
	@mkdir -p $(@D)
	@tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

run_scan = ports=$$(grep -vc '^\#' $(CHECKS)/scan/$(1)/chains.txt); \
  $(call simulate_netlist,scan_shift_tb,LEVEL=$(2) SCAN_PORTS=$$ports,scripts/scan_shift_tb.sv $(3) $(cell_models) $(macro_models) +chains=$(CHECKS)/scan/$(1)/chains.txt) \
  2>&1 | tee $(CHECKS)/scan/$(1)/shift.log | grep --line-buffered -E '^(scan|ERROR|FATAL)'

scan-pb_group scan-pb_reorder: scan-%: $(cell_models) FORCE
	@echo "scan: $* on $(call level_netlist,$*)"
	@$(call require,$(call level_netlist,$*),scan)
	@tclsh scripts/scan_chains.tcl $* level $(BUILD) $(CHECKS)/scan/$*
	@$(call run_scan,$*,$*,$(call level_netlist,$*))

scan-pb_top: $(cell_models) FORCE
	@echo "scan: pb_top on $(call level_netlist,pb_top), partitions as stubs"
	@$(call require,$(foreach level,$(LEVELS),$(call level_netlist,$(level))),scan)
	@tclsh scripts/scan_chains.tcl pb_top blackbox $(BUILD) $(CHECKS)/scan/pb_top \
	  $(call level_netlist,pb_group) $(call level_netlist,pb_reorder)
	@$(call run_scan,pb_top,pb_top,$(call level_netlist,pb_top) $(CHECKS)/scan/pb_top/stubs.sv)

scan-slice: $(cell_models) FORCE
	@echo "scan: pb_top linked with the netlists of its partitions"
	@$(call require,$(foreach level,$(LEVELS),$(call level_netlist,$(level))),scan)
	@tclsh scripts/scan_chains.tcl pb_top slice $(BUILD) $(CHECKS)/scan/slice
	@$(call run_scan,slice,pb_top,$(foreach level,$(LEVELS),$(call level_netlist,$(level))))

# Flops outside the scan chains
# The reset synchronizers stand outside the chains. The count is written
# beside the scan check.
scan-unscanned: FORCE
	@mkdir -p $(CHECKS)/scan
	@python3 scripts/unscanned_flops.py $(call level_netlist,pb_top) > $(CHECKS)/scan/pb_top_unscanned.txt
	@head -1 $(CHECKS)/scan/pb_top_unscanned.txt

scan: scan-unscanned

.PHONY: scan-unscanned

# Control outputs after reset
reset-unknowns: FORCE
	@echo "reset: four-state simulation of the RTL from unknown registers"
	@mkdir -p $(CHECKS)/reset
	@$(call simulate_rtl,reset_unknowns_tb,$(pb_top_sources) $(rtl_models) scripts/reset_unknowns_tb.sv) \
	  2>&1 | tee $(CHECKS)/reset/sim.log | grep --line-buffered -E '^(reset|ERROR|FATAL)'

# Utilization of the partitions at floorplan
utilization: $(foreach level,$(PARTITIONS),utilization-$(level))

utilization-%: FORCE
	@echo "utilization: $* at floorplan"
	@$(call require,$(BUILD)/$*/2_scan.odb,utilization)
	@mkdir -p $(CHECKS)/utilization
	@LEVEL=$* DATABASE=$(BUILD)/$*/2_scan.odb REPORT=$(CHECKS)/utilization/$*.rpt \
	  TARGET_PCT=$(utilization_target_pct) TOLERANCE_PCT=$(utilization_tolerance_pct) \
	  $(layout) -log $(CHECKS)/utilization/$*.log scripts/utilization.tcl > /dev/null \
	  || { grep -E '^(utilization|Error)' $(CHECKS)/utilization/$*.log; exit 1; }
	@grep '^utilization' $(CHECKS)/utilization/$*.log

# Hold buffer and SLVT shares of every level
# The name pattern of hold buffers is first held against the database
# from before any repair. A level whose latest database is from before
# the clock tree has had no hold repair yet, which fails.
cell-mix: $(foreach level,$(LEVELS),cell-mix-$(level))

run_cell_mix = LEVEL=$(1) HOLD_LIMIT_PCT=$(hold_buffer_limit_pct) SLVT_LIMIT_PCT=$(slvt_limit_pct) \
  $(layout) -log $(CHECKS)/cell_mix/$(1)$(2).log scripts/cell_mix.tcl > /dev/null \
  || { grep -E '^(cell mix|Error)' $(CHECKS)/cell_mix/$(1)$(2).log; exit 1; }; \
  grep '^cell mix' $(CHECKS)/cell_mix/$(1)$(2).log

cell-mix-%: FORCE
	@echo "cell mix: $* on $(call latest_database,$*)"
	@rm -f $(CHECKS)/cell_mix/$*.rpt
	@$(call require,$(BUILD)/$*/5_stitch.odb $(call latest_database,$*),cell mix)
	@mkdir -p $(CHECKS)/cell_mix
	@DATABASE=$(BUILD)/$*/5_stitch.odb BEFORE_REPAIR=1 HOLD_REPAIRED=0 REPORT=/dev/null $(call run_cell_mix,$*,_before_repair)
	@DATABASE=$(call latest_database,$*) REPORT=$(CHECKS)/cell_mix/$*.rpt \
	  HOLD_REPAIRED=$(if $(call tree_database,$*),1,0) $(call run_cell_mix,$*)

# Clock insertion and skew
# The slice is measured flat at each corner from the same netlists and
# parasitics as flat timing, and the report judges both corners at once.
# Hold into the return buffers is judged from flat timing at the fast
# corner and from the cell mix of pb_reorder, so both run first.
CLOCK_DIR := $(CHECKS)/clock
FLAT_FAST_REPORT := $(CHECKS)/flat/summary_fast.rpt
REORDER_MIX_REPORT := $(CHECKS)/cell_mix/pb_reorder.rpt

# Aim of the clock build
# The return buffers' lead is reported beside this aim and not judged.
return_lead_aim_ps := 30 40

measure_clock = FLAT_CORNER=$(1) LEVEL_DIR=$(2) OUT_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) -log $(3)/clock_$(1).log scripts/clock_insertion.tcl
report_clock = CLOCK_DIR=$(1) REPORT=$(2) FLAT_REPORT=$(3) CELL_MIX_REPORT=$(4) \
  SKEW_LIMIT_PS=$(skew_limit_ps) HOLD_BUFFER_LIMIT_PCT=$(hold_buffer_limit_pct) RETURN_LEAD_AIM_PS="$(return_lead_aim_ps)" \
  INSERTION_LIMIT_PS=$(insertion_limit_ps) AXI_INSERTION_LIMIT_PS=$(axi_insertion_limit_ps) \
  tclsh scripts/clock_report.tcl
clock_netlists = $(foreach level,$(LEVELS),$(subst LEVEL,$(level),$(FLAT_LEVEL_DIR))/layout/final.v)
clock_inputs = the final netlists and the extracted SS and FF parasitics of every level in \
  $(FLAT_LEVEL_DIR) (MD5 of final.v: $$(for file in $(clock_netlists); do \
  echo "$$(basename $$(dirname $$(dirname $$file))) $$(md5sum < $$file | cut -c1-12)"; done | paste -sd, | sed 's/,/, /g'))

clock-measure-%: FORCE
	@echo "clock: flat slice from $(FLAT_LEVEL_DIR), $* corner"
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/$*.tsv
	@$(call measure_clock,$*,$(FLAT_LEVEL_DIR),$(CLOCK_DIR)) > /dev/null \
	  || { grep -E '^(clock|Error)' $(CLOCK_DIR)/clock_$*.log; exit 1; }
	@grep '^clock' $(CLOCK_DIR)/clock_$*.log

clock-insertion: clock-measure-slow clock-measure-fast flat-timing-fast cell-mix-pb_reorder
	@INPUTS_NOTE="$(clock_inputs)" TABLE=$(CLOCK_DIR)/clock_insertion.rst \
	  $(call report_clock,$(CLOCK_DIR),$(CLOCK_DIR)/pb_top.rpt,$(FLAT_FAST_REPORT),$(REORDER_MIX_REPORT)) \
	  || { echo "clock: report in $(CLOCK_DIR)/pb_top.rpt"; exit 1; }
	@echo "clock: report in $(CLOCK_DIR)/pb_top.rpt"

# Write the insertion table of the documents
# The table records a failing figure with its verdict, so only a broken
# or missing input stops it. Flat timing and the cell mix are run in a
# make of their own for that reason: a timing miss still leaves its
# report, while a check that could not run leaves none.
clock-table: clock-measure-slow clock-measure-fast
	@$(MAKE) --no-print-directory flat-timing-fast cell-mix-pb_reorder \
	  || echo "clock: a miss in flat timing or the cell mix goes into the table"
	@INPUTS_NOTE="$(clock_inputs)" TABLE=doc/clock_insertion.rst FAIL_ON_MISS=0 \
	  $(call report_clock,$(CLOCK_DIR),$(CLOCK_DIR)/pb_top.rpt,$(FLAT_FAST_REPORT),$(REORDER_MIX_REPORT))
	@echo "clock: wrote doc/clock_insertion.rst"

# Flat timing across the hierarchy
# Each level's final netlist and parasitics come from its sign-off run.
FLAT_LEVEL_DIR ?= $(BUILD)/signoff/LEVEL

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-%: FORCE
	@echo "flat: pb_top with its partitions from $(FLAT_LEVEL_DIR), $* corner"
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/summary_$*.rpt
	@FLAT_CORNER=$* LEVEL_DIR=$(FLAT_LEVEL_DIR) REPORT_DIR=$(CHECKS)/flat PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(layout) -log $(CHECKS)/flat/flat_$*.log scripts/flat_timing.tcl > /dev/null \
	  || { grep -E '^(flat|Error)' $(CHECKS)/flat/flat_$*.log; exit 1; }
	@grep '^flat' $(CHECKS)/flat/flat_$*.log

# Power breakdown
# Each level's final layout is read with the typical parasitics and
# workload activity of its sign-off run, and the top counts each partition
# with the power of the partition's own run. The report is read, never judged.
POWER_LEVEL_DIR ?= $(BUILD)/signoff/LEVEL

power-report: $(foreach level,$(LEVELS),power-report-$(level))

run_power_report = LEVEL=$(1) DEF=$(2) LEVEL_DIR=$(subst LEVEL,$(1),$(3)) LEVEL_PATTERN=$(3) BUILD_DIR=$(BUILD) \
  OUT_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) $(layout) -log $(4)/$(1).log scripts/power_report.tcl

power-report-%: FORCE
	@echo "power: $* from $(subst LEVEL,$*,$(POWER_LEVEL_DIR))"
	@mkdir -p $(CHECKS)/power
	@$(call run_power_report,$*,$(call final_dir,$*)/final.def,$(POWER_LEVEL_DIR),$(CHECKS)/power) > /dev/null \
	  || { grep -E '^(power|Error)' $(CHECKS)/power/$*.log; exit 1; }
	@grep '^power' $(CHECKS)/power/$*.log
	@cat $(CHECKS)/power/$*.rpt

# Bad inputs
# Each check is run once on an input that it must reject. The clock check
# also runs once on return leads outside their aim, which it must accept.
bad_lefs = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef)
bad_reset_sources = $(subst rtl/common/pb_reset_sync.sv,tests/cases/reset_sync_ignored.sv,$(pb_top_sources))

bad_scan = $(call simulate_netlist,scan_shift_tb,LEVEL=scan_broken_chain SCAN_PORTS=2,scripts/scan_shift_tb.sv \
  tests/cases/scan_broken_chain.v $(cell_models) +chains=tests/cases/scan_broken_chain.chains)
bad_reset = $(call simulate_rtl,reset_unknowns_tb,$(bad_reset_sources) $(rtl_models) scripts/reset_unknowns_tb.sv)
bad_bank_gate_sources = $(subst rtl/group/pb_bank.sv,tests/cases/bank_gate_held_open.sv,$(pb_top_sources))
bad_bank_gate = $(call simulate_rtl,pb_gate_tb,$(bad_bank_gate_sources) $(rtl_models) tb/pb_ref_model.sv \
  tests/bench/pb_macro_clock_check.sv tests/bench/pb_gate_tb.sv +test=banks +seed=1)
bad_summary_sources = $(subst rtl/top/pb_register_block.sv,tests/cases/summary_blind_when_saturated.sv,$(pb_top_sources))
bad_summary = $(call simulate_rtl,pb_saturation_tb,$(bad_summary_sources) $(rtl_models) tb/pb_ref_model.sv \
  tests/bench/pb_saturation_tb.sv +seed=1)
bad_utilization = LEVEL=pb_group DEF=tests/cases/bad_block.def LEFS="$(bad_lefs)" REPORT=$(CHECKS)/bad/utilization.rpt \
  TARGET_PCT=$(utilization_target_pct) TOLERANCE_PCT=$(utilization_tolerance_pct) $(layout) scripts/utilization.tcl
bad_spares = LEVEL=pb_group DEF=tests/cases/spare_far.def LEFS="$(bad_lefs)" OUT=$(CHECKS)/bad/spares.txt \
  $(layout) scripts/spare_inventory.tcl
bad_spare_layout = $(CHECKS)/bad/spare_cluster_removed.odb
bad_spare_cluster = LEVEL=pb_top DATABASE=$(bad_spare_layout) OUT=$(CHECKS)/bad/spare_cluster.txt \
  $(layout) scripts/spare_inventory.tcl
bad_cell_mix = LEVEL=pb_group DEF=tests/cases/bad_block.def LEFS="$(bad_lefs)" REPORT=$(CHECKS)/bad/cell_mix.rpt \
  HOLD_REPAIRED=1 HOLD_LIMIT_PCT=$(hold_buffer_limit_pct) SLVT_LIMIT_PCT=$(slvt_limit_pct) $(layout) scripts/cell_mix.tcl
return_hold_case = tests/cases/return_hold
good_flat = $(return_hold_case)/summary_fast.rpt
good_mix = $(return_hold_case)/pb_reorder.rpt
bad_clock_limits = $(call report_clock,tests/cases/clock_over_limit,$(CHECKS)/bad/clock/limits.rpt,$(good_flat),$(good_mix))
bad_clock_corner = $(call report_clock,$(CHECKS)/bad/clock/one_corner,$(CHECKS)/bad/clock/one_corner.rpt,$(good_flat),$(good_mix))
return_hold = $(call report_clock,$(return_hold_case),$(CHECKS)/bad/clock/return_hold_$(1).rpt,$(2),$(3))
good_return_hold = $(call return_hold,good,$(good_flat),$(good_mix))
bad_return_hold = $(call return_hold,negative,$(return_hold_case)/summary_fast_negative.rpt,$(good_mix))
bad_return_line = $(call return_hold,line,$(CHECKS)/bad/clock/summary_fast_short.rpt,$(good_mix))
bad_return_buffers = $(call return_hold,buffers,$(good_flat),$(return_hold_case)/pb_reorder_over.rpt)
bad_return_unrepaired = $(call return_hold,unrepaired,$(good_flat),$(return_hold_case)/pb_reorder_unrepaired.rpt)
bad_return_missing = $(call return_hold,missing,$(good_flat),$(CHECKS)/bad/clock/pb_reorder.rpt)
bad_clock_parasitics = $(call measure_clock,slow,$(CHECKS)/bad/flat/LEVEL,$(CHECKS)/bad/clock)
bad_clock_unknown_corner = $(call measure_clock,typical,$(FLAT_LEVEL_DIR),$(CHECKS)/bad/clock)
bad_power_missing = $(call run_power_report,pb_top,$(call final_dir,pb_top)/final.def,$(CHECKS)/bad/power/LEVEL,$(CHECKS)/bad/power)
bad_power_unparsed = $(call run_power_report,pb_top,$(call final_dir,pb_top)/final.def,tests/cases/power_unparsed/LEVEL,$(CHECKS)/bad/power)
bad_flat = FLAT_CORNER=slow LEVEL_DIR=$(CHECKS)/bad/flat/LEVEL REPORT_DIR=$(CHECKS)/bad/flat PLATFORM_DIR=$(PLATFORM_DIR) \
  $(layout) scripts/flat_timing.tcl

checks-bad-inputs: $(cell_models) FORCE
	@mkdir -p $(CHECKS)/bad/clock
	@echo "bad input: scan chain with a skipped flop"
	@$(call expect_failure,$(CHECKS)/bad/scan.log,FAILS,$(bad_scan))
	@echo "bad input: reset synchronizer without its clear"
	@$(call expect_failure,$(CHECKS)/bad/reset.log,is unknown,$(bad_reset))
	@echo "bad input: bank clock gate held open"
	@$(call expect_failure,$(CHECKS)/bad/bank_gate.log,saw [0-9]+ edges. [1-9][0-9]* without access,$(bad_bank_gate))
	@echo "bad input: ECC summary bits blind to an error at a saturated counter"
	@$(call expect_failure,$(CHECKS)/bad/summary_saturated.log,STATUS bits 6:5 read 00 after an error at the saturated,$(bad_summary))
	@echo "bad input: block with a nearly empty core, SLVT cells and hold buffers"
	@$(call expect_failure,$(CHECKS)/bad/utilization.log,misses its target,$(bad_utilization))
	@$(call expect_failure,$(CHECKS)/bad/cell_mix.log,exceeds,$(bad_cell_mix))
	@echo "bad input: spare cluster far from the logic, without dont_touch"
	@$(call expect_failure,$(CHECKS)/bad/spares.log,um from the nearest spare,$(bad_spares))
	@echo "bad input: final top layout without the spare cluster beside the egress buffers"
	@$(call require,$(call final_dir,pb_top)/final.odb,bad input)
	@DATABASE=$(call final_dir,pb_top)/final.odb POINT="475.6 120.0" OUT=$(bad_spare_layout) \
	  $(layout) tests/cases/spare_cluster_removed.tcl > $(CHECKS)/bad/spare_cluster_removed.log 2>&1 \
	  || { tail -5 $(CHECKS)/bad/spare_cluster_removed.log; exit 1; }
	@grep '^spare' $(CHECKS)/bad/spare_cluster_removed.log | sed 's/^/bad input: /'
	@$(call expect_failure,$(CHECKS)/bad/spare_cluster.log,east_margin.* um from the nearest spare,$(bad_spare_cluster))
	@echo "bad input: clock figures over their limits"
	@$(call expect_failure,$(CHECKS)/bad/clock_limits.log,exceeds the limit,$(bad_clock_limits))
	@echo "bad input: clock measurement of one corner only"
	@mkdir -p $(CHECKS)/bad/clock/one_corner
	@cp tests/cases/clock_over_limit/slow.tsv $(CHECKS)/bad/clock/one_corner/
	@$(call expect_failure,$(CHECKS)/bad/clock_corner.log,missing .*fast.tsv,$(bad_clock_corner))
	@echo "good input: return leads outside their aim, every return holding"
	@$(good_return_hold) > $(CHECKS)/bad/clock_return_good.log 2>&1 \
	  || { echo "good input: rejected, see $(CHECKS)/bad/clock_return_good.log"; tail -5 $(CHECKS)/bad/clock_return_good.log; exit 1; }
	@grep 'outside its aim' $(CHECKS)/bad/clock_return_good.log | head -2 | sed 's/^/good input: /'
	@echo "bad input: return path with negative flat hold at the fast corner"
	@$(call expect_failure,$(CHECKS)/bad/clock_return_negative.log,u_group3 returns.*is negative,$(bad_return_hold))
	@echo "bad input: flat timing report without the returns of one group"
	@grep -v '^hold, u_group2 returns' $(good_flat) > $(CHECKS)/bad/clock/summary_fast_short.rpt
	@$(call expect_failure,$(CHECKS)/bad/clock_return_line.log,no hold figure for the returns of u_group2,$(bad_return_line))
	@echo "bad input: pb_reorder over its hold buffer limit"
	@$(call expect_failure,$(CHECKS)/bad/clock_return_buffers.log,over the limit of $(hold_buffer_limit_pct)%,$(bad_return_buffers))
	@echo "bad input: pb_reorder cell mix from before hold repair"
	@$(call expect_failure,$(CHECKS)/bad/clock_return_unrepaired.log,gives no hold buffer share,$(bad_return_unrepaired))
	@echo "bad input: pb_reorder cell mix report missing"
	@rm -f $(CHECKS)/bad/clock/pb_reorder.rpt
	@$(call expect_failure,$(CHECKS)/bad/clock_return_missing.log,missing .*pb_reorder.rpt,$(bad_return_missing))
	@echo "bad input: clock measurement at a corner that is not signed off"
	@$(call expect_failure,$(CHECKS)/bad/clock_unknown_corner.log,unknown corner,$(bad_clock_unknown_corner))
	@echo "bad input: netlists without parasitics"
	@for level in $(LEVELS); do mkdir -p $(CHECKS)/bad/flat/$$level/layout; \
	  ln -sf $(abspath $(BUILD))/$$level/place.v $(CHECKS)/bad/flat/$$level/layout/final.v; done
	@$(call expect_failure,$(CHECKS)/bad/flat.log,inputs are missing,$(bad_flat))
	@$(call expect_failure,$(CHECKS)/bad/clock_parasitics.log,inputs are missing,$(bad_clock_parasitics))
	@echo "bad input: power breakdown without a sign-off run"
	@mkdir -p $(CHECKS)/bad/power
	@$(call expect_failure,$(CHECKS)/bad/power_missing.log,inputs are missing,$(bad_power_missing))
	@echo "bad input: power breakdown on a partition report cut short"
	@$(call expect_failure,$(CHECKS)/bad/power_unparsed.log,cannot be parsed,$(bad_power_unparsed))
	@echo "bad input: every check failed as it must"

# Spare cell inventory
# Each level's final database gives its spares, their clusters and reach,
# and the table for the integration notes is written from all three. A
# logic cell beyond reach fails its level's inventory, which is still
# written, so the table names the cell and its distance before the target
# fails. A level whose inventory could not be written stops the table.
# The inventory of a level is not the target of its rule, because make
# deletes the target of a failed rule.
spare_inventory_dir := $(CHECKS)/spares
spare_inventories := $(foreach level,$(LEVELS),$(spare_inventory_dir)/$(level).txt)

spare-inventory-%: FORCE
	@echo "spare inventory: $*"
	@$(call require,$(call final_dir,$*)/final.odb,spare inventory)
	@mkdir -p $(spare_inventory_dir)
	@rm -f $(spare_inventory_dir)/$*.txt
	@LEVEL=$* DATABASE=$(call final_dir,$*)/final.odb OUT=$(spare_inventory_dir)/$*.txt \
	  $(layout) -log $(spare_inventory_dir)/$*.log scripts/spare_inventory.tcl > /dev/null \
	  || { grep -E '^(spare|Error)' $(spare_inventory_dir)/$*.log; exit 1; }
	@grep '^spare' $(spare_inventory_dir)/$*.log

spare-inventory: FORCE
	@status=0; $(MAKE) --no-print-directory -k $(foreach level,$(LEVELS),spare-inventory-$(level)) || status=$$?; \
	  $(call require,$(spare_inventories),spare inventory); \
	  tclsh scripts/spare_inventory_table.tcl $(spare_inventory_dir) doc/spare_cells.rst || exit 1; \
	  if [ $$status -ne 0 ]; then echo "spare inventory: FAIL, see the levels above"; fi; \
	  exit $$status

.PHONY: spare-inventory

# Output paths of the views
# The worst port in the view of each output group is timed on the level's
# netlist in sign-off's timer and in the router's, each with and without
# reconvergence credit, once more in the router from the register that
# the hand-off constraints name, as the read-back's port timing counts,
# and on the view in the read-back's wrapper. The top is also timed flat.
# The views, sign-off runs and read-back are those that READBACK_VIEWS,
# READBACK_SIGNOFF and READBACK_DIR name, and the read-back must have run.
VIEW_PATHS_DIR := $(CHECKS)/view_paths
signoff_timer = openroad -exit -no_splash -threads $(THREADS)
view_paths := pb_group:func:slow:busy:setup pb_group:func:fast:ecc_uncorrectable:hold \
  pb_group:func:slow:rt_data[28]:setup pb_group:func:fast:rt_data[13]:hold \
  pb_group:func:slow:wr_credit:setup pb_group:func:fast:wr_credit:hold \
  pb_group:shift:slow:scan_out[3]:setup pb_group:shift:fast:scan_out[1]:hold \
  pb_reorder:func:slow:tracker_level0[3]:setup pb_reorder:func:fast:retbuf_level1[5]:hold \
  pb_reorder:func:slow:eg1_data[53]:setup pb_reorder:func:fast:eg0_data[107]:hold \
  pb_reorder:func:slow:fr0_valid:setup pb_reorder:func:fast:fr0_addr[4]:hold \
  pb_reorder:func:slow:g1_rq_addr[7]:setup pb_reorder:func:fast:g3_rq_addr[4]:hold \
  pb_reorder:func:slow:rd0_ready:setup pb_reorder:func:fast:rd1_ready:hold \
  pb_reorder:shift:slow:scan_out[3]:setup pb_reorder:shift:fast:scan_out[4]:hold \
  pb_top:func:slow:eg1_err:setup pb_top:func:slow:fr0_valid:setup pb_top:func:slow:rd0_ready:setup \
  pb_top:func:fast:axi_phase:hold pb_top:func:fast:wr0_ready:hold \
  pb_top:func:slow:s_axi_wready:setup pb_top:func:fast:s_axi_rdata[27]:hold \
  pb_top:shift:slow:scan_out[25]:setup pb_top:shift:fast:scan_out[22]:hold
view_path_fields = $(word $(2),$(subst :, ,$(1)))
view_path_sessions := $(sort $(foreach path,$(view_paths),$(call view_path_fields,$(path),1):$(call view_path_fields,$(path),2):$(call view_path_fields,$(path),3)))

run_view_path = LEVEL=$(1) MODE=$(2) CORNER=$(3) STEP=$(4) TIMER=$(5) CONTEXT=$(6) PATHS='$(view_paths)' \
  VIEWS=$(READBACK_VIEWS) SIGNOFF_DIR=$(READBACK_SIGNOFF) READBACK_DIR=$(VIEW_PATHS_DIR)/readback/$(1) \
  OUT_DIR=$(VIEW_PATHS_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(7) \
  -log $(VIEW_PATHS_DIR)/logs/$(4)_$(5)_$(1)_$(2)_$(3)_$(6).log scripts/view_paths.tcl > /dev/null \
  || { grep -E '^(paths|readback|Error)' $(VIEW_PATHS_DIR)/logs/$(4)_$(5)_$(1)_$(2)_$(3)_$(6).log; exit 1; }; \
  grep '^paths' $(VIEW_PATHS_DIR)/logs/$(4)_$(5)_$(1)_$(2)_$(3)_$(6).log

view-paths: FORCE
	@rm -rf $(VIEW_PATHS_DIR)
	@mkdir -p $(VIEW_PATHS_DIR)/logs
	@for level in $(LEVELS); do $(call require,$(READBACK_DIR)/$$level/wrapper.v,paths); \
	  mkdir -p $(VIEW_PATHS_DIR)/readback/$$level; \
	  cp $(READBACK_DIR)/$$level/wrapper.v $(READBACK_DIR)/$$level/*.tsv $(VIEW_PATHS_DIR)/readback/$$level/; done
	@for session in $(view_path_sessions); do set -- $$(echo $$session | tr : ' '); \
	  $(call run_view_path,$$1,$$2,$$3,level,sta,clk,TIMING_HOOK= \
	    SEQUENTIAL_LIBRARY_DIR=$(READBACK_SIGNOFF)/$$1/liberty$(PLATFORM_DIR)/lib/NLDM $(signoff_timer)); \
	  $(call run_view_path,$$1,$$2,$$3,level,router,clk,$(layout)); \
	  $(call run_view_path,$$1,$$2,$$3,port,router,clk,$(layout)); \
	  $(call run_view_path,$$1,$$2,$$3,view,router,clk,$(layout)); \
	  if [ $$1 = pb_top ] && [ $$2 = func ]; then \
	    $(call run_view_path,$$1,$$2,$$3,view,router,axi,$(layout)); \
	    $(call run_view_path,$$1,$$2,$$3,flat,router,clk,$(layout)); fi; done
	@python3 scripts/view_paths_table.py $(VIEW_PATHS_DIR) $(READBACK_SIGNOFF) $(VIEW_PATHS_DIR)/paths.rst

.PHONY: view-paths

# Flow timing against sign-off
# Each level's final report is set beside the slack report of a sign-off
# run of that level, group by group, in every mode at the slow and the
# fast corner. CORRELATION_SIGNOFF names the runs' folders. A figure that
# is missing or cannot be read fails, and a group more than 3 ps apart is
# marked in the table.
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/LEVEL
CORRELATION_DIR := $(CHECKS)/correlation
correlate = python3 scripts/timing_correlation.py $(1) \
  $(foreach level,$(LEVELS),$(level):$(call final_groups,$(level)):$(subst LEVEL,$(level),$(2))/report.json)

timing-correlation: FORCE
	@echo "correlation: flow final reports against $(CORRELATION_SIGNOFF)"
	@$(call correlate,$(CORRELATION_DIR)/table.rst,$(CORRELATION_SIGNOFF))

# Run the correlation on bad inputs
# One flow report lacks a group that sign-off prints and another holds a
# slack that cannot be read.
correlation_case := tests/cases/correlation
bad_correlation = python3 scripts/timing_correlation.py $(CHECKS)/bad/correlation.rst \
  pb_group:$(correlation_case)/$(1).groups:$(correlation_case)/report.json

checks-bad-correlation: FORCE
	@mkdir -p $(CHECKS)/bad
	@echo "bad input: flow report without the output hold group"
	@$(call expect_failure,$(CHECKS)/bad/correlation_missing.log,output_hold has no figure,$(call bad_correlation,flow_missing))
	@echo "bad input: flow report with an unreadable slack"
	@$(call expect_failure,$(CHECKS)/bad/correlation_unparsed.log,cannot parse the slack,$(call bad_correlation,flow_unparsed))
	@echo "bad input: sign-off run without a slack report"
	@$(call expect_failure,$(CHECKS)/bad/correlation_signoff.log,missing.report.json is missing,$(call bad_correlation,flow) \
	  pb_reorder:$(correlation_case)/flow.groups:$(correlation_case)/missing/report.json)
	@echo "bad input: every correlation input failed as it must"

.PHONY: timing-correlation checks-bad-correlation
checks-bad-inputs: checks-bad-correlation
