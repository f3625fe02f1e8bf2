# Hopkinsia-RFE

BUILD ?= build

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk

LEVEL_NAMES := slice expander top

.PHONY: help test function early-all check-all place-all eqcheck-all

help:
	@echo "make test        what CI runs: bench, mutants, layout through placement, early sign-off, floorplan check, equivalence"
	@echo "make function    sign-off's lock, design, bench and mutants checks at every level"
	@echo "make bench       the top-level testbench in Verilator"
	@echo "make xcheck      the four-state reset simulation"
	@echo "make model       the Murphi models of the update protocol (outside CI)"
	@echo "make place-all   every level through placement"

# sign-off's function checks, one output folder a level
function:
	signoff run signoff/rfe_slice.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function/rfe_slice
	signoff run signoff/rfe_expander.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function/rfe_expander
	signoff run signoff/rfe_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function/rfe_top

place-all: $(addsuffix -place,$(LEVEL_NAMES))

check-all: $(addsuffix -check,$(LEVEL_NAMES))

early-all:
	signoff run signoff/rfe_slice.toml --early $(BUILD)/rfe_slice/layout/4_place.def --out $(BUILD)/signoff-early/rfe_slice
	signoff run signoff/rfe_expander.toml --early $(BUILD)/rfe_expander/layout/4_place.def --out $(BUILD)/signoff-early/rfe_expander
	signoff run signoff/rfe_top.toml --early $(BUILD)/rfe_top/layout/4_place.def --out $(BUILD)/signoff-early/rfe_top

eqcheck-all: eqcheck-rfe_slice eqcheck-rfe_expander eqcheck-rfe_top

test: function xcheck
	$(MAKE) -j2 slice-place expander-place
	$(MAKE) top-place
	$(MAKE) check-all
	$(MAKE) early-all
	$(MAKE) eqcheck-all
