# Top-level testbench in Verilator, included by the Makefile

BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_JOBS ?= 8

# whole design, package first, then the SRAM simulation models
BENCH_RTL = $(shell awk '!seen[$$0]++' rtl/rfe_expander.f rtl/rfe_slice.f rtl/rfe_top.f) sim/fakeram_256x128.v sim/fakeregfile_128x64.v
BENCH_FILES := tb/rfe_cell_models.v model/rfe_model.sv tb/rfe_stimulus_pkg.sv tb/rfe_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)

# one entry a run, commas between plusargs
BENCH_RUNS := test=workload,seed=1 test=random,seed=2 test=config,seed=3 test=lane_stream test=collide \
	test=directed test=bins test=slots test=protocol test=reset_core,seed=4 test=reset_score,seed=5 test=reset_both,seed=6 \
	test=protocol,case=tests/cases/status_commit_during_score_reset.hex,order_queue_full=1 test=slots,period_ns=0.0111
# clk_core's period in ns, for every run that gives none of its own
BENCH_PERIOD_NS := 0.7407

$(BENCH_BUILD)/obj/Vrfe_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --top-module rfe_tb -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last own line (the simulator's report lines begin
# with "- ") is BENCH PASS and no line reports a failure.
.PHONY: bench
bench: $(BENCH_BUILD)/obj/Vrfe_tb $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$(echo $$run | tr / _).log; \
	  start=$$(date +%s.%N); \
	  case $$run in *period_ns=*) period=;; *) period=+period_ns=$(BENCH_PERIOD_NS);; esac; \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') $$period > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %6.1f s  %s  %s\n' $$run $$(echo "$$end - $$start" | bc) $$verdict "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	exit $$failed

# Bank checks: the same testbench and runs with a checker bound into every bank,
# a gate check on every other clock gate (the top's register gates and the
# table and FIFO SRAM port gates), and a credit check on every spine lane queue.
# A file in BANK_CHECKS_RTL_DIR stands in for the RTL file of the same name, so
# that a planted fault can run on a copy. A missing folder replaces nothing.
BANK_CHECKS_BUILD := $(BUILD)/bank-checks
BANK_CHECKS_RTL_DIR ?=
BANK_CHECKS_FILES := tb/rfe_bank_checks.sv tb/rfe_bank_bind.sv tb/rfe_gate_checks.sv tb/rfe_gate_census.sv tb/rfe_gate_bind.sv \
	tb/rfe_credit_checks.sv tb/rfe_credit_bind.sv tb/rfe_order_queue_checks.sv tb/rfe_order_queue_bind.sv
BANK_CHECKS_RTL = $(foreach file,$(BENCH_RTL),$(or $(if $(BANK_CHECKS_RTL_DIR),$(wildcard $(BANK_CHECKS_RTL_DIR)/$(notdir $(file)))),$(file)))

# The file list is rewritten only when it changes, so that a change of
# BANK_CHECKS_RTL_DIR, either way, rebuilds the testbench.
.PHONY: bank-checks-rtl-refresh
$(BANK_CHECKS_BUILD)/rtl.txt: bank-checks-rtl-refresh
	@mkdir -p $(@D)
	@printf '%s\n' $(BANK_CHECKS_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_CHECKS_BUILD)/obj/Vrfe_tb: $(BANK_CHECKS_RTL) $(BENCH_FILES) $(BANK_CHECKS_FILES) $(BANK_CHECKS_BUILD)/rtl.txt
	@grep -v '^rtl/\|^sim/' $(BANK_CHECKS_BUILD)/rtl.txt | sed 's/^/bank checks: RTL file replaced by /' || true
	rm -rf $(BANK_CHECKS_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps --top-module rfe_tb -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(BENCH_JOBS) -Mdir $(BANK_CHECKS_BUILD)/obj $(BANK_CHECKS_RTL) $(BENCH_FILES) $(BANK_CHECKS_FILES) \
	  > $(BANK_CHECKS_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BANK_CHECKS_BUILD)/build.log; exit 1; }

# Pass rule as for bench; a failing run also prints its first failure line.
.PHONY: bank-checks
bank-checks: $(BANK_CHECKS_BUILD)/obj/Vrfe_tb $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BANK_CHECKS_BUILD)/$$(echo $$run | tr / _).log; \
	  start=$$(date +%s.%N); \
	  case $$run in *period_ns=*) period=;; *) period=+period_ns=$(BENCH_PERIOD_NS);; esac; \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') $$period > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) $$verdict; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 1 -o 'bank check slice .*\|gate check .*\|credit check .*\|order queue check: the queue was .*' $$log || grep -m 1 'BENCH FAIL\|%Error' $$log || echo "no BENCH PASS, see $$log"; \
	  fi; \
	done; \
	exit $$failed

