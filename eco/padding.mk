# Padding change, made in metal on the routed expander
#
# The change's RTL, model, testbench and cases are eco/padding.patch,
# applied to a copy of those folders in build/padding. The designs' files
# there name the patched copies, so that sign-off reads the patched RTL and
# bench. The base design's files stay as they are.

PADDING := $(BUILD)/padding
PADDING_SOURCES := $(shell find rtl model tb tests sim -type f) designs/rfe_expander.json designs/rfe_top.json

$(PADDING)/.src.stamp: $(PADDING_SOURCES) eco/padding.patch FORCE
	$(stamp)
$(PADDING)/.src: $(PADDING)/.src.stamp
	rm -rf $(PADDING)/src && mkdir -p $(PADDING)/src
	cp -r rtl model tb tests sim designs $(PADDING)/src/
	patch -s -d $(PADDING)/src -p1 < eco/padding.patch
	for level in expander top; do \
	  sed -e 's#"\(rtl\|model\|tb\|sim\|tests\)/#"$(PADDING)/src/\1/#' $(PADDING)/src/designs/rfe_$$level.json \
	    > $(PADDING)/rfe_$${level}_padding.json || exit 1; \
	done
	touch $@

.PHONY: padding-src
padding-src: $(PADDING)/.src

# The change in metal on the routed expander
# find_cone.py compares the two syntheses and writes the patch from spare
# gates; expander_padding.tcl connects it, route_held.tcl routes the
# touched nets with every other net held, splice_routes.py puts their wires
# into the patched DEF, and expander_padding_finish.tcl writes the database,
# netlist and parasitics. Wires stay on M4 and below, so M5, M6 and the vias
# V4 and V5 are held.
PADDING_TOP_METAL := 4
PADDING_LAYOUT := $(BUILD)/rfe_expander_padding/layout
PADDING_SESSION = LEVEL=expander THREADS=$(FLOW_THREADS) PADDING_LAYOUT=$(PADDING_LAYOUT) \
	PADDING_TOP_METAL=$(PADDING_TOP_METAL) PADDING_PATCH=$(PADDING_LAYOUT)/patch.tcl

$(PADDING_LAYOUT)/.patch.stamp: $(BUILD)/rfe_expander/synth/1_synth.v $(BUILD)/rfe_expander_padding/synth/1_synth.v \
		$(call layout_dir,expander)/final.v $(call layout_dir,expander)/final.def eco/find_cone.py FORCE
	$(stamp)
$(PADDING_LAYOUT)/patch.tcl: $(PADDING_LAYOUT)/.patch.stamp
	python3 eco/find_cone.py --base $(BUILD)/rfe_expander/synth/1_synth.v \
	  --patched $(BUILD)/rfe_expander_padding/synth/1_synth.v --routed $(call layout_dir,expander)/final.v \
	  --routed-def $(call layout_dir,expander)/final.def --top-metal $(PADDING_TOP_METAL) \
	  --libs $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@ > $(@D)/find_cone.log 2>&1 \
	  || { cat $(@D)/find_cone.log; exit 1; }
	cat $(@D)/find_cone.log

$(PADDING_LAYOUT)/.eco.stamp: $(PADDING_LAYOUT)/patch.tcl $(call layout_dir,expander)/7_final.odb eco/expander_padding.tcl \
		$(SCRIPTS)/route_held.tcl $(SCRIPTS)/splice_routes.py eco/expander_padding_finish.tcl $(call level_common,expander) FORCE
	$(stamp)
