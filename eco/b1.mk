# revision B1
# B1 is B0 with the partition enable, made by one round a level on B0's
# routed databases, timed on the parasitics that sign-off extracted from
# them. The top's round edits the netlist as the synthesis of B1's RTL asks,
# and both rounds add spare cells. A0's and B0's files are read and never
# written.
B1_PERIOD_PS := 833.3
B1_BUILD := $(BUILD)/b1

.PHONY: b1 b1-tcam_part b1-tcam_top
b1: b1-tcam_part b1-tcam_top

# partition
b1_part_inputs := $(B0_BUILD)/tcam_part/final/tcam_part.odb $(call eco_spefs,$(B0_SPEF_tcam_part)) \
  $(BUILD)/tcam_part/final/tcam_part.v eco/tcam_part/b1_round.tcl eco/spares.tcl eco/c0.tcl eco/common.tcl \
  flow/common.tcl flow/tcam_part/settings.tcl constraints/tcam_part.func.sdc constraints/tcam_part.sdc \
  scripts/merge_gds.py $(PNR_HOOKS)

$(B1_BUILD)/tcam_part/round1/inputs.sha256: FORCE
	$(call stamp,$(b1_part_inputs),$(B1_PERIOD_PS) $(THREADS))

$(B1_BUILD)/tcam_part/final/tcam_part.odb: $(B1_BUILD)/tcam_part/round1/inputs.sha256
	@echo "tcam_part B1 round"
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B1_BUILD)/tcam_part START_DB=$(B0_BUILD)/tcam_part/final/tcam_part.odb \
	  START_SPEF=$(B0_SPEF_tcam_part) A0_NETLIST=$(BUILD)/tcam_part/final/tcam_part.v \
	  SDC_FILE=constraints/tcam_part.func.sdc PIPE_PERIOD_PS=$(B1_PERIOD_PS) SCAN_FREE=1 \
	  PNR_HOOKS=$(PNR_HOOKS) PYTHON=$(PYTHON) $(PNR) eco/tcam_part/b1_round.tcl \
	  > $(B1_BUILD)/tcam_part/round1/round.log 2>&1 \
	  || { tail -n 30 $(B1_BUILD)/tcam_part/round1/round.log; exit 1; }

# Its views are written as A0's are, one session a corner.
b1_part_views := $(B1_BUILD)/tcam_part/final/tcam_part.lef \
  $(foreach corner,slow typical fast,$(B1_BUILD)/tcam_part/views/tcam_part_$(corner).lib)

$(B1_BUILD)/tcam_part/final/tcam_part.lef: $(B1_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B1_BUILD)/tcam_part CORNER=lef SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(B1_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(B1_BUILD)/tcam_part/final/views_lef.log 2>&1 \
	  || { tail -n 30 $(B1_BUILD)/tcam_part/final/views_lef.log; exit 1; }

$(B1_BUILD)/tcam_part/views/tcam_part_%.lib: $(B1_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(B1_BUILD)/tcam_part CORNER=$* SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(B1_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/views_$*.log; exit 1; }

b1-tcam_part: $(B1_BUILD)/tcam_part/final/tcam_part.odb $(b1_part_views)

# top, on the partition's B1 views
# The round's script empties its stage folders, so its stamp is kept in a
# folder of its own.
b1_top_inputs = $(B0_BUILD)/tcam_top/final/tcam_top.odb $(call eco_spefs,$(B0_SPEF_tcam_top)) \
  $(b1_part_views) $(B1_BUILD)/tcam_part/final/tcam_part.gds $(BUILD)/tcam_top/final/tcam_top.v \
  eco/tcam_top/b1_round.tcl eco/spares.tcl eco/c0.tcl eco/common.tcl flow/tcam_top/settings.tcl \
  constraints/tcam_top.func.sdc constraints/tcam_top.sdc scripts/merge_gds.py $(tcam_top_hooks)

$(B1_BUILD)/tcam_top/stamp/inputs.sha256: FORCE $(b1_part_views) $(B1_BUILD)/tcam_part/final/tcam_part.odb
	$(call stamp,$(b1_top_inputs),$(B1_PERIOD_PS) $(TOP_THREADS))

$(B1_BUILD)/tcam_top/final/tcam_top.odb: $(B1_BUILD)/tcam_top/stamp/inputs.sha256
	@echo "tcam_top B1 round"
	@mkdir -p $(B1_BUILD)/tcam_top/logs
	@cd $(FLOW_ROOT) && env TOP_RESULTS=$(B1_BUILD)/tcam_top START_DB=$(B0_BUILD)/tcam_top/final/tcam_top.odb \
	  START_SPEF=$(B0_SPEF_tcam_top) TOP_SDC=constraints/tcam_top.func.sdc PIPE_PERIOD_PS=$(B1_PERIOD_PS) \
	  PART_LEF=$(B1_BUILD)/tcam_part/final/tcam_part.lef PART_LIBS=$(B1_BUILD)/tcam_part/views/tcam_part_slow.lib \
	  PART_FAST_LIBS=$(B1_BUILD)/tcam_part/views/tcam_part_fast.lib PART_GDS=$(B1_BUILD)/tcam_part/final/tcam_part.gds \
	  PNR_HOOKS=$(tcam_top_hooks) TOP_THREADS=$(TOP_THREADS) PYTHON=$(PYTHON) SCAN_FREE=1 \
	  $(PNR) eco/tcam_top/b1_round.tcl > $(B1_BUILD)/tcam_top/logs/round.log 2>&1 \
	  || { tail -n 30 $(B1_BUILD)/tcam_top/logs/round.log; exit 1; }

# The top's sign-off and equivalence read the synthesis of B1's RTL too.
b1-tcam_top: $(B1_BUILD)/tcam_top/final/tcam_top.odb $(BUILD)/b1/tcam_top/synth/tcam_top.v
