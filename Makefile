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
	@echo "make test        what CI runs, independent steps side by side (logs in build/test/): bench, coverage, mutants,"
	@echo "                 layout, floorplan and SLVT checks, early sign-off, the ECO revision, timing, equivalence,"
	@echo "                 scan shift, flat timing, keep-out wires, routed floorplan checks, hand-off views"
	@echo "make function    sign-off's lock, design, bench and mutants checks at every level"
	@echo "make bench       the top-level testbench in Verilator"
	@echo "make xcheck      the four-state reset simulation"
	@echo "make bank-checks the testbench with checks bound into every bank (drain rule, clock gates, SRAM reads), every spine lane"
	@echo "                 queue (credits), the record order queue (fill) and every other clock gate (the top's register gates,"
	@echo "                 the table and FIFO SRAM port gates)"
	@echo "make scan-all    scan shift through every chain of every level's routed netlist"
	@echo "make model       the Murphi models of the update protocol (outside CI)"
	@echo "make place-all   every level through placement"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and constraints of every level"
	@echo "make checks      flat timing, ECO port budgets, keep-out wires, routed floorplan, SRAM clocks, IR drop across levels"
	@echo "make power-groups each level's power by group and by unit, from the whole sign-off runs of one build"
	@echo "make power-groups-cases the power check on its cases in tests/cases/power_groups"
	@echo "make dropin      both revisions' hand-off against an earlier release's (DROPIN_REFERENCE=its build/handoff)"
	@echo "make eco-gds     the interface ECO revision's top from the routed base top (eco/)"
	@echo "make eco-checks  flat timing, keep-out wires and IR drop across levels of the ECO revision"
	@echo "make padding-tops the padding change in metal on the routed expander, and both tops with it (eco/)"
	@echo "make padding-checks flat timing, scan shift, IR sum and drop-in comparison of the padding sets"
	@echo "make signoff     every level, the ECO and the padding change rebuilt, the whole sign-off at each, and the checks"