$(PADDING_LAYOUT)/7_final.odb: $(PADDING_LAYOUT)/.eco.stamp
	$(PADDING_SESSION) $(PNR) -exit eco/expander_padding.tcl > $(@D)/eco_connect.log 2>&1 \
	  || { tail -n 20 $(@D)/eco_connect.log; exit 1; }
	grep '^padding:' $(@D)/eco_connect.log
	LEVEL=expander THREADS=$(FLOW_THREADS) HELD_DEF_IN=$(@D)/eco_connect.def HELD_NETS=$(@D)/touched_nets.txt \
	  HELD_DEF_OUT=$(@D)/scratch_routed.def HELD_TOP_METAL=$(PADDING_TOP_METAL) \
	  $(PNR) -exit $(SCRIPTS)/route_held.tcl > $(@D)/route_scratch.log 2>&1 || { tail -n 20 $(@D)/route_scratch.log; exit 1; }
	grep '^held:\|Number of violations' $(@D)/route_scratch.log | tail -n 2
	python3 $(SCRIPTS)/splice_routes.py $(@D)/eco_connect.def $(@D)/scratch_routed.def $(@D)/touched_nets.txt $(@D)/final.def
	$(PADDING_SESSION) $(PNR) -exit eco/expander_padding_finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -n 20 $(@D)/finish.log; exit 1; }
	grep '^padding:' $(@D)/finish.log
$(PADDING_LAYOUT)/final.def $(PADDING_LAYOUT)/final.v $(PADDING_LAYOUT)/final.spef: $(PADDING_LAYOUT)/7_final.odb
	@test -f $@

# GDS, abstract and timing views, one session a corner
$(PADDING_LAYOUT)/.gds.stamp: $(PADDING_LAYOUT)/final.def $(SCRIPTS)/gds.py FORCE
	$(stamp)
$(PADDING_LAYOUT)/final.gds: $(PADDING_LAYOUT)/.gds.stamp
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py -rd def=$(PADDING_LAYOUT)/final.def \
	  -rd layouts=$(PADDING_LAYOUT)/final_layouts.txt -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd empty='fake(ram|regfile)_.*' -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
$(PADDING_LAYOUT)/.views.stamp: $(PADDING_LAYOUT)/7_final.odb $(SCRIPTS)/views.tcl FORCE
	$(stamp)
$(PADDING_LAYOUT)/rfe_expander.lef: $(PADDING_LAYOUT)/.views.stamp
	LEVEL=expander THREADS=$(FLOW_THREADS) LAYOUT_DIR=$(PADDING_LAYOUT) VIEW_STAGE=7_final VIEW_CORNER=abstract \
	  $(PNR) -exit $(SCRIPTS)/views.tcl > $(@D)/views_abstract.log 2>&1 || { tail -n 20 $(@D)/views_abstract.log; exit 1; }
$(PADDING_LAYOUT)/rfe_expander_%.lib: $(PADDING_LAYOUT)/.views.stamp
	LEVEL=expander THREADS=$(FLOW_THREADS) LAYOUT_DIR=$(PADDING_LAYOUT) VIEW_STAGE=7_final VIEW_CORNER=$* \
	  $(PNR) -exit $(SCRIPTS)/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

.PHONY: padding padding-gds padding-views
padding: $(PADDING_LAYOUT)/7_final.odb
padding-gds: $(PADDING_LAYOUT)/final.gds
padding-views: $(addprefix $(PADDING_LAYOUT)/rfe_expander,.lef _slow.lib _fast.lib _typical.lib)

# Both tops with the padding expander
# Each top's routed layout stays as it is, and its DEF is copied. Its GDS is
# merged anew, with the padding expander's GDS and abstract in
# place of the base expander's.
# $(1) configuration, $(2) the top's layout folder
define padding_top_rules
$(BUILD)/$(1)/layout/.gds.stamp: $(2)/final.def $(2)/final_layouts.txt $(PADDING_LAYOUT)/final.gds \
		$(PADDING_LAYOUT)/rfe_expander.lef $(call layout_dir,slice)/final.gds $(SCRIPTS)/gds.py eco/padding.mk FORCE
	$$(stamp)
$(BUILD)/$(1)/layout/final.gds: $(BUILD)/$(1)/layout/.gds.stamp
	cp $(2)/final.def $$(@D)/final.def
	sed 's#/build/rfe_expander/layout/#/build/rfe_expander_padding/layout/#g' $(2)/final_layouts.txt \
	  > $$(@D)/final_layouts.txt
	grep -q rfe_expander_padding $$(@D)/final_layouts.txt
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py -rd def=$$(@D)/final.def -rd layouts=$$(@D)/final_layouts.txt \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd empty='fake(ram|regfile)_.*' -rd out=$$@ \
	  > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }
