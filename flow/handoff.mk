# hand-off views
# For each revision and level: GDS, LEF, Liberty and SPEF of each corner, the
# netlist, the SDC of each mode and the list of pins. A0 is read from the
# layout flow's folders, and B0, C0 and B1 from their rounds'.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
MODES := func shift
handoff_a0_part := $(BUILD)/tcam_part
handoff_b0_part := $(BUILD)/b0/tcam_part
handoff_c0_part := $(BUILD)/c0/tcam_part
handoff_b1_part := $(BUILD)/b1/tcam_part
handoff_a0_top := $(BUILD)/tcam_top
handoff_b0_top := $(BUILD)/b0/tcam_top
handoff_c0_top := $(BUILD)/c0/tcam_top
handoff_b1_top := $(BUILD)/b1/tcam_top
handoff_a0_period := 869.5
handoff_b0_period := 833.3
handoff_c0_period := 800.0
handoff_b1_period := 833.3

.PHONY: handoff pin-order

# The rounds write these beside their final databases.
# $(1) revision, $(2) level
define eco_final_files
$(addprefix $(BUILD)/$(1)/$(2)/final/$(2),.def .gds .v): $(BUILD)/$(1)/$(2)/final/$(2).odb
	@test -f $$@
endef
$(foreach revision,b0 c0 b1,$(foreach level,$(LEVELS),$(eval $(call eco_final_files,$(revision),$(level)))))
handoff: $(REVISIONS:%=handoff-%)

# $(1) revision
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/tcam_part/tcam_part.gds $(HANDOFF)/$(1)/tcam_top/tcam_top.gds \
  $(foreach mode,$(MODES),$(HANDOFF)/$(1)/tcam_part/tcam_part.$(mode).sdc $(HANDOFF)/$(1)/tcam_top/tcam_top.$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/tcam_top/tcam_top_$(corner).lib) \
  $(HANDOFF)/$(1)/tcam_top/tcam_top.lef $(HANDOFF)/$(1)/pin_order.rst

# partition: its views come with its build
$(HANDOFF)/$(1)/tcam_part/tcam_part.gds: $(handoff_$(1)_part)/final/tcam_part.gds $(handoff_$(1)_part)/final/tcam_part.lef \
  $(foreach corner,$(CORNERS),$(handoff_$(1)_part)/views/tcam_part_$(corner).lib)
	@mkdir -p $$(@D)
	cp $(handoff_$(1)_part)/final/tcam_part.v $(handoff_$(1)_part)/final/tcam_part.lef $$(@D)/
	cp $(foreach corner,$(CORNERS),$(handoff_$(1)_part)/views/tcam_part_$(corner).lib $(handoff_$(1)_part)/views/tcam_part_$(corner).spef) $$(@D)/
	cp $(handoff_$(1)_part)/final/tcam_part.gds $$@

$(HANDOFF)/$(1)/tcam_part/tcam_part.%.sdc: $(handoff_$(1)_part)/views/tcam_part_slow.lib constraints/tcam_part.%.sdc constraints/tcam_part.sdc \
  flow/tcam_part/sdc.tcl
	@mkdir -p $$(@D)
	cd $$(FLOW_ROOT) && env BUILD_DIR=$(handoff_$(1)_part) SDC_FILE=constraints/tcam_part.$$*.sdc SDC_OUT=$$@ \
	  PIPE_PERIOD_PS=$(handoff_$(1)_period) $$(PNR) flow/tcam_part/sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

# top: views written here, one session a corner, on the partition's views of
# the same revision
handoff_$(1)_top_env = TOP_RESULTS=$(handoff_$(1)_top) PART_LEF=$(handoff_$(1)_part)/final/tcam_part.lef \
  PART_LIBS=$(handoff_$(1)_part)/views/tcam_part_slow.lib PART_FAST_LIBS=$(handoff_$(1)_part)/views/tcam_part_fast.lib \
  PIPE_PERIOD_PS=$(handoff_$(1)_period) TOP_THREADS=$$(TOP_THREADS)

$(HANDOFF)/$(1)/tcam_top/tcam_top.gds: $(handoff_$(1)_top)/final/tcam_top.gds
	@mkdir -p $$(@D)
	cp $(handoff_$(1)_top)/final/tcam_top.v $$(@D)/
	cp $$< $$@

$(HANDOFF)/$(1)/tcam_top/tcam_top.lef: $(handoff_$(1)_top)/final/tcam_top.odb flow/tcam_top/views.tcl
	@mkdir -p $$(@D)
	cd $$(FLOW_ROOT) && env $$(handoff_$(1)_top_env) CORNER=lef $$(PNR) flow/tcam_top/views.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
	cp $(handoff_$(1)_top)/views/tcam_top.lef $$@

$(HANDOFF)/$(1)/tcam_top/tcam_top_%.lib: $(handoff_$(1)_top)/final/tcam_top.odb $(handoff_$(1)_part)/views/tcam_part_%.lib \
  flow/tcam_top/views.tcl
	@mkdir -p $$(@D)
	cd $$(FLOW_ROOT) && env $$(handoff_$(1)_top_env) CORNER=$$* TOP_SDC=constraints/tcam_top.func.sdc \
	  PART_VIEW=$(handoff_$(1)_part)/views/tcam_part_$$*.lib $$(PNR) flow/tcam_top/views.tcl > $$@.log 2>&1 \
	  || { tail -n 20 $$@.log; exit 1; }
	cp $(handoff_$(1)_top)/views/tcam_top_$$*.lib $(handoff_$(1)_top)/views/tcam_top_$$*.spef $$(@D)/

$(HANDOFF)/$(1)/tcam_top/tcam_top.%.sdc: $(HANDOFF)/$(1)/tcam_top/tcam_top_slow.lib constraints/tcam_top.%.sdc flow/tcam_top/sdc.tcl
	@mkdir -p $$(@D)
	cd $$(FLOW_ROOT) && env $$(handoff_$(1)_top_env) TOP_SDC=constraints/tcam_top.$$*.sdc SDC_OUT=$$@ \
	  $$(PNR) flow/tcam_top/sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

$(HANDOFF)/$(1)/pin_order.rst: $(handoff_$(1)_part)/final/tcam_part.def $(handoff_$(1)_top)/final/tcam_top.def scripts/pin_order.py
	@mkdir -p $$(@D)/tcam_part $$(@D)/tcam_top
	$$(PYTHON) scripts/pin_order.py --def tcam_part=$(handoff_$(1)_part)/final/tcam_part.def \
	  --def tcam_top=$(handoff_$(1)_top)/final/tcam_top.def --csv tcam_part=$$(@D)/tcam_part/pins.csv \
	  --csv tcam_top=$$(@D)/tcam_top/pins.csv --rst $$@
endef
$(foreach revision,a0 b0 c0 b1,$(eval $(call handoff_rules,$(revision))))

# The pin order that Integration notes include comes from A0's final DEFs.
# B0, C0 and B1 keep every pin.
pin-order: $(HANDOFF)/a0/pin_order.rst
	cp $< doc/pin_order.rst
