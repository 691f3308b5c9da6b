# revision B0
# Each round starts from the routed database before it, timed on the
# parasitics that sign-off extracted from that database. A0's files are read
# and never written.
B0_PERIOD_PS := 833.3
B0_BUILD := $(BUILD)/b0
A0_SIGNOFF ?= $(BUILD)/signoff
A0_SPEF_tcam_part ?= $(A0_SIGNOFF)/tcam_part/parasitics/CORNER.spef
A0_SPEF_tcam_top ?= $(A0_SIGNOFF)/tcam_top/parasitics/CORNER.spef
eco_spefs = $(foreach corner,SS FF,$(subst CORNER,$(corner),$(1)))

.PHONY: b0 b0-tcam_part b0-tcam_top
b0: b0-tcam_part b0-tcam_top

# partition
b0_part_round1_inputs := $(BUILD)/tcam_part/final/tcam_part.odb $(call eco_spefs,$(A0_SPEF_tcam_part)) \
  eco/tcam_part/round1.tcl eco/common.tcl flow/common.tcl flow/tcam_part/settings.tcl \
  constraints/tcam_part.func.sdc constraints/tcam_part.sdc scripts/merge_gds.py $(PNR_HOOKS)

$(B0_BUILD)/tcam_part/round1/inputs.sha256: FORCE
	$(call stamp,$(b0_part_round1_inputs),$(B0_PERIOD_PS) $(THREADS) scan free)

$(B0_BUILD)/tcam_part/final/tcam_part.odb: $(B0_BUILD)/tcam_part/round1/inputs.sha256
	@echo "tcam_part B0 round 1"
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B0_BUILD)/tcam_part START_DB=$(BUILD)/tcam_part/final/tcam_part.odb \
	  START_SPEF=$(A0_SPEF_tcam_part) SDC_FILE=constraints/tcam_part.func.sdc PIPE_PERIOD_PS=$(B0_PERIOD_PS) SCAN_FREE=1 \
	  PNR_HOOKS=$(PNR_HOOKS) PYTHON=$(PYTHON) $(PNR) eco/tcam_part/round1.tcl \
	  > $(B0_BUILD)/tcam_part/round1/round1.log 2>&1 \
	  || { tail -n 30 $(B0_BUILD)/tcam_part/round1/round1.log; exit 1; }

# Its views are written as A0's are, one session a corner.
b0_part_views := $(B0_BUILD)/tcam_part/final/tcam_part.lef \
  $(foreach corner,slow typical fast,$(B0_BUILD)/tcam_part/views/tcam_part_$(corner).lib)

$(B0_BUILD)/tcam_part/final/tcam_part.lef: $(B0_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B0_BUILD)/tcam_part CORNER=lef SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(B0_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(B0_BUILD)/tcam_part/final/views_lef.log 2>&1 \
	  || { tail -n 30 $(B0_BUILD)/tcam_part/final/views_lef.log; exit 1; }

$(B0_BUILD)/tcam_part/views/tcam_part_%.lib: $(B0_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B0_BUILD)/tcam_part CORNER=$* SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(B0_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/views_$*.log; exit 1; }

b0-tcam_part: $(B0_BUILD)/tcam_part/final/tcam_part.odb $(b0_part_views)

# top, on the partition's B0 views
b0_top_round1_inputs := $(BUILD)/tcam_top/final/tcam_top.odb $(call eco_spefs,$(A0_SPEF_tcam_top)) \
  $(b0_part_views) $(B0_BUILD)/tcam_part/final/tcam_part.gds \
  eco/tcam_top/round1.tcl eco/common.tcl flow/tcam_top/settings.tcl \
  constraints/tcam_top.func.sdc constraints/tcam_top.sdc scripts/merge_gds.py $(tcam_top_hooks)

$(B0_BUILD)/tcam_top/round1/inputs.sha256: FORCE
	$(call stamp,$(b0_top_round1_inputs),$(B0_PERIOD_PS) $(TOP_THREADS))

$(B0_BUILD)/tcam_top/final/tcam_top.odb: $(B0_BUILD)/tcam_top/round1/inputs.sha256
	@echo "tcam_top B0 round 1"
	@mkdir -p $(B0_BUILD)/tcam_top/logs
	@cd $(FLOW_ROOT) && env TOP_RESULTS=$(B0_BUILD)/tcam_top START_DB=$(BUILD)/tcam_top/final/tcam_top.odb \
	  START_SPEF=$(A0_SPEF_tcam_top) TOP_SDC=constraints/tcam_top.func.sdc PIPE_PERIOD_PS=$(B0_PERIOD_PS) \
	  PART_LEF=$(B0_BUILD)/tcam_part/final/tcam_part.lef PART_LIBS=$(B0_BUILD)/tcam_part/views/tcam_part_slow.lib \
	  PART_FAST_LIBS=$(B0_BUILD)/tcam_part/views/tcam_part_fast.lib PART_GDS=$(B0_BUILD)/tcam_part/final/tcam_part.gds \
	  PNR_HOOKS=$(tcam_top_hooks) TOP_THREADS=$(TOP_THREADS) PYTHON=$(PYTHON) SCAN_FREE=1 \
	  $(PNR) eco/tcam_top/round1.tcl > $(B0_BUILD)/tcam_top/logs/round1.log 2>&1 \
	  || { tail -n 30 $(B0_BUILD)/tcam_top/logs/round1.log; exit 1; }

b0-tcam_top: $(B0_BUILD)/tcam_top/final/tcam_top.odb
