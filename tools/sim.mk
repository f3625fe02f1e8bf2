# Four-state simulation with poppy, included by the Makefile

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy

XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_FILES = $(shell awk '!seen[$$0]++' rtl/rfe_expander.f rtl/rfe_slice.f rtl/rfe_top.f) sim/fakeram_256x128.v sim/fakeregfile_128x64.v tb/rfe_xcheck_cells.v tb/rfe_xcheck_tb.sv

# the kit's own clock gate and flop models, read in place
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One run from an all-unknown start and one from a random two-state start of
# the design; each must end with its summary line and no error.
.PHONY: xcheck
xcheck: $(XCHECK_FILES)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	$(POPPY) sim -f $(XCHECK_BUILD)/files.f -v $(XCHECK_CELLS) --top rfe_xcheck_tb --seed 1 --threads 4 \
	  > $(XCHECK_BUILD)/unknown_start.log 2>&1 \
	  || { grep -m 20 -A 1 ERROR $(XCHECK_BUILD)/unknown_start.log; exit 1; }
	grep -q '^xcheck: control outputs known' $(XCHECK_BUILD)/unknown_start.log
	$(POPPY) sim -f $(XCHECK_BUILD)/files.f -v $(XCHECK_CELLS) --top rfe_xcheck_tb --seed 2 --threads 4 \
	  --two-state=random:7 --two-state-module rfe_top > $(XCHECK_BUILD)/random_start.log 2>&1 \
	  || { grep -m 20 -A 1 ERROR $(XCHECK_BUILD)/random_start.log; exit 1; }
	grep -q '^xcheck: control outputs known' $(XCHECK_BUILD)/random_start.log
	@echo "xcheck passed"