# sign-off's function checks, one output folder a level, coverage from RTL freeze on
FUNCTION_LEVELS := rfe_slice rfe_expander rfe_top
FUNCTION_JOBS ?= 4
.PHONY: $(addprefix function-,$(FUNCTION_LEVELS))
function: $(addprefix function-,$(FUNCTION_LEVELS))
$(addprefix function-,$(FUNCTION_LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff-function/$*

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

# Early sign-off on each placed level
.PHONY: $(addprefix early-,$(FUNCTION_LEVELS))
early-all: $(addprefix early-,$(FUNCTION_LEVELS))
$(addprefix early-,$(FUNCTION_LEVELS)): early-rfe_%:
	signoff run signoff/rfe_$*.toml --early $(BUILD)/rfe_$*/layout/4_place.def --out $(BUILD)/signoff-early/rfe_$*

# sign-off's timing group on each routed level and on the ECO revision
SIGNOFF_NAMES := rfe_slice rfe_expander rfe_top rfe_top_eco
TIMING_JOBS ?= 8
.PHONY: timing-all $(addprefix timing-,$(SIGNOFF_NAMES))
timing-all: $(addprefix timing-,$(SIGNOFF_NAMES))
$(addprefix timing-,$(SIGNOFF_NAMES)): timing-%:
	signoff run signoff/$*.toml --only timing -j $(TIMING_JOBS) --out $(BUILD)/signoff-timing/$*

# The last netlist of each level's flow, and of the ECO revision, against the RTL
EQUIV_RUNS := slice expander top eco
.PHONY: $(addprefix equiv-final-,$(EQUIV_RUNS))
equiv-all: $(addprefix equiv-final-,$(EQUIV_RUNS))
equiv-final-eco:
	$(MAKE) equiv-rfe_top EQ_NETLIST=$(BUILD)/rfe_top_eco/layout/final.v EQ_OUT=$(BUILD)/rfe_top_eco/equiv
$(addprefix equiv-final-,slice expander top): equiv-final-%:
	$(MAKE) equiv-rfe_$* EQ_NETLIST=$(BUILD)/rfe_$*/layout/final.v

# The project's own checks of what sign-off doesn't measure. A check prints a
# MISS line with a key for each miss, and passes only if signoff/pending lists
# every key.
CHECKS := $(BUILD)/checks
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
LISTED := python3 flow/checks/listed.py

include eco/eco.mk
include eco/padding.mk

# The ECO revision's top is handed off beside the base levels.
handoff: eco-handoff

.PHONY: checks flat-timing $(addprefix flat-,$(FLAT_RUNS)) ir-sum keepout-wires final-check sram-clocks
checks: flat-timing keepout-wires final-check sram-clocks ir-sum

# Flat timing of all levels' routed netlists, one mode and corner a session,
# with the interface ECO's port budgets measured in functional mode
flat-timing: $(addprefix flat-,$(FLAT_RUNS))
$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	mkdir -p $(CHECKS)
	LEVEL=top THREADS=4 FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  $(PNR) -exit flow/checks/flat_timing.tcl > $(CHECKS)/flat-$*.log 2>&1 || true
	grep -h '^MISS\|^ok:\|misses$$' $(CHECKS)/flat-$*.log
	$(LISTED) $(CHECKS)/flat-$*.log

# Routed wires in the keep-out, on the layers that it closes
keepout-wires:
	mkdir -p $(CHECKS)
	python3 flow/checks/keepout_wires.py $(BUILD)/rfe_top/layout/final.def > $(CHECKS)/keepout_wires.log 2>&1 || true
	grep -h '^MISS' $(CHECKS)/keepout_wires.log | head -n 20
	tail -n 2 $(CHECKS)/keepout_wires.log
	$(LISTED) $(CHECKS)/keepout_wires.log

# Floorplan, utilization, channels, keep-out and SLVT on the routed levels
final-check: $(BUILD)/rfe_slice/layout/area.tcl $(BUILD)/rfe_expander/layout/area.tcl
	mkdir -p $(CHECKS)
	for level in $(LEVEL_NAMES); do \
	  LEVEL=$$level CHECK_SPARES=1 CHECK_DEF=$(BUILD)/rfe_$$level/layout/final.def openroad -exit flow/check_floorplan.tcl \
	    > $(CHECKS)/final_check_$$level.log 2>&1 || { grep MISS $(CHECKS)/final_check_$$level.log; exit 1; }; \
	  grep -h 'utilization\|spare\|floorplan check' $(CHECKS)/final_check_$$level.log; \
	  tclsh flow/checks/slvt_share.tcl $(BUILD)/rfe_$$level/layout/final.def 25 || exit 1; \
	done

# Every SRAM clock pin alone on its own port gate, at each routed level
.PHONY: $(addprefix sram-clocks-,$(LEVEL_NAMES))
sram-clocks: $(addprefix sram-clocks-,$(LEVEL_NAMES))
$(addprefix sram-clocks-,$(LEVEL_NAMES)): sram-clocks-%:
	mkdir -p $(CHECKS)
	python3 flow/checks/sram_clocks.py $(BUILD)/rfe_$*/layout/final.def > $(CHECKS)/sram_clocks_$*.log 2>&1 || true
	grep -h '^MISS' $(CHECKS)/sram_clocks_$*.log | head -n 20
	tail -n 2 $(CHECKS)/sram_clocks_$*.log
	$(LISTED) $(CHECKS)/sram_clocks_$*.log

# Static IR drop added across the levels, from the whole sign-off runs
ir-sum:
	mkdir -p $(CHECKS)
	python3 flow/checks/ir_sum.py $(BUILD)/signoff/rfe_top/report.json \
	  $(BUILD)/signoff/rfe_slice/report.json $(BUILD)/signoff/rfe_expander/report.json > $(CHECKS)/ir_sum.log 2>&1 || true
	cat $(CHECKS)/ir_sum.log
	$(LISTED) $(CHECKS)/ir_sum.log

# Power of each level by group and by unit, from the whole sign-off runs. The
# top counts each partition at the power of that partition's run, which must
# be of the same build.
POWER_PARTITIONS := rfe_slice rfe_expander
.PHONY: power-groups
power-groups:
	@failed=0; \
	for level in $(POWER_PARTITIONS); do \
	  python3 flow/checks/power_groups.py $(BUILD)/signoff/$$level/power/instances.tsv \
	    --report $(BUILD)/signoff/$$level/report.json || failed=1; \
	  echo; \
	done; \
	python3 flow/checks/power_groups.py $(BUILD)/signoff/rfe_top/power/instances.tsv \
	  --report $(BUILD)/signoff/rfe_top/report.json \
	  $(foreach level,$(POWER_PARTITIONS),--partition $(level)=$(BUILD)/signoff/$(level)/report.json) || failed=1; \
	echo; \
	exit $$failed

# The power check on its cases. A good case must pass, and a bad one must fail
# on the MISS key that it was written for.
POWER_CASES := tests/cases/power_groups
POWER_TOP_CASE := $(POWER_CASES)/top.tsv --config signoff/rfe_top.toml --report $(POWER_CASES)/top_report.json \
	--partition rfe_expander=$(POWER_CASES)/expander_report.json
.PHONY: power-groups-cases
power-groups-cases:
	@failed=0; \
	expect() { \
	  says=$$1; shift; \
	  output=$$(python3 flow/checks/power_groups.py "$$@"); status=$$?; \
	  if [ "$$says" = pass ]; then says='power groups: 0 misses'; line=$$(echo "$$output" | tail -n 1); want=0; \
	  else line=$$(echo "$$output" | grep -m 1 '^MISS'); want=1; fi; \
	  case "$$line" in \
	    "$$says"*) matched=1 ;; \
	    *) matched=0; line="expected $$says, got $${line:-no verdict}" ;; \
	  esac; \
	  if [ $$matched = 1 ] && [ $$status -eq $$want ]; then echo "ok: $$1: $$line"; \
	  else echo "FAIL: $$1: $$line (exit $$status)"; failed=1; fi; \
	}; \
	expect pass $(POWER_CASES)/good.tsv --config signoff/rfe_slice.toml; \
	expect 'MISS power-groups/total:' $(POWER_CASES)/bad_total.tsv --config signoff/rfe_slice.toml; \
	expect 'MISS power-groups/inputs:' $(POWER_CASES)/bad_line.tsv --config signoff/rfe_slice.toml; \
	expect 'MISS power-groups/inputs:' $(POWER_CASES)/bad_column.tsv --config signoff/rfe_slice.toml; \
	expect pass $(POWER_TOP_CASE) --partition rfe_slice=$(POWER_CASES)/slice_report.json; \
	expect 'MISS power-groups/build:' $(POWER_TOP_CASE) --partition rfe_slice=$(POWER_CASES)/slice_other_build.json; \
	exit $$failed

