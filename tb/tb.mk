# Top-level testbench in Verilator, included by the Makefile

BUILD ?= build
BENCH_BUILD := $(BUILD)/bench

# whole design, package first, then the SRAM simulation models
BENCH_RTL = $(shell awk '!seen[$$0]++' rtl/rfe_expander.f rtl/rfe_slice.f rtl/rfe_top.f) sim/fakeram_256x128.v sim/fakeregfile_128x64.v
BENCH_FILES := tb/rfe_cell_models.v model/rfe_model.sv tb/rfe_stimulus_pkg.sv tb/rfe_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.hex)

# one entry a run, commas between plusargs
BENCH_RUNS := test=workload,seed=1 test=random,seed=2 test=config,seed=3 test=lane_stream test=collide \
	test=directed test=bins test=slots test=protocol test=reset_core,seed=4 test=reset_score,seed=5 test=reset_both,seed=6
BENCH_PERIOD_NS := 0.7407

$(BENCH_BUILD)/obj/Vrfe_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --top-module rfe_tb -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs 8 -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last own line (the simulator's report lines begin
# with "- ") is BENCH PASS and no line reports a failure.
.PHONY: bench
bench: $(BENCH_BUILD)/obj/Vrfe_tb $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %6.1f s  %s  %s\n' $$run $$(echo "$$end - $$start" | bc) $$verdict "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	exit $$failed
