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
# gates; expander_padding.tcl connects it, route_scratch.tcl routes the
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
		eco/route_scratch.tcl eco/splice_routes.py eco/expander_padding_finish.tcl $(call level_common,expander) FORCE
	$(stamp)
$(PADDING_LAYOUT)/7_final.odb: $(PADDING_LAYOUT)/.eco.stamp
	$(PADDING_SESSION) $(PNR) -exit eco/expander_padding.tcl > $(@D)/eco_connect.log 2>&1 \
	  || { tail -n 20 $(@D)/eco_connect.log; exit 1; }
	grep '^padding:' $(@D)/eco_connect.log
	$(PADDING_SESSION) $(PNR) -exit eco/route_scratch.tcl > $(@D)/route_scratch.log 2>&1 \
	  || { tail -n 20 $(@D)/route_scratch.log; exit 1; }
	grep '^scratch:\|Number of violations' $(@D)/route_scratch.log | tail -n 2
	python3 eco/splice_routes.py $(@D)/eco_connect.def $(@D)/scratch_routed.def $(@D)/touched_nets.txt $(@D)/final.def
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
