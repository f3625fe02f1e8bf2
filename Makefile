# Hopkinsia-RFE

BUILD ?= build

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk

LEVEL_NAMES := slice expander top

.PHONY: help test layout function early-all check-all place-all equiv-all

help:
	@echo "make test        what CI runs: bench, mutants, layout, floorplan and SLVT checks, early sign-off, equivalence"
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

# The floorplan check on a level's placed DEF as it stands, with no rebuild
.PHONY: $(addsuffix -check-now,$(LEVEL_NAMES))
$(addsuffix -check-now,$(LEVEL_NAMES)): %-check-now:
	LEVEL=$* CHECK_DEF=$(BUILD)/rfe_$*/layout/4_place.def openroad -exit flow/check_floorplan.tcl

# SLVT share of each placed level, at most 25%
.PHONY: slvt-all $(addsuffix -slvt,$(LEVEL_NAMES))
slvt-all: $(addsuffix -slvt,$(LEVEL_NAMES))
$(addsuffix -slvt,$(LEVEL_NAMES)): %-slvt:
	tclsh flow/checks/slvt_share.tcl $(BUILD)/rfe_$*/layout/4_place.def 25

early-all:
	signoff run signoff/rfe_slice.toml --early $(BUILD)/rfe_slice/layout/4_place.def --out $(BUILD)/signoff-early/rfe_slice
	signoff run signoff/rfe_expander.toml --early $(BUILD)/rfe_expander/layout/4_place.def --out $(BUILD)/signoff-early/rfe_expander
	signoff run signoff/rfe_top.toml --early $(BUILD)/rfe_top/layout/4_place.def --out $(BUILD)/signoff-early/rfe_top

# sign-off's timing group on each routed level
.PHONY: timing-all
timing-all:
	signoff run signoff/rfe_slice.toml --only timing -j 8 --out $(BUILD)/signoff-timing/rfe_slice
	signoff run signoff/rfe_expander.toml --only timing -j 8 --out $(BUILD)/signoff-timing/rfe_expander
	signoff run signoff/rfe_top.toml --only timing -j 8 --out $(BUILD)/signoff-timing/rfe_top

# The last netlist of each level's flow against its RTL
equiv-all:
	$(MAKE) equiv-rfe_slice EQ_NETLIST=$(BUILD)/rfe_slice/layout/final.v
	$(MAKE) equiv-rfe_expander EQ_NETLIST=$(BUILD)/rfe_expander/layout/final.v
	$(MAKE) equiv-rfe_top EQ_NETLIST=$(BUILD)/rfe_top/layout/final.v

# Every step runs even when an earlier one fails; the last line counts them.
TEST_STEPS := function xcheck layout check-all slvt-all early-all timing-all equiv-all

# Every level to GDS, the partitions first
layout:
	$(MAKE) -j2 slice-gds expander-gds
	$(MAKE) top-gds

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); verdict=FAILED; fi; \
	  echo "test: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The README's picture, made from the routed top
.PHONY: readme-image
readme-image: $(BUILD)/rfe_top/layout/final.def flow/scripts/image.tcl
	LEVEL=top IMAGE_DEF=$< IMAGE_OUT=doc/images/rfe_top_routed.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/scripts/image.tcl > $(BUILD)/readme_image.log 2>&1 || { tail -n 20 $(BUILD)/readme_image.log; exit 1; }
