# sign-off of every revision
# A0 is built to GDS, B0's rounds start from A0's routed databases and C0's
# from B0's, each timed on the parasitics that sign-off extracts from the
# database before. That extraction is run alone (--only parasitics) as soon
# as its database is written, so that the rounds need not wait for the whole
# runs. The whole runs then go two at a time, each on SIGNOFF_JOBS cores: the
# partitions one after another, and the tops one after another, each after
# its own partition. Four whole runs side by side took more than the
# machine's 48 GB, and the kernel stopped two of them. Each run and each
# revision's own checks leave a status file, and every step runs even when
# an earlier one fails, so that one run lists every miss.
SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 4
SPEF_JOBS ?= 2
EXTRACTED := $(BUILD)/extracted
C0_SIGNOFF_MODE ?= --record
B1_SIGNOFF_MODE ?= --record
signoff_mode_a0 = $(A0_SIGNOFF_MODE)
signoff_mode_b0 = $(B0_SIGNOFF_MODE)
signoff_mode_c0 = $(C0_SIGNOFF_MODE)
signoff_mode_b1 = $(B1_SIGNOFF_MODE)

# REVISIONS picks the revisions that are signed off. Each is built with those
# that it starts from, A0 always.
signoff_configs_a0 := tcam_part tcam_top
signoff_configs_b0 := tcam_part.b0 tcam_top.b0
signoff_configs_c0 := tcam_part.c0 tcam_top.c0
signoff_configs_b1 := tcam_part.b1 tcam_top.b1
SIGNOFF_CONFIGS := $(foreach revision,$(REVISIONS),$(signoff_configs_$(revision)))
# a run that waits for another, where that one is signed off too
after_run = $(if $(filter $(1),$(SIGNOFF_CONFIGS)),$(SIGNOFF_STATUS)/$(1).status)

.PHONY: signoff-runs $(foreach revision,a0 b0 c0 b1,own-$(revision))
signoff-runs: $(SIGNOFF_CONFIGS:%=$(SIGNOFF_STATUS)/%.status) $(REVISIONS:%=$(SIGNOFF_STATUS)/own-%.status)

# sign-off's extraction alone
# $(1) configuration, $(2) what builds its database, $(3) the files it reads
# Each run dates its SPEF, so a run at every make would redo every round that
# reads it. The run is redone only when the files that it reads change.
define extracted_rules
$(EXTRACTED)/$(1).inputs.sha256: FORCE | $(2)
	$$(call stamp,$(3) signoff/$(1).toml)

$(EXTRACTED)/$(1)/done: $(EXTRACTED)/$(1).inputs.sha256
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics -j $$(SPEF_JOBS) --out $$(@D) > $$(@D).log 2>&1 \
	  || { tail -n 5 $$(@D).log; exit 1; }
	touch $$@
endef
extracted_part_files = $(addprefix $(1)/tcam_part/final/tcam_part.,def gds) signoff/tcam_part.limits.toml
extracted_top_files = $(addprefix $(1)/tcam_top/final/tcam_top.,def gds) $(1)/tcam_part/final/tcam_part.lef \
  signoff/tcam_top.limits.toml signoff/tcam_top.power.toml
$(eval $(call extracted_rules,tcam_part,tcam_part,$(call extracted_part_files,$(BUILD))))
$(eval $(call extracted_rules,tcam_top,tcam_top,$(call extracted_top_files,$(BUILD))))
$(eval $(call extracted_rules,tcam_part.b0,b0-tcam_part,$(call extracted_part_files,$(B0_BUILD))))
$(eval $(call extracted_rules,tcam_top.b0,b0-tcam_top,$(call extracted_top_files,$(B0_BUILD))))

# The rounds read that extraction, and start once it is written.
$(B0_BUILD)/tcam_part/round1/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_part/done)
$(B0_BUILD)/tcam_top/round1/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_top/done)
$(C0_BUILD)/tcam_part/round1/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_part.b0/done)
$(C0_BUILD)/tcam_top/round1/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_top.b0/done)
$(B1_BUILD)/tcam_part/round1/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_part.b0/done)
$(B1_BUILD)/tcam_top/stamp/inputs.sha256: $(if $(SIGNOFF_SCHEDULE),$(EXTRACTED)/tcam_top.b0/done)

# A top's round is timed on its partition's views of the same revision.
$(B0_BUILD)/tcam_top/round1/inputs.sha256: $(b0_part_views) $(B0_BUILD)/tcam_part/final/tcam_part.odb

# whole runs
# $(1) configuration, $(2) revision, $(3) what the run needs
define signoff_run_rules
$(SIGNOFF_STATUS)/$(1).status: $(3)
	@mkdir -p $$(@D)
	@echo "sign-off $(1)"
	@$$(SIGNOFF) run signoff/$(1).toml $$(signoff_mode_$(2)) -j $$(SIGNOFF_JOBS) > $$(@D)/$(1).log 2>&1; \
	  echo $$$$? > $$@; tail -n 1 $$(@D)/$(1).log