# Scan shift through every chain of the routed netlists, one level a run
FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SOURCES := rtl/common/rfe_pkg.sv \
	$(addprefix $(SCAN_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v dff.v) \
	tb/rfe_cell_models.v tb/rfe_gate_models.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v tb/rfe_scan_tb.sv
SCAN_LISTS := +spine_chains=$(BUILD)/rfe_top/layout/scan_chains.txt \
	+expander_chains=$(BUILD)/rfe_expander/layout/scan_chains.txt \
	+slice_chains=$(BUILD)/rfe_slice/layout/scan_chains.txt

.PHONY: scan-all scan-slice scan-expander scan-top scan-netlist-refresh

# Every level runs even when an earlier one misses.
scan-all:
	@failed=0; \
	for level in slice expander top; do \
	  $(MAKE) --no-print-directory scan-$$level || failed=1; \
	done; \
	exit $$failed

# The routed netlist without fill, decap and tap cells, and with every cell on
# the kit's RVT model, which has the same function. The copy is rewritten only
# when it changes, so that an unchanged layout needs no new compile; make never
# asks for the layout itself, because that would start the flow.
# SCAN_LAYOUT_expander names another routed expander, such as the padding
# change's.
SCAN_LAYOUT_expander ?= $(BUILD)/rfe_expander/layout
scan_layout = $(or $(SCAN_LAYOUT_$(1)),$(BUILD)/rfe_$(1)/layout)
$(SCAN_BUILD)/netlist/rfe_%.v: scan-netlist-refresh
	@test -f $(call scan_layout,$*)/final.v \
	  || { echo "scan shift: no routed netlist $(call scan_layout,$*)/final.v"; exit 1; }
	@mkdir -p $(@D)
	@sed -E '/^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d; s/^ ([A-Za-z0-9]+)_ASAP7_75t_(L|SL) / \1_ASAP7_75t_R /' \
	  $(call scan_layout,$*)/final.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) level, $(2) its define
define scan_compile
	@mkdir -p $(SCAN_BUILD)/$(1)
	@echo "scan shift $(1): compiling"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps --top-module rfe_scan_tb +define+SCAN_$(2) \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --build-jobs $(BENCH_JOBS) -Mdir $(SCAN_BUILD)/$(1)/obj $^ > $(SCAN_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/$(1)/build.log; echo "scan shift $(1): compile failed"; exit 1; }; \
	echo "scan shift $(1): compiled in $$(( $$(date +%s) - start )) s"
endef

# $(1) level. A run passes only on its closing line with no miss and a clean exit.
define scan_run
	@start=$$(date +%s); \
	$< +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) $(SCAN_LISTS) > $(SCAN_BUILD)/$(1)/shift.log 2>&1; \
	status=$$?; \
	grep -h '^chain \|^MISS\|flops on' $(SCAN_BUILD)/$(1)/shift.log; \
	grep -h -m 5 '%Fatal\|%Error\|%Warning' $(SCAN_BUILD)/$(1)/shift.log; \
	echo "scan shift $(1): ran in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -q '^scan shift $(1): [1-9][0-9]* chains, 0 misses$$' $(SCAN_BUILD)/$(1)/shift.log; then \
	  grep -h '^scan shift $(1):' $(SCAN_BUILD)/$(1)/shift.log; \
	else \
	  grep -h '^scan shift $(1):' $(SCAN_BUILD)/$(1)/shift.log \
	    || echo "scan shift $(1): did not finish, see $(SCAN_BUILD)/$(1)/shift.log"; \
	  exit 1; \
	fi
endef

$(SCAN_BUILD)/slice/obj/Vrfe_scan_tb: $(SCAN_SOURCES) $(SCAN_BUILD)/netlist/rfe_slice.v
	$(call scan_compile,slice,SLICE)

$(SCAN_BUILD)/expander/obj/Vrfe_scan_tb: $(SCAN_SOURCES) $(SCAN_BUILD)/netlist/rfe_expander.v
	$(call scan_compile,expander,EXPANDER)

# the top with both partitions' netlists, so every chain runs through the whole design
$(SCAN_BUILD)/top/obj/Vrfe_scan_tb: $(SCAN_SOURCES) $(addprefix $(SCAN_BUILD)/netlist/,rfe_top.v rfe_slice.v rfe_expander.v)
	$(call scan_compile,top,TOP)

scan-slice: $(SCAN_BUILD)/slice/obj/Vrfe_scan_tb
	$(call scan_run,slice)

scan-expander: $(SCAN_BUILD)/expander/obj/Vrfe_scan_tb
	$(call scan_run,expander)

scan-top: $(SCAN_BUILD)/top/obj/Vrfe_scan_tb
	$(call scan_run,top)
