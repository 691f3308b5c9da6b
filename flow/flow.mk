FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(FLOW_ROOT)/build
PNR ?= $(error PNR is not set, include tools/tools.mk first)
PNR_HOOKS ?= $(wildcard $(FLOW_ROOT)/tools/pnr_hooks.tcl)
PYTHON ?= python3

.DELETE_ON_ERROR:

tcam_part_netlist ?= $(BUILD)/tcam_part/synth/tcam_part.v
tcam_part_sdc ?= $(FLOW_ROOT)/constraints/tcam_part.func.sdc
tcam_part_sdc_files := $(tcam_part_sdc) $(FLOW_ROOT)/constraints/tcam_part.sdc
# A0's released layout keeps the write-data exception that it was built
# with, as constraints/tcam_part.func.sdc gives it under A0_LAYOUT.
tcam_part_layout_env := A0_LAYOUT=1
tcam_part_build ?= $(BUILD)/tcam_part

# stage rules
# A stage is redone when the contents of its inputs change: its stamp holds
# their checksums and is rewritten only when these differ.
# $(1) level, $(2) stage, $(3) inputs, $(4) output, $(5) environment
define pnr_stage
$$($(1)_build)/$(2)/$(notdir $(4)).md5: $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(3) $$(FLOW_ROOT)/flow/common.tcl $$(FLOW_ROOT)/flow/$(1)/settings.tcl \
	  $$(FLOW_ROOT)/flow/$(1)/$(2).tcl $$(PNR_HOOKS) > $$@.new
	@echo "$(5)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $$($(1)_build)/$(2)/$(notdir $(4)).md5
	@echo "$(1) $(2)"
	@cd $$(FLOW_ROOT) && env BUILD_DIR=$$($(1)_build) NETLIST=$$($(1)_netlist) SDC_FILE=$$($(1)_sdc) \
	  PNR_HOOKS=$$(PNR_HOOKS) $(5) $$(PNR) flow/$(1)/$(2).tcl > $$($(1)_build)/$(2)/$(notdir $(4)).log 2>&1 \
	  || { tail -n 30 $$($(1)_build)/$(2)/$(notdir $(4)).log; exit 1; }
endef

pnr_odb = $($(1)_build)/$(2)/$(1).odb

$(eval $(call pnr_stage,tcam_part,floorplan,$(tcam_part_netlist) $(tcam_part_sdc_files),$(call pnr_odb,tcam_part,floorplan),$(tcam_part_layout_env)))
$(eval $(call pnr_stage,tcam_part,pdn,$(call pnr_odb,tcam_part,floorplan),$(call pnr_odb,tcam_part,pdn)))
$(eval $(call pnr_stage,tcam_part,place,$(call pnr_odb,tcam_part,pdn) $(tcam_part_sdc_files),$(call pnr_odb,tcam_part,place),$(tcam_part_layout_env)))
$(eval $(call pnr_stage,tcam_part,abstract,$(call pnr_odb,tcam_part,place),$(tcam_part_build)/abstract/tcam_part.lef,CORNER=lef))
$(eval $(call pnr_stage,tcam_part,abstract,$(call pnr_odb,tcam_part,place) $(tcam_part_sdc_files),$(tcam_part_build)/abstract/tcam_part_slow.lib,CORNER=slow $(tcam_part_layout_env)))
$(eval $(call pnr_stage,tcam_part,abstract,$(call pnr_odb,tcam_part,place) $(tcam_part_sdc_files),$(tcam_part_build)/abstract/tcam_part_fast.lib,CORNER=fast $(tcam_part_layout_env)))

