# Layout of the three levels, one stage a script
#
# Each stage writes a database that the next one reads. A stage runs again
# only when the content of one of its inputs has changed: its stamp file
# holds the inputs' hashes and is rewritten only when they differ.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The place-and-route tool comes from tools/tools.mk.
PNR ?= openroad
OPENROAD ?= openroad
TCLSH ?= tclsh
KLAYOUT ?= klayout
# Results repeat exactly only at one thread count. The signed-off layouts of
# run 016 were built with 6, and the two partitions run side by side.
FLOW_THREADS ?= 6

FLOW_LEVELS := slice expander top
FLOW_PARTITIONS := slice expander
SCRIPTS := $(FLOW_DIR)/scripts

layout_dir = $(BUILD)/rfe_$(1)/layout
level_netlist = $(BUILD)/rfe_$(1)/synth/1_synth.v
level_constraints = constraints/rfe_$(1).func.sdc constraints/rfe_common.sdc \
	$(if $(filter top,$(1)),constraints/rfe_top_crossings.sdc)
level_common = $(SCRIPTS)/common.tcl $(FLOW_DIR)/outline.tcl $(FLOW_DIR)/$(1)/settings.tcl rtl/common/rfe_pkg.sv \
	$(call level_constraints,$(1)) $(PNR_HOOKS)
partition_views = $(foreach part,$(FLOW_PARTITIONS),$(addprefix $(call layout_dir,$(part))/rfe_$(part),.lef _slow.lib _fast.lib _typical.lib))

.PHONY: FORCE
FORCE:

# Stamp of a stage's inputs
# The new list has a name of its own for each process, because steps that
# run side by side may check the same stamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$$$$$; if cmp -s $@.$$$$$$$$ $@; then rm $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; fi
endef

# One session of the tool: $(1) level, $(2) script, $(3) log name, $(4) variables
define session
	LEVEL=$(1) THREADS=$(FLOW_THREADS) $(4) $(PNR) -exit $(SCRIPTS)/$(2).tcl > $(@D)/$(3).log 2>&1 \
	  || { tail -n 20 $(@D)/$(3).log; exit 1; }
endef

define level_rules
$(call layout_dir,$(1))/.measure.stamp: $(call level_netlist,$(1)) $(SCRIPTS)/measure.tcl $(SCRIPTS)/scan.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/area.tcl: $(call layout_dir,$(1))/.measure.stamp
	$$(call session,$(1),measure,measure)

# A partition's area measure is made with its floorplan, because the
# floorplan check and its sign-off fault read it.
$(call layout_dir,$(1))/.floorplan.stamp: $(call level_netlist,$(1)) $(SCRIPTS)/floorplan.tcl \
		$(SCRIPTS)/place_helpers.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pins.tcl $(call level_common,$(1)) \
		$(if $(filter top,$(1)),$(partition_views),$(call layout_dir,$(1))/area.tcl) FORCE
	$$(stamp)
$(call layout_dir,$(1))/1_floorplan.odb: $(call layout_dir,$(1))/.floorplan.stamp
	$$(call session,$(1),floorplan,1_floorplan)

