# revision C0
# C0 is made by rounds on B0's routed databases. Each round starts from the
# routed database before it, B0's final one for the first round, timed on the
# parasitics that sign-off extracted from that database, and writes its own
# folder. The last round's database is C0's final one. A0's and B0's files are
# read and never written.
C0_PERIOD_PS := 800.0
C0_BUILD := $(BUILD)/c0
B0_SPEF_tcam_part ?= $(A0_SIGNOFF)/tcam_part.b0/parasitics/CORNER.spef
B0_SPEF_tcam_top ?= $(A0_SIGNOFF)/tcam_top.b0/parasitics/CORNER.spef
C0_EXTRACTED := $(BUILD)/extracted

# Rounds of each level, and each round's settings where they differ from the
# scripts' own (see the round scripts).
C0_ROUNDS_tcam_part := 1
C0_ROUNDS_tcam_top := 1
C0_SETTINGS_tcam_part_1 :=
C0_SETTINGS_tcam_top_1 :=

.PHONY: c0 c0-tcam_part c0-tcam_top
c0: c0-tcam_part c0-tcam_top

previous = $(shell expr $(1) - 1)
c0_start_db = $(if $(filter 1,$(2)),$(B0_BUILD)/$(1)/final/$(1).odb,$(C0_BUILD)/$(1)/round$(call previous,$(2))/final/$(1).odb)
c0_start_spef = $(if $(filter 1,$(2)),$(B0_SPEF_$(1)),$(C0_EXTRACTED)/$(1).c0.round$(call previous,$(2))/parasitics/CORNER.spef)
c0_last = $(C0_BUILD)/$(1)/round$(C0_ROUNDS_$(1))

# sign-off's extraction of a round before the last, for the round after it
# $(1) level, $(2) round, $(3) the configuration's variable for the level
define c0_extracted_rules
$(C0_EXTRACTED)/$(1).c0.round$(2)/done: $(C0_BUILD)/$(1)/round$(2)/final/$(1).odb
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(SIGNOFF) run signoff/$(1).c0.toml -D $(3)=$(C0_BUILD)/$(1)/round$(2) --only parasitics -j $$(SPEF_JOBS) \
	  --out $$(@D) > $$(@D).log 2>&1 || { tail -n 5 $$(@D).log; exit 1; }
	touch $$@
endef

# partition
# $(1) round
define c0_part_round
$(C0_BUILD)/tcam_part/round$(1)/inputs.sha256: FORCE $(if $(filter 1,$(1)),,$(C0_EXTRACTED)/tcam_part.c0.round$(call previous,$(1))/done)
	$$(call stamp,$(call c0_start_db,tcam_part,$(1)) $(call eco_spefs,$(call c0_start_spef,tcam_part,$(1))) \
	  $(BUILD)/tcam_part/final/tcam_part.v eco/tcam_part/c0_round.tcl eco/c0.tcl eco/common.tcl flow/common.tcl \
	  flow/tcam_part/settings.tcl constraints/tcam_part.func.sdc constraints/tcam_part.sdc scripts/merge_gds.py \
	  $$(PNR_HOOKS),$$(C0_PERIOD_PS) $$(THREADS) $$(C0_SETTINGS_tcam_part_$(1)))

$(C0_BUILD)/tcam_part/round$(1)/final/tcam_part.odb: $(C0_BUILD)/tcam_part/round$(1)/inputs.sha256
	@echo "tcam_part C0 round $(1)"
	@cd $$(FLOW_ROOT) && env BUILD_DIR=$$(C0_BUILD)/tcam_part/round$(1) START_DB=$(call c0_start_db,tcam_part,$(1)) \
	  START_SPEF=$(call c0_start_spef,tcam_part,$(1)) A0_NETLIST=$(BUILD)/tcam_part/final/tcam_part.v \
	  SDC_FILE=constraints/tcam_part.func.sdc PIPE_PERIOD_PS=$$(C0_PERIOD_PS) SCAN_FREE=1 $$(C0_SETTINGS_tcam_part_$(1)) \
	  PNR_HOOKS=$$(PNR_HOOKS) PYTHON=$$(PYTHON) $$(PNR) eco/tcam_part/c0_round.tcl \
	  > $(C0_BUILD)/tcam_part/round$(1)/round.log 2>&1 \
	  || { tail -n 30 $(C0_BUILD)/tcam_part/round$(1)/round.log; exit 1; }
endef
$(foreach round,$(shell seq $(C0_ROUNDS_tcam_part)),$(eval $(call c0_part_round,$(round))))
$(foreach round,$(shell seq 1 $(call previous,$(C0_ROUNDS_tcam_part))),$(eval $(call c0_extracted_rules,tcam_part,$(round),part)))

# The last round's database, netlist and GDS are C0's final ones.
$(C0_BUILD)/tcam_part/final/tcam_part.odb: $(call c0_last,tcam_part)/final/tcam_part.odb
	@mkdir -p $(@D)
	cp $(foreach suffix,odb def v gds png spef,$(call c0_last,tcam_part)/final/tcam_part.$(suffix)) $(@D)/