# Scan enable stays free from the tree on, so that shift paths get hold repair.
$(eval $(call pnr_stage,tcam_part,cts,$(call pnr_odb,tcam_part,place) $(tcam_part_sdc_files),$(call pnr_odb,tcam_part,cts),SCAN_FREE=1 $(tcam_part_layout_env)))
$(eval $(call pnr_stage,tcam_part,route,$(call pnr_odb,tcam_part,cts) $(tcam_part_sdc_files),$(call pnr_odb,tcam_part,route),SCAN_FREE=1 $(tcam_part_layout_env)))
$(eval $(call pnr_stage,tcam_part,finish,$(call pnr_odb,tcam_part,route) $(FLOW_ROOT)/scripts/merge_gds.py,$(call pnr_odb,tcam_part,final),PYTHON=$(PYTHON)))

# hand-off views, each corner in a session of its own
tcam_part_corners := slow typical fast
tcam_part_views := $(tcam_part_build)/final/tcam_part.lef $(foreach corner,$(tcam_part_corners),$(tcam_part_build)/views/tcam_part_$(corner).lib)
$(eval $(call pnr_stage,tcam_part,views,$(call pnr_odb,tcam_part,final),$(tcam_part_build)/final/tcam_part.lef,CORNER=lef))
$(foreach corner,$(tcam_part_corners),$(eval $(call pnr_stage,tcam_part,views,$(call pnr_odb,tcam_part,final) $(tcam_part_sdc_files),$(tcam_part_build)/views/tcam_part_$(corner).lib,CORNER=$(corner) $(tcam_part_layout_env))))

# the placed netlist, for the equivalence check
EQ_NETLIST_tcam_part = $(tcam_part_build)/place/tcam_part.v
$(tcam_part_build)/place/tcam_part.v: $(call pnr_odb,tcam_part,place)
	@test -f $@

# The final stage writes these beside its database, so that a parallel make
# waits for it.
$(addprefix $(tcam_part_build)/final/tcam_part,.def .gds .v): $(call pnr_odb,tcam_part,final)
	@test -f $@

tcam_part-floorplan: $(call pnr_odb,tcam_part,floorplan)
tcam_part-pdn: $(call pnr_odb,tcam_part,pdn)
tcam_part-place: $(call pnr_odb,tcam_part,place)
tcam_part-abstract: $(addprefix $(tcam_part_build)/abstract/,tcam_part.lef tcam_part_slow.lib tcam_part_fast.lib)
tcam_part-cts: $(call pnr_odb,tcam_part,cts)
tcam_part-route: $(call pnr_odb,tcam_part,route)
tcam_part-final: $(call pnr_odb,tcam_part,final)
tcam_part-views: $(tcam_part_views)
tcam_part: tcam_part-final tcam_part-views

# floorplan and scan targets
check_floorplan = $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
  --lef-dir $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lef \
  --settings $(FLOW_ROOT)/flow/tcam_part/settings.tcl

tcam_part-check: $(call pnr_odb,tcam_part,place)
	$(check_floorplan) --floorplan $(tcam_part_build)/floorplan/tcam_part.def \
	  --placed $(tcam_part_build)/place/tcam_part.def

# The bad case has a macro in MX and a plain gap without a blockage, among
# other faults: the check must exit 1 and name both.
tcam_part-check-bad:
	@mkdir -p $(BUILD)
	@$(check_floorplan) --floorplan $(FLOW_ROOT)/tests/cases/floorplan_bad.def \
	  --placed $(FLOW_ROOT)/tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.log; \
	  status=$$?; grep "^FAIL" $(BUILD)/floorplan_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q '^FAIL macro orientation' $(BUILD)/floorplan_bad.log
	@grep -q '^FAIL keep-outs' $(BUILD)/floorplan_bad.log
	@echo "the floorplan check failed the bad floorplan, as it must"

.PHONY: FORCE tcam_part-floorplan tcam_part-pdn tcam_part-place tcam_part-abstract tcam_part-check tcam_part-check-bad \
  tcam_part-cts tcam_part-route tcam_part-final tcam_part-views tcam_part
FORCE:

-include $(FLOW_ROOT)/flow/tcam_top.mk