endef
$(eval $(call signoff_run_rules,tcam_part,a0,tcam_part))
$(eval $(call signoff_run_rules,tcam_top,a0,tcam_top $(HANDOFF)/a0/pin_order.rst $(SIGNOFF_STATUS)/tcam_part.status))
$(eval $(call signoff_run_rules,tcam_part.b0,b0,b0-tcam_part | $(call after_run,tcam_part)))
$(eval $(call signoff_run_rules,tcam_top.b0,b0,b0-tcam_top $(SIGNOFF_STATUS)/tcam_part.b0.status | $(call after_run,tcam_top)))
$(eval $(call signoff_run_rules,tcam_part.c0,c0,c0-tcam_part | $(call after_run,tcam_part.b0)))
$(eval $(call signoff_run_rules,tcam_top.c0,c0,c0-tcam_top $(SIGNOFF_STATUS)/tcam_part.c0.status | $(call after_run,tcam_top.b0)))
$(eval $(call signoff_run_rules,tcam_part.b1,b1,b1-tcam_part | $(call after_run,tcam_part.c0) $(call after_run,tcam_part.b0)))
$(eval $(call signoff_run_rules,tcam_top.b1,b1,b1-tcam_top $(HANDOFF)/b1/pin_order.rst $(SIGNOFF_STATUS)/tcam_part.b1.status \
  | $(call after_run,tcam_top.c0) $(call after_run,tcam_top.b0)))

# own checks of each revision, on sign-off's netlists and parasitics
# A revision's checks run one at a time, since each flat timing session holds
# the whole block beside the whole runs. They run without the schedule, so
# that no prerequisite of a check reaches back through an extraction to the
# rounds and layouts of earlier revisions, which other runs may be reading.
# $(1) revision, $(2) the runs they read, $(3) targets and settings
define own_check_rules
$(SIGNOFF_STATUS)/own-$(1).status: $(2)
	@mkdir -p $$(@D)
	@echo "own checks $(1)"
	@$$(MAKE) -j1 -k $(3) SIGNOFF_SCHEDULE= > $$(@D)/own-$(1).log 2>&1; echo $$$$? > $$@; tail -n 1 $$(@D)/own-$(1).log
endef
$(eval $(call own_check_rules,a0,$(SIGNOFF_STATUS)/tcam_part.status $(SIGNOFF_STATUS)/tcam_top.status,\
  signoff-own xprop))
$(eval $(call own_check_rules,b0,$(SIGNOFF_STATUS)/tcam_part.b0.status $(SIGNOFF_STATUS)/tcam_top.b0.status,\
  eqcheck-b0 eqcheck-b0-bad scan-shift flat-timing scan-link-hold check-targets check-eco-layout $$(B0_CHECKS)))
$(eval $(call own_check_rules,c0,$(SIGNOFF_STATUS)/tcam_part.c0.status $(SIGNOFF_STATUS)/tcam_top.c0.status,\
  eqcheck-c0 eqcheck-c0-bad scan-shift flat-timing scan-link-hold check-targets check-eco-layout c0-drop $$(C0_CHECKS)))
$(eval $(call own_check_rules,b1,$(SIGNOFF_STATUS)/tcam_part.b1.status $(SIGNOFF_STATUS)/tcam_top.b1.status,\
  eqcheck-b1 eqcheck-b1-bad xprop-b1 xprop-b1-bad scan-shift scan-shift-bad flat-timing scan-link-hold check-targets check-eco-layout \
  $$(B1_CHECKS)))

# reach of the own checks
# A dry run of make signoff in an empty folder lists every target that each
# revision's own-check step can remake. None may be a synthesis, layout
# stage, extraction, round or sign-off run of another revision, whose whole
# runs may be reading those files at the time.
REACH_DIR ?= $(BUILD)/reach
.PHONY: own-check-reach own-check-reach-bad
own-check-reach:
	@rm -rf $(REACH_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/own_check_reach.py --root $(FLOW_ROOT) --build $(abspath $(REACH_DIR)) \
	  --threads $(THREADS) --revisions $(REVISIONS)

own-check-reach-bad:
	@rm -rf $(REACH_DIR)_bad
	@if $(PYTHON) $(FLOW_ROOT)/scripts/own_check_reach.py --root $(FLOW_ROOT)/tests/cases/own_check_reach \
	  --build $(abspath $(REACH_DIR)_bad) --revisions c0 > $(abspath $(REACH_DIR)_bad).log; then \
	  cat $(abspath $(REACH_DIR)_bad).log; echo "the reach check passed a step that reaches A0's synthesis"; exit 1; fi
	@grep -q '^FAIL own-c0: reaches a0 synthesis' $(abspath $(REACH_DIR)_bad).log \
	  || { cat $(abspath $(REACH_DIR)_bad).log; echo "the reach check failed without naming A0's synthesis"; exit 1; }
	@grep '^FAIL' $(abspath $(REACH_DIR)_bad).log
	@echo "the reach check failed the bad case, as it must"
