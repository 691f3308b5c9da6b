# urmston-tcam block build
BUILD   ?= build
THREADS ?= 8
LEVELS  := tcam_part tcam_top
SIGNOFF ?= signoff
PYTHON  ?= python3
# revisions that make signoff and make handoff build
REVISIONS ?= a0 b0 c0 b1

.PHONY: all ci ci-function ci-flow ci-early ci-bad signoff clean picture
all: place

# parasitics for the rounds
# Later makes in a build that make signoff made read the same extraction, or
# the rounds are made again and rewrite databases that sign-off may be reading.
A0_SIGNOFF ?= $(if $(wildcard $(BUILD)/extracted/tcam_part/done),$(BUILD)/extracted,$(BUILD)/signoff)

# one make at a time in a build folder
# A second make in the same folder stops here, so that it can't rewrite a
# database or GDS under a running sign-off. Makes that this one starts share
# its lock.
ifeq ($(MAKELEVEL),0)
MAKE_PID := $(shell echo $$PPID)
BUILD_LOCK := $(shell mkdir -p $(BUILD) && scripts/build_lock.sh $(BUILD)/.make.lock $(MAKE_PID))
ifneq ($(BUILD_LOCK),ok)
$(error $(BUILD) is in use by make process $(BUILD_LOCK); wait for it to end or give another BUILD)
endif
endif

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/c0.mk
include eco/b1.mk
include flow/drop.mk
include flow/handoff.mk

# continuous integration
# Function checks of both levels with coverage and mutants, B1's bench and
# the mutants of its logic, the partition through global placement with its
# equivalence and floorplan checks, the early constraint checks of every
# level, the reach of each revision's own checks under make signoff, and the
# bad cases of the project's own checks.
ci: ci-function ci-flow ci-early ci-bad own-check-reach

ci-function:
	$(SIGNOFF) run signoff/tcam_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tcam_top.function
	$(SIGNOFF) run signoff/tcam_part.toml --only lock,design --out $(BUILD)/ci/tcam_part.function
	$(SIGNOFF) run signoff/tcam_top.b1.toml --only lock,design,bench --out $(BUILD)/ci/tcam_top.b1.function
	$(MAKE) b1-mutants

ci-flow: tcam_part-place equiv-tcam_part tcam_part-check tcam_part-check-bad

ci-early: tcam_part-place synth-tcam_top
	$(SIGNOFF) run signoff/tcam_part.toml --early $(BUILD)/tcam_part/place/tcam_part.def
	$(SIGNOFF) run signoff/tcam_top.toml --early $(BUILD)/tcam_top/synth/tcam_top.v

# Each check must fail its own bad case. These need no layout and take seconds.
ci-bad: scan-shift-bad flat-timing-bad scan-link-hold-bad check-targets-bad xprop-bad xprop-b1-bad check-b0-layout-bad survivor-proof-bad \
  own-check-reach-bad

# sign-off
# flow/signoff.mk runs the sign-off command on both levels of A0, B0 and C0
# and the project's own checks on each revision, side by side where the
# order allows. A run either writes its figures to the record (--record) or,
# as a release, compares them with it and lets nothing stay open (--release).
# The two can't be combined, so a revision is released once its record is
# committed.
A0_SIGNOFF_MODE ?= --record
B0_SIGNOFF_MODE ?= --record

# own checks of the ECO revisions, on sign-off's netlists and parasitics
# $(call eco_checks,REVISION,PERIOD_PS)
eco_checks = SIGNOFF_OUT=$(BUILD)/signoff CHECKS_DIR=$(BUILD)/checks_$(1) FLAT_PERIOD_PS=$(2) ECO_REVISION=$(1) \
  FINAL_NETLIST_tcam_part=$(BUILD)/signoff/tcam_part.$(1)/layout/final.v \
  FINAL_NETLIST_tcam_top=$(BUILD)/signoff/tcam_top.$(1)/layout/final.v \
  FINAL_SPEF_tcam_part=$(BUILD)/signoff/tcam_part.$(1)/parasitics/CORNER.spef \
  FINAL_SPEF_tcam_top=$(BUILD)/signoff/tcam_top.$(1)/parasitics/CORNER.spef \
  FINAL_DEF_tcam_part=$(BUILD)/$(1)/tcam_part/final/tcam_part.def \
  FINAL_DEF_tcam_top=$(BUILD)/$(1)/tcam_top/final/tcam_top.def
B0_CHECKS = $(call eco_checks,b0,$(B0_PERIOD_PS))
C0_CHECKS = $(call eco_checks,c0,$(C0_PERIOD_PS))
B1_CHECKS = $(call eco_checks,b1,$(B1_PERIOD_PS))
include flow/signoff.mk

signoff:
	rm -rf $(SIGNOFF_STATUS)
	-$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-runs SIGNOFF_SCHEDULE=1 A0_SIGNOFF=$(EXTRACTED)
	@status=0; for step in $(SIGNOFF_CONFIGS) $(REVISIONS:%=own-%); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "$$step: $$result"; [ "$$result" = 0 ] || status=1; done; exit $$status

clean:
	rm -rf $(BUILD)/*

# floorplan picture
# The README's picture, drawn from the final DEFs by the open viewer's Python
# module.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
picture: $(BUILD)/picture/floorplan.png
$(BUILD)/picture/floorplan.png: $(BUILD)/tcam_top/final/tcam_top.def $(BUILD)/tcam_part/final/tcam_part.def \
  $(FLOW_ROOT)/scripts/floorplan_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) $(FLOW_ROOT)/scripts/floorplan_picture.py --top-def $(BUILD)/tcam_top/final/tcam_top.def \
	  --part-def $(BUILD)/tcam_part/final/tcam_part.def --lef-dir $(KIT_DIR)/lef --png $@