endef
$(eval $(call padding_top_rules,rfe_top_padding,$(call layout_dir,top)))
$(eval $(call padding_top_rules,rfe_top_eco_padding,$(ECO_LAYOUT)))

# The padding tops are timed with the padding expander's views, so they are
# built with them: CI's timing groups of both tops wait on this target.
.PHONY: padding-tops
padding-tops: $(BUILD)/rfe_top_padding/layout/final.gds $(BUILD)/rfe_top_eco_padding/layout/final.gds padding-views

# Hand-off sets with padding: each revision's tops and slices, and the padding
# expander. The tops' GDS are the merged ones above.
HANDOFF_REVISIONS += base-padding eco-padding
padding_expander_files = $(PADDING_LAYOUT)/final.gds $(PADDING_LAYOUT)/final.v $(PADDING_LAYOUT)/final.spef \
	$(addprefix $(PADDING_LAYOUT)/rfe_expander,.lef _slow.lib _fast.lib _typical.lib)
# $(1) set, $(2) revision it takes the top and slices from, $(3) the merged top GDS
define padding_handoff
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp -r $(HANDOFF)/$(2)/rfe_top $(HANDOFF)/$(2)/rfe_slice $(HANDOFF)/$(1)/
	cp $(3) $(HANDOFF)/$(1)/rfe_top/rfe_top.gds
	$(call copy_views,$(PADDING_LAYOUT),expander,$(1))
	cp $(filter constraints/%,$(call handoff_files,expander)) $(HANDOFF)/$(1)/rfe_expander/constraints/
endef
.PHONY: padding-handoff
padding-handoff: $(padding_expander_files) $(BUILD)/rfe_top_padding/layout/final.gds \
		$(BUILD)/rfe_top_eco_padding/layout/final.gds top-handoff eco-handoff
	$(call padding_handoff,base-padding,base,$(BUILD)/rfe_top_padding/layout/final.gds)
	$(call padding_handoff,eco-padding,eco,$(BUILD)/rfe_top_eco_padding/layout/final.gds)
handoff: padding-handoff

# The padding sets against the base layers' own sets of this build
.PHONY: padding-dropin
padding-dropin:
	mkdir -p $(CHECKS)
	@failed=0; \
	for revision in base eco; do \
	  python3 flow/checks/dropin_compare.py $(HANDOFF)/$$revision $(HANDOFF)/$$revision-padding \
	    > $(CHECKS)/dropin_$$revision-padding.log 2>&1; \
	  grep -h '^MISS' $(CHECKS)/dropin_$$revision-padding.log | head -n 20; \
	  echo "$$revision-padding: $$(tail -n 1 $(CHECKS)/dropin_$$revision-padding.log)"; \
	  $(LISTED) $(CHECKS)/dropin_$$revision-padding.log || failed=1; \
	done; \
	exit $$failed

# Sign-off's timing group and whole runs of the padding configurations
PADDING_NAMES := rfe_expander_padding rfe_top_padding rfe_top_eco_padding
.PHONY: $(addprefix timing-,$(PADDING_NAMES))
$(addprefix timing-,$(PADDING_NAMES)): timing-%:
	signoff run signoff/$*.toml --only timing -j $(TIMING_JOBS) --out $(BUILD)/signoff-timing/$*
.PHONY: padding-signoff
padding-signoff: $(addprefix signoff-,$(PADDING_NAMES))

# The project's checks of the padding sets: flat timing of both tops with the
# padding expander, scan shift through its chains, and the IR sum
.PHONY: padding-checks padding-flat padding-scan padding-ir-sum
PADDING_FLAT_RUNS := $(foreach set,base eco,$(addprefix $(set)-,$(FLAT_RUNS)))
padding-flat: $(addprefix padding-flat-,$(PADDING_FLAT_RUNS))
$(addprefix padding-flat-,$(PADDING_FLAT_RUNS)): padding-flat-%: $(PADDING_LAYOUT)/final.spef
	mkdir -p $(CHECKS)
	set -- $(subst -, ,$*); \
	env LEVEL=top THREADS=4 FLAT_MODE=$$2 FLAT_CORNER=$$3 FLAT_REVISION=$$1_padding FLAT_EXPANDER_DIR=$(PADDING_LAYOUT) \
	  $$(if [ $$1 = eco ]; then echo FLAT_TOP_DIR=$(ECO_LAYOUT) FLAT_SDC_FUNC=$(ECO_SDC); fi) \
	  $(PNR) -exit flow/checks/flat_timing.tcl > $(CHECKS)/flat-$*-padding.log 2>&1 || true
	grep -h '^MISS\|^ok:\|misses$$' $(CHECKS)/flat-$*-padding.log
	$(LISTED) $(CHECKS)/flat-$*-padding.log
