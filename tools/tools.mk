# Tool commands

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis
synthesize = $(SYNTHESIS) --run-record $(1)/synth.record tools/synth.tcl

# Layout stages
layout = $(ROUTER) -exit -no_splash -threads $(THREADS)

# Pictures come from OpenROAD, because the router draws none
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui

# Extraction of routed levels comes from OpenROAD, as in sign-off
# On the same DEF and rules the router's extractor gives 5 to 7% more
# wire capacitance than sign-off's (tools/logs/timing_against_signoff.txt).
extractor = openroad -exit -no_splash -threads $(THREADS)

# Timing settings that make the router's timer read as sign-off's
export TIMING_HOOK := tools/timing.tcl

# Equivalence
equivalence = $(EQUIVALENCE) --config

# Reference for the equivalence check
reference = $(SYNTHESIS) ref

# Warnings that stop the flow
# A constraint that names an object that does not exist, or that matches
# no port, path or exception, is an error here.
flow_refused_messages := STA-03[4-6][0-9]|STA-047[0-9]|STA-1551|STA-3486|STA-9730

# Equivalence of a placed netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its
# working folder, so it runs in the real build folder with its inputs one
# folder below. Only exit 0 is a pass.
level_macros = $(shell echo 'source flow/$(1)/settings.tcl; puts $$macros' | tclsh)
# The kit's sequential cells name the clock gates that the RTL instantiates.
library_files = --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,$(call level_macros,$(1)),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
prove_equivalence = \
  folder=$$(realpath $(BUILD)/$(1))/equivalence; \
  rm -rf $$folder; mkdir -p $$folder/in; \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) OUT=$$folder/in/netlist.v \
    $(layout) -log $(BUILD)/$(1)/logs/equivalence_netlist.log scripts/equivalence_netlist.tcl > /dev/null; \
  $(reference) --top $(1) $(call library_files,$(1)) --remove-port scan_out \
    --findings $$folder/in/findings.txt -o $$folder/in/reference.v $($(1)_sources) > $(BUILD)/$(1)/logs/reference.log 2>&1; \
  cp -r $(BUILD)/$(1)/synth_stages $$folder/in/stages; \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tclsh tools/equivalence.tcl $(1) $$folder/job.yaml; \
  cd $$folder && $(equivalence) job.yaml > ../logs/equivalence.log 2>&1 \
    || { tail -20 ../logs/equivalence.log; exit 1; }; \
  tail -3 ../logs/equivalence.log
