# urmston-tcam block build
BUILD   ?= build
THREADS ?= 8
LEVELS  := tcam_part tcam_top
SIGNOFF ?= signoff
PYTHON  ?= python3

.PHONY: all ci ci-function ci-flow ci-early ci-bad signoff clean picture
all: place

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include flow/handoff.mk

# continuous integration
# Function checks of both levels with coverage and mutants, the partition
# through global placement with its equivalence and floorplan checks, the
# early constraint checks of every level, and the bad cases of the project's
# own checks.
ci: ci-function ci-flow ci-early ci-bad

ci-function:
	$(SIGNOFF) run signoff/tcam_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tcam_top.function
	$(SIGNOFF) run signoff/tcam_part.toml --only lock,design --out $(BUILD)/ci/tcam_part.function

ci-flow: tcam_part-place equiv-tcam_part tcam_part-check tcam_part-check-bad

ci-early: tcam_part-place synth-tcam_top
	$(SIGNOFF) run signoff/tcam_part.toml --early $(BUILD)/tcam_part/place/tcam_part.def
	$(SIGNOFF) run signoff/tcam_top.toml --early $(BUILD)/tcam_top/synth/tcam_top.v

# Each check must fail its own bad case. These need no layout and take seconds.
ci-bad: scan-shift-bad flat-timing-bad check-targets-bad xprop-bad check-b0-layout-bad survivor-proof-bad

# sign-off
# Every level of A0 is built to GDS, the sign-off command runs on the
# partition and on the top, and the project's own checks follow. B0's rounds
# then start from A0's routed databases and sign-off's parasitics, and B0 is
# judged in the same way. Each step runs even when an earlier one fails, so
# that one run lists every miss.
B0_CHECKS = SIGNOFF_OUT=$(BUILD)/signoff CHECKS_DIR=$(BUILD)/checks_b0 PIPE_PERIOD_PS=$(B0_PERIOD_PS) \
  FINAL_NETLIST_tcam_part=$(BUILD)/signoff/tcam_part.b0/layout/final.v \
  FINAL_NETLIST_tcam_top=$(BUILD)/signoff/tcam_top.b0/layout/final.v \
  FINAL_SPEF_tcam_part=$(BUILD)/signoff/tcam_part.b0/parasitics/CORNER.spef \
  FINAL_SPEF_tcam_top=$(BUILD)/signoff/tcam_top.b0/parasitics/CORNER.spef \
  FINAL_DEF_tcam_part=$(B0_BUILD)/tcam_part/final/tcam_part.def \
  FINAL_DEF_tcam_top=$(B0_BUILD)/tcam_top/final/tcam_top.def

# A run either writes its figures to the record (--record) or, as a release,
# compares them with it and lets nothing stay open (--release). The two can't
# be combined, so a revision is released once its record is committed.
A0_SIGNOFF_MODE ?= --record
B0_SIGNOFF_MODE ?= --record

signoff: tcam_part tcam_top $(HANDOFF)/a0/pin_order.rst
	status=0; \
	$(SIGNOFF) run signoff/tcam_part.toml $(A0_SIGNOFF_MODE) || status=1; \
	$(SIGNOFF) run signoff/tcam_top.toml $(A0_SIGNOFF_MODE) || status=1; \
	$(MAKE) -k signoff-own xprop || status=1; \
	$(MAKE) b0 eqcheck-b0 eqcheck-b0-bad || status=1; \
	$(SIGNOFF) run signoff/tcam_part.b0.toml $(B0_SIGNOFF_MODE) || status=1; \
	$(SIGNOFF) run signoff/tcam_top.b0.toml $(B0_SIGNOFF_MODE) || status=1; \
	$(MAKE) -k scan-shift flat-timing check-targets check-b0-layout $(B0_CHECKS) || status=1; \
	exit $$status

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
