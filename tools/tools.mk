# Synthesis and equivalence rules, included by the top Makefile

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN ?= gatesyn
# place and route for the layout flow, which keeps to OpenROAD's commands
PNR := laypnr
# its own options for the flow's stages
export PNR_HOOKS := $(abspath $(TOOLS_DIR)/pnr_hooks.tcl)
EQCHECK ?= eqcheck
TCLSH ?= tclsh

# Levels
LEVELS := rfe_top rfe_expander rfe_slice

# The top is synthesized with its partitions as black boxes, since they are
# hardened in runs of their own.
rfe_top_BLACKBOXES := rfe_expander rfe_slice
rfe_top_CLOCKS := clk_core clk_score
rfe_expander_CLOCKS := clk_core
rfe_slice_CLOCKS := clk_core

# RTL files of a level, package first: the design's JSON where there is one,
# else a plain list (one path a line)
synth_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(shell cat rtl/$(1).f))

.SECONDEXPANSION:

# Synthesis
$(BUILD)/%/synth/1_synth.v: $$(call synth_files,$$*) $$(wildcard constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(call synth_files,$*) > $(@D)/files.f
	SYNTH_TOP=$* \
	SYNTH_FILES=$(@D)/files.f \
	SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_OUT=$(@D) \
	SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_PARAMETERS="$($*_PARAMETERS)" \
	$(GATESYN) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(@D)/synth.log

# Synthesis of the padding change's patched expander, from the patched copy
# that eco/padding.mk makes
PADDING_SYNTH := $(BUILD)/rfe_expander_padding/synth
$(PADDING_SYNTH)/1_synth.v: $(BUILD)/padding/.src $(wildcard constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(BUILD)/padding/rfe_expander_padding.json > $(@D)/files.f
	SYNTH_TOP=rfe_expander \
	SYNTH_FILES=$(@D)/files.f \
	SYNTH_SDC=constraints/rfe_expander.func.sdc \
	SYNTH_OUT=$(@D) \
	$(GATESYN) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(@D)/synth.log

.PHONY: synth-rfe_expander_padding
synth-rfe_expander_padding: $(PADDING_SYNTH)/1_synth.v

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth/1_synth.v

# Equivalence of a level's last netlist with its RTL
# EQ_NETLIST names another netlist of the level, such as the routed one, and
# EQ_OUT another folder, so that two proofs of one level can run side by side.
EQ_NETLIST ?=
EQ_OUT ?=
EQ_THREADS ?= 8

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth/1_synth.v
	$(TCLSH) $(TOOLS_DIR)/eqcheck_job.tcl \
	  -top $* \
	  -files $(BUILD)/$*/synth/files.f \
	  -netlist $(or $(EQ_NETLIST),$(BUILD)/$*/synth/1_synth.v) \
	  -stages $(BUILD)/$*/synth/stages \
	  -clocks "$($*_CLOCKS)" \
	  -blackboxes "$($*_BLACKBOXES)" \
	  -parameters "$($*_PARAMETERS)" \
	  -threads $(EQ_THREADS) \
	  -out $(or $(EQ_OUT),$(BUILD)/$*/eqcheck)
	cd $$(realpath $(or $(EQ_OUT),$(BUILD)/$*/eqcheck)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 3 $(or $(EQ_OUT),$(BUILD)/$*/eqcheck)/eqcheck.log

# Equivalence of the padding expander's routed netlist with the patched RTL
.PHONY: equiv-final-padding
equiv-final-padding: $(PADDING_SYNTH)/1_synth.v
	$(TCLSH) $(TOOLS_DIR)/eqcheck_job.tcl \
	  -top rfe_expander \
	  -files $(PADDING_SYNTH)/files.f \
	  -netlist $(BUILD)/rfe_expander_padding/layout/final.v \
	  -stages $(PADDING_SYNTH)/stages \
	  -clocks "$(rfe_expander_CLOCKS)" \
	  -blackboxes "" \
	  -parameters "" \
	  -threads $(EQ_THREADS) \
	  -out $(BUILD)/rfe_expander_padding/eqcheck
	cd $$(realpath $(BUILD)/rfe_expander_padding/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 3 $(BUILD)/rfe_expander_padding/eqcheck/eqcheck.log