# Both revisions' hand-off against an earlier release's, which is built from
# its own commit in a separate clone: DROPIN_REFERENCE is that build's
# build/handoff folder.
DROPIN_REFERENCE ?=
.PHONY: dropin
dropin:
	@test -n "$(DROPIN_REFERENCE)" || { echo "dropin: DROPIN_REFERENCE must name the earlier release's build/handoff folder"; exit 1; }
	mkdir -p $(CHECKS)
	@failed=0; \
	for revision in base eco; do \
	  python3 flow/checks/dropin_compare.py $(DROPIN_REFERENCE)/$$revision $(HANDOFF)/$$revision \
	    > $(CHECKS)/dropin_$$revision.log 2>&1; \
	  grep -h '^MISS' $(CHECKS)/dropin_$$revision.log | head -n 20; \
	  echo "$$revision: $$(tail -n 1 $(CHECKS)/dropin_$$revision.log)"; \
	  $(LISTED) $(CHECKS)/dropin_$$revision.log || failed=1; \
	done; \
	exit $$failed

# Every level from a clean build to GDS, the whole sign-off of all seven
# configurations and the project's own checks. SIGNOFF_OPTIONS=--record writes
# the figures, --release applies the release bars. Each sign-off and each group
# of checks runs even when an earlier one fails (make -k), so that one verdict
# hides none of the others, and make ends with an error if any failed.
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIGS := $(SIGNOFF_NAMES) $(PADDING_NAMES)
.PHONY: signoff signoff-levels $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff:
	rm -rf $(BUILD)/rfe_slice $(BUILD)/rfe_expander $(BUILD)/rfe_top $(BUILD)/rfe_top_eco $(BUILD)/signoff \
	  $(BUILD)/padding $(BUILD)/rfe_expander_padding $(BUILD)/rfe_top_padding $(BUILD)/rfe_top_eco_padding
	$(MAKE) layout
	$(MAKE) eco-gds
	$(MAKE) handoff
	$(MAKE) -k signoff-levels padding-signoff checks eco-checks padding-checks scan-all bank-checks \
	  power-groups padding-power-groups