$(call layout_dir,$(1))/.scan_swap.stamp: $(call layout_dir,$(1))/1_floorplan.odb $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/scan.tcl \
		$(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/2_scan_swap.odb: $(call layout_dir,$(1))/.scan_swap.stamp
	$$(call session,$(1),scan_swap,2_scan_swap)

$(call layout_dir,$(1))/.pdn.stamp: $(call layout_dir,$(1))/2_scan_swap.odb $(SCRIPTS)/pdn.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/3_pdn.odb: $(call layout_dir,$(1))/.pdn.stamp
	$$(call session,$(1),pdn,3_pdn)

$(call layout_dir,$(1))/.place.stamp: $(call layout_dir,$(1))/3_pdn.odb $(SCRIPTS)/place.tcl $(SCRIPTS)/scan.tcl \
		$(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/4_place.odb: $(call layout_dir,$(1))/.place.stamp
	$$(call session,$(1),place,4_place)
$(call layout_dir,$(1))/4_place.def: $(call layout_dir,$(1))/4_place.odb
	@test -f $$@

$(call layout_dir,$(1))/.cts.stamp: $(call layout_dir,$(1))/4_place.odb $(SCRIPTS)/cts.tcl $(call level_common,$(1)) \
		$(if $(filter top,$(1)),$(partition_views)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/5_1_cts.odb: $(call layout_dir,$(1))/.cts.stamp
	$$(call session,$(1),cts,5_1_cts)

$(call layout_dir,$(1))/.cts_shift.stamp: $(call layout_dir,$(1))/5_1_cts.odb $(SCRIPTS)/cts_shift.tcl $(SCRIPTS)/spares.tcl \
		constraints/rfe_$(1).shift.sdc $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/5_cts.odb: $(call layout_dir,$(1))/.cts_shift.stamp
	$$(call session,$(1),cts_shift,5_2_cts_shift)

$(call layout_dir,$(1))/.route.stamp: $(call layout_dir,$(1))/5_cts.odb $(SCRIPTS)/route.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/6_route.odb: $(call layout_dir,$(1))/.route.stamp
	$$(call session,$(1),route,6_route)

$(call layout_dir,$(1))/.vt_swap.stamp: $(call layout_dir,$(1))/6_route.odb $(SCRIPTS)/vt_swap.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/6_3_vt_swap.odb: $(call layout_dir,$(1))/.vt_swap.stamp
	$$(call session,$(1),vt_swap,6_3_vt_swap)

$(call layout_dir,$(1))/.finish.stamp: $(call layout_dir,$(1))/6_3_vt_swap.odb $(SCRIPTS)/finish.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/7_final.odb: $(call layout_dir,$(1))/.finish.stamp
	$$(call session,$(1),finish,7_final)
$(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.v: $(call layout_dir,$(1))/7_final.odb
	@test -f $$@

# GDS merge, with the partitions' own GDS at the top
$(call layout_dir,$(1))/.gds.stamp: $(call layout_dir,$(1))/final.def $(SCRIPTS)/gds.py \
		$(if $(filter top,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(call layout_dir,$(part))/final.gds)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/final.gds: $(call layout_dir,$(1))/.gds.stamp
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py -rd def=$(call layout_dir,$(1))/final.def \
	  -rd layouts=$(call layout_dir,$(1))/final_layouts.txt -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd empty='fake(ram|regfile)_.*' -rd out=$$@ > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }

$(call layout_dir,$(1))/.check.stamp: $(call layout_dir,$(1))/4_place.def $(FLOW_DIR)/check_floorplan.tcl \
		$(FLOW_DIR)/outline.tcl $(FLOW_DIR)/$(1)/settings.tcl $(if $(filter top,$(1)),,$(call layout_dir,$(1))/area.tcl) FORCE
	$$(stamp)
$(call layout_dir,$(1))/check_floorplan.txt: $(call layout_dir,$(1))/.check.stamp
	LEVEL=$(1) CHECK_DEF=$(call layout_dir,$(1))/4_place.def $(OPENROAD) -exit $(FLOW_DIR)/check_floorplan.tcl \
	  > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	mv $$@.new $$@

.PHONY: $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-finish $(1)-gds $(1)-check $(1)-early
$(1)-floorplan: $(call layout_dir,$(1))/1_floorplan.odb
$(1)-scan: $(call layout_dir,$(1))/2_scan_swap.odb
$(1)-pdn: $(call layout_dir,$(1))/3_pdn.odb
$(1)-place: $(call layout_dir,$(1))/4_place.odb
$(1)-cts: $(call layout_dir,$(1))/5_cts.odb
$(1)-route: $(call layout_dir,$(1))/6_route.odb
$(1)-finish: $(call layout_dir,$(1))/7_final.odb
$(1)-gds: $(call layout_dir,$(1))/final.gds
$(1)-check: $(call layout_dir,$(1))/check_floorplan.txt
	@tail -n 1 $$<
$(1)-early: $(call layout_dir,$(1))/4_place.def
	signoff run signoff/rfe_$(1).toml --early $$<
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Abstract and timing views of each level, one session a corner. The top uses
# the partitions' views, and every level's views go to the chip team.
define view_rules
$(call layout_dir,$(1))/.views.stamp: $(call layout_dir,$(1))/7_final.odb $(SCRIPTS)/views.tcl $(call level_common,$(1)) FORCE
	$$(stamp)
$(call layout_dir,$(1))/rfe_$(1).lef: $(call layout_dir,$(1))/.views.stamp
	$$(call session,$(1),views,views_abstract,VIEW_STAGE=7_final VIEW_CORNER=abstract)
$(call layout_dir,$(1))/rfe_$(1)_slow.lib: $(call layout_dir,$(1))/.views.stamp
	$$(call session,$(1),views,views_slow,VIEW_STAGE=7_final VIEW_CORNER=slow)
$(call layout_dir,$(1))/rfe_$(1)_fast.lib: $(call layout_dir,$(1))/.views.stamp
	$$(call session,$(1),views,views_fast,VIEW_STAGE=7_final VIEW_CORNER=fast)
$(call layout_dir,$(1))/rfe_$(1)_typical.lib: $(call layout_dir,$(1))/.views.stamp
	$$(call session,$(1),views,views_typical,VIEW_STAGE=7_final VIEW_CORNER=typical)
.PHONY: $(1)-views
$(1)-views: $(addprefix $(call layout_dir,$(1))/rfe_$(1),.lef _slow.lib _fast.lib _typical.lib)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call view_rules,$(level))))

# Picture of the placed top
$(BUILD)/rfe_top/layout/top_place.png: $(BUILD)/rfe_top/layout/4_place.def $(SCRIPTS)/image.tcl $(partition_views)
	LEVEL=top IMAGE_DEF=$< IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(SCRIPTS)/image.tcl \
	  > $(@D)/image.log 2>&1 || { tail -n 20 $(@D)/image.log; exit 1; }

.PHONY: layout-place layout-route layout-gds layout-check layout-image
layout-place: $(addsuffix -place,$(FLOW_LEVELS))
layout-route: $(addsuffix -route,$(FLOW_LEVELS))
layout-gds: $(addsuffix -gds,$(FLOW_LEVELS))
layout-check: $(addsuffix -check,$(FLOW_LEVELS))
layout-image: $(BUILD)/rfe_top/layout/top_place.png

# Hand-off views of every level: GDS, LEF, Liberty at three corners, netlist,
# SPEF and the constraints of both modes. Each revision gets a folder of its
# own under build/handoff/ with one SHA256SUMS list.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := base
handoff_files = $(call layout_dir,$(1))/final.gds $(call layout_dir,$(1))/final.v $(call layout_dir,$(1))/final.spef \
	$(addprefix $(call layout_dir,$(1))/rfe_$(1),.lef _slow.lib _fast.lib _typical.lib) \
	constraints/rfe_$(1).func.sdc constraints/rfe_$(1).shift.sdc constraints/rfe_common.sdc \
	$(if $(filter top,$(1)),constraints/rfe_top_crossings.sdc)

# copy_views LAYOUT_DIR, LEVEL, REVISION
copy_views = rm -rf $(HANDOFF)/$(3)/rfe_$(2) && mkdir -p $(HANDOFF)/$(3)/rfe_$(2)/constraints && \
	cp $(1)/final.gds $(HANDOFF)/$(3)/rfe_$(2)/rfe_$(2).gds && \
	cp $(1)/final.v $(HANDOFF)/$(3)/rfe_$(2)/rfe_$(2).v && \
	cp $(1)/final.spef $(HANDOFF)/$(3)/rfe_$(2)/rfe_$(2).spef && \
	cp $(addprefix $(1)/rfe_$(2),.lef _slow.lib _fast.lib _typical.lib) $(HANDOFF)/$(3)/rfe_$(2)/

define handoff_rules
.PHONY: $(1)-handoff
$(1)-handoff: $(call handoff_files,$(1))
	$(call copy_views,$(call layout_dir,$(1)),$(1),base)
	cp $(filter constraints/%,$(call handoff_files,$(1))) $(HANDOFF)/base/rfe_$(1)/constraints/
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(addsuffix -handoff,$(FLOW_LEVELS))
	for revision in $(HANDOFF_REVISIONS); do \
	  (cd $(HANDOFF)/$$revision && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS) || exit 1; \
	  echo "handoff: $$revision, $$(wc -l < $(HANDOFF)/$$revision/SHA256SUMS) files"; \
	done
