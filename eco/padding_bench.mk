# Quick Verilator runs of the padding revisions' testbench on the patched copy

BUILD ?= build
PADDING_SRC ?= $(BUILD)/padding/src

# PADDING_RTL_ROOT=. puts the base RTL under the same testbench
PADDING_RTL_ROOT ?= $(PADDING_SRC)
PADDING_BENCH_DIR ?= $(BUILD)/padding-bench/patched
PADDING_BENCH_JOBS ?= 4

PADDING_BENCH_RTL = $(addprefix $(PADDING_RTL_ROOT)/,$(shell awk '!seen[$$0]++' rtl/rfe_expander.f rtl/rfe_slice.f rtl/rfe_top.f)) \
	$(PADDING_SRC)/sim/fakeram_256x128.v $(PADDING_SRC)/sim/fakeregfile_128x64.v
PADDING_BENCH_FILES = $(addprefix $(PADDING_SRC)/,tb/rfe_cell_models.v model/rfe_model.sv tb/rfe_stimulus_pkg.sv tb/rfe_tb.sv)

# one entry a run, commas between plusargs
PADDING_RUNS ?= test=padding,seed=7 test=padding_reset,seed=8

# The testbench's run block becomes one C++ function of about 12 MB, which
# takes the compiler over ten minutes with optimization, so all of it builds at -O0.
$(PADDING_BENCH_DIR)/obj/Vrfe_tb: $(PADDING_BENCH_RTL) $(PADDING_BENCH_FILES)
	mkdir -p $(PADDING_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps --top-module rfe_tb -Wno-fatal -Wno-lint -Wno-style \
	  --output-split-cfuncs 1000 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --build-jobs $(PADDING_BENCH_JOBS) -Mdir $(PADDING_BENCH_DIR)/obj $(PADDING_BENCH_RTL) $(PADDING_BENCH_FILES) \
	  > $(PADDING_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(PADDING_BENCH_DIR)/build.log; exit 1; }

# Pass rule of make bench: the last own line is BENCH PASS and no line reports a failure.
.PHONY: padding-bench
padding-bench: $(PADDING_BENCH_DIR)/obj/Vrfe_tb
	@failed=0; \
	for run in $(PADDING_RUNS); do \
	  log=$(PADDING_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=0.7407 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-26s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) $$verdict; \
	  if [ $$verdict = FAIL ]; then grep -m 1 ' error: \|%Error' $$log || echo "no BENCH PASS, see $$log"; fi; \
	done; \
	exit $$failed