# One whole sign-off a configuration, in this order: a top reads its
# partitions' reports.
signoff-levels: $(addprefix signoff-,$(SIGNOFF_NAMES))
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j 8 $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$*

# CI's steps. Independent steps run side by side, TEST_JOBS at a time, each
# with its log in build/test/, and every step runs even when another fails.
# A step that needs the layouts waits for the layout step; the last line
# counts the verdicts.
TEST := $(BUILD)/test
TEST_JOBS ?= 5
TEST_SETTINGS := FUNCTION_JOBS=3 TIMING_JOBS=4 EQ_THREADS=4
TEST_LAYOUT_STEPS := check-all slvt-all early-all scan-all keepout-wires final-check sram-clocks \
	$(addprefix timing-,rfe_slice rfe_expander rfe_top) $(addprefix equiv-final-,slice expander top) \
	$(addprefix flat-,$(FLAT_RUNS))
TEST_ECO_STEPS := timing-rfe_top_eco equiv-final-eco eco-keepout handoff $(addprefix eco-flat-,$(FLAT_RUNS))
# The padding steps wait for both revisions' layouts, and the hand-off, which
# holds the padding sets, waits for the padding build.
TEST_PADDING_STEPS := $(addprefix timing-,$(PADDING_NAMES)) equiv-final-padding padding-flat padding-scan padding-top-unchanged
TEST_STEPS := layout $(addprefix function-,$(FUNCTION_LEVELS) $(PADDING_FUNCTION_LEVELS)) xcheck bank-checks \
	power-groups-cases padding-src eco-gds padding-tops $(TEST_LAYOUT_STEPS) $(TEST_ECO_STEPS) $(TEST_PADDING_STEPS) padding-dropin

$(addprefix $(TEST)/,$(addsuffix .verdict,eco-gds $(TEST_LAYOUT_STEPS))): $(TEST)/layout.verdict
$(addprefix $(TEST)/,$(addsuffix .verdict,$(TEST_ECO_STEPS) padding-tops)): $(TEST)/eco-gds.verdict
$(addprefix $(TEST)/,$(addsuffix .verdict,$(TEST_PADDING_STEPS) handoff)): $(TEST)/padding-tops.verdict
$(TEST)/padding-dropin.verdict: $(TEST)/handoff.verdict
$(addprefix $(TEST)/,$(addsuffix .verdict,$(addprefix function-,$(PADDING_FUNCTION_LEVELS)) padding-tops)): \
	$(TEST)/padding-src.verdict

$(TEST)/%.verdict:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(TEST_SETTINGS) $* > $(TEST)/$*.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	echo "test: $* $$verdict in $$(( $$(date +%s) - start )) s" > $@; \
	cat $@; \
	if [ $$verdict = FAILED ]; then tail -n 20 $(TEST)/$*.log; fi

# Every level to GDS, the partitions first
layout:
	$(MAKE) -j2 slice-gds expander-gds
	$(MAKE) top-gds

test:
	rm -rf $(TEST)
	mkdir -p $(TEST)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(TEST_JOBS) $(addprefix $(TEST)/,$(addsuffix .verdict,$(TEST_STEPS))) || true; \
	passed=$$(cat $(TEST)/*.verdict | grep -c ' passed in '); \
	failed=$$(( $(words $(TEST_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# The README's picture, made from the routed top
.PHONY: readme-image
readme-image: $(BUILD)/rfe_top/layout/final.def flow/scripts/image.tcl
	LEVEL=top IMAGE_DEF=$< IMAGE_OUT=doc/images/rfe_top_routed.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/scripts/image.tcl > $(BUILD)/readme_image.log 2>&1 || { tail -n 20 $(BUILD)/readme_image.log; exit 1; }