# Its views are written as A0's and B0's are, one session a corner.
c0_part_views := $(C0_BUILD)/tcam_part/final/tcam_part.lef \
  $(foreach corner,slow typical fast,$(C0_BUILD)/tcam_part/views/tcam_part_$(corner).lib)

$(C0_BUILD)/tcam_part/final/tcam_part.lef: $(C0_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(C0_BUILD)/tcam_part CORNER=lef SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(C0_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(C0_BUILD)/tcam_part/final/views_lef.log 2>&1 \
	  || { tail -n 30 $(C0_BUILD)/tcam_part/final/views_lef.log; exit 1; }

$(C0_BUILD)/tcam_part/views/tcam_part_%.lib: $(C0_BUILD)/tcam_part/final/tcam_part.odb flow/tcam_part/views.tcl
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && env BUILD_DIR=$(C0_BUILD)/tcam_part CORNER=$* SDC_FILE=constraints/tcam_part.func.sdc \
	  PIPE_PERIOD_PS=$(C0_PERIOD_PS) $(PNR) flow/tcam_part/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -n 30 $(@D)/views_$*.log; exit 1; }

c0-tcam_part: $(C0_BUILD)/tcam_part/final/tcam_part.odb $(c0_part_views)

# top, on the partition's C0 views
# The round's script empties its stage folders, so its stamp is kept beside
# its log.
define c0_top_round
$(C0_BUILD)/tcam_top/round$(1)/inputs.sha256: FORCE $(c0_part_views) $(C0_BUILD)/tcam_part/final/tcam_part.odb \
  $(if $(filter 1,$(1)),,$(C0_EXTRACTED)/tcam_top.c0.round$(call previous,$(1))/done)
	$$(call stamp,$(call c0_start_db,tcam_top,$(1)) $(call eco_spefs,$(call c0_start_spef,tcam_top,$(1))) \
	  $$(c0_part_views) $$(C0_BUILD)/tcam_part/final/tcam_part.gds $(BUILD)/tcam_top/final/tcam_top.v \
	  eco/tcam_top/c0_round.tcl eco/c0.tcl eco/common.tcl flow/tcam_top/settings.tcl \
	  constraints/tcam_top.func.sdc constraints/tcam_top.sdc scripts/merge_gds.py $$(tcam_top_hooks),$$(C0_PERIOD_PS) $$(TOP_THREADS) $$(C0_SETTINGS_tcam_top_$(1)))

$(C0_BUILD)/tcam_top/round$(1)/final/tcam_top.odb: $(C0_BUILD)/tcam_top/round$(1)/inputs.sha256
	@echo "tcam_top C0 round $(1)"
	@cd $$(FLOW_ROOT) && env TOP_RESULTS=$$(C0_BUILD)/tcam_top/round$(1) START_DB=$(call c0_start_db,tcam_top,$(1)) \
	  START_SPEF=$(call c0_start_spef,tcam_top,$(1)) A0_NETLIST=$(BUILD)/tcam_top/final/tcam_top.v \
	  TOP_SDC=constraints/tcam_top.func.sdc PIPE_PERIOD_PS=$$(C0_PERIOD_PS) \
	  PART_LEF=$$(C0_BUILD)/tcam_part/final/tcam_part.lef PART_LIBS=$$(C0_BUILD)/tcam_part/views/tcam_part_slow.lib \
	  PART_FAST_LIBS=$$(C0_BUILD)/tcam_part/views/tcam_part_fast.lib PART_GDS=$$(C0_BUILD)/tcam_part/final/tcam_part.gds \
	  PNR_HOOKS=$$(tcam_top_hooks) TOP_THREADS=$$(TOP_THREADS) PYTHON=$$(PYTHON) SCAN_FREE=1 $$(C0_SETTINGS_tcam_top_$(1)) \
	  $$(PNR) eco/tcam_top/c0_round.tcl > $(C0_BUILD)/tcam_top/round$(1)/round.log 2>&1 \
	  || { tail -n 30 $(C0_BUILD)/tcam_top/round$(1)/round.log; exit 1; }
endef
$(foreach round,$(shell seq $(C0_ROUNDS_tcam_top)),$(eval $(call c0_top_round,$(round))))
$(foreach round,$(shell seq 1 $(call previous,$(C0_ROUNDS_tcam_top))),$(eval $(call c0_extracted_rules,tcam_top,$(round),top)))

$(C0_BUILD)/tcam_top/final/tcam_top.odb: $(call c0_last,tcam_top)/final/tcam_top.odb
	@mkdir -p $(@D)
	cp $(foreach suffix,odb def v gds png,$(call c0_last,tcam_top)/final/tcam_top.$(suffix)) \
	  $(call c0_last,tcam_top)/eco/tcam_top.spef $(@D)/

c0-tcam_top: $(C0_BUILD)/tcam_top/final/tcam_top.odb