padding-scan: $(PADDING_LAYOUT)/final.v
	$(MAKE) --no-print-directory scan-expander SCAN_BUILD=$(BUILD)/scan-padding SCAN_LAYOUT_expander=$(PADDING_LAYOUT)
padding-ir-sum:
	mkdir -p $(CHECKS)
	@failed=0; \
	for top in rfe_top_padding rfe_top_eco_padding; do \
	  python3 flow/checks/ir_sum.py $(BUILD)/signoff/$$top/report.json $(BUILD)/signoff/rfe_slice/report.json \
	    $(BUILD)/signoff/rfe_expander_padding/report.json > $(CHECKS)/ir_sum_$$top.log 2>&1; \
	  cat $(CHECKS)/ir_sum_$$top.log; \
	  $(LISTED) $(CHECKS)/ir_sum_$$top.log || failed=1; \
	done; \
	exit $$failed
padding-checks: padding-flat padding-scan padding-ir-sum padding-dropin padding-top-unchanged

# Each padding top's layout is its top's, byte for byte. Sign-off's frozen
# check refuses a start whose content is the final layout itself, so it
# cannot show these 0 changes (signoff/pending), and this comparison stands
# in for it. PADDING_TOP_REFERENCE names other tops to compare with, to see
# the check fail.
PADDING_TOP_REFERENCE ?= $(call layout_dir,top)/final.def $(ECO_LAYOUT)/final.def
.PHONY: padding-top-unchanged
padding-top-unchanged: $(BUILD)/rfe_top_padding/layout/final.gds $(BUILD)/rfe_top_eco_padding/layout/final.gds
	mkdir -p $(CHECKS)
	@set -- $(PADDING_TOP_REFERENCE); misses=0; \
	{ for top in rfe_top_padding rfe_top_eco_padding; do \
	    if cmp -s $$1 $(BUILD)/$$top/layout/final.def; then \
	      echo "ok: $$top layout equal to $$1"; \
	    else \
	      echo "MISS padding-top/$$top: its DEF differs from $$1"; misses=$$((misses + 1)); \
	    fi; \
	    shift; \
	  done; echo "padding tops unchanged: $$misses misses"; } > $(CHECKS)/padding_top_unchanged.log 2>&1
	cat $(CHECKS)/padding_top_unchanged.log
	$(LISTED) $(CHECKS)/padding_top_unchanged.log

# Sign-off's function checks on the patched copy: the padding expander, and
# the top with it (the ECO revision's top has the same RTL)
PADDING_FUNCTION_LEVELS := rfe_expander_padding rfe_top_padding
.PHONY: $(addprefix function-,$(PADDING_FUNCTION_LEVELS))
$(addprefix function-,$(PADDING_FUNCTION_LEVELS)): function-%: $(PADDING)/.src
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out $(BUILD)/signoff-function/$*

# Power by group of the padding expander and of the base top with it
.PHONY: padding-power-groups
padding-power-groups:
	@failed=0; \
	python3 flow/checks/power_groups.py $(BUILD)/signoff/rfe_expander_padding/power/instances.tsv \
	  --report $(BUILD)/signoff/rfe_expander_padding/report.json || failed=1; \
	echo; \
	python3 flow/checks/power_groups.py $(BUILD)/signoff/rfe_top_padding/power/instances.tsv \
	  --report $(BUILD)/signoff/rfe_top_padding/report.json --partition rfe_slice=$(BUILD)/signoff/rfe_slice/report.json \
	  --partition rfe_expander=$(BUILD)/signoff/rfe_expander_padding/report.json || failed=1; \
	exit $$failed
