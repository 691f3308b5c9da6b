tcam_top_build ?= $(BUILD)/tcam_top
tcam_top_netlist ?= $(tcam_top_build)/synth/tcam_top.v
tcam_top_sdc ?= constraints/tcam_top.func.sdc
tcam_top_hooks ?= $(wildcard $(FLOW_ROOT)/tools/pnr_hooks_top.tcl)
TOP_THREADS ?= 4
TOP_CPUS ?=

# partition views
# The top is built on the routed partition's LEF, GDS and timing views.
# TOP_PART_VIEWS=abstract takes the placed partition's abstract instead, which
# has no GDS, so the top can be floorplanned, placed and routed before the
# partition is routed, but not finished.
TOP_PART_VIEWS ?= final
ifeq ($(TOP_PART_VIEWS),abstract)
tcam_top_part_lef ?= $(BUILD)/tcam_part/abstract/tcam_part.lef
tcam_top_part_libs ?= $(BUILD)/tcam_part/abstract/tcam_part_slow.lib
tcam_top_part_fast_libs ?= $(BUILD)/tcam_part/abstract/tcam_part_fast.lib
tcam_top_part_gds ?=
else
tcam_top_part_lef ?= $(BUILD)/tcam_part/final/tcam_part.lef
tcam_top_part_libs ?= $(BUILD)/tcam_part/views/tcam_part_slow.lib
tcam_top_part_fast_libs ?= $(BUILD)/tcam_part/views/tcam_part_fast.lib
tcam_top_part_gds ?= $(BUILD)/tcam_part/final/tcam_part.gds
endif

# The flow's SDC leaves scan_en free under SCAN_FREE, so that
# shift paths are timed and repaired with the functional ones.
tcam_top_env = TOP_RESULTS=$(tcam_top_build) TOP_NETLIST=$(tcam_top_netlist) TOP_SDC=$(tcam_top_sdc) \
  PART_LEF=$(tcam_top_part_lef) 'PART_LIBS=$(tcam_top_part_libs)' 'PART_FAST_LIBS=$(tcam_top_part_fast_libs)' \
  PART_GDS=$(tcam_top_part_gds) PNR_HOOKS=$(tcam_top_hooks) TOP_THREADS=$(TOP_THREADS) PYTHON=$(PYTHON) SCAN_FREE=1
tcam_top_inputs = flow/tcam_top/settings.tcl $(tcam_top_sdc) constraints/tcam_top.sdc \
  $(tcam_top_part_libs) $(tcam_top_part_fast_libs) $(tcam_top_hooks)

tcam_top_previous_floorplan = $(tcam_top_netlist) $(tcam_top_part_lef)
tcam_top_previous_pdn = $(tcam_top_build)/floorplan/tcam_top.odb
tcam_top_previous_place = $(tcam_top_build)/pdn/tcam_top.odb
tcam_top_previous_cts = $(tcam_top_build)/place/tcam_top.odb
tcam_top_previous_route = $(tcam_top_build)/cts/tcam_top.odb
tcam_top_previous_final = $(tcam_top_build)/route/tcam_top.odb $(tcam_top_part_gds) scripts/merge_gds.py

# top stage rules
# The stamp holds the checksums of the stage's inputs and settings and is
# rewritten only when they change, so a stage reruns on new content alone.
# $(1) stage, $(2) script
define tcam_top_stage
.PHONY: tcam_top-$(1)
tcam_top-$(1): $(tcam_top_build)/$(1)/tcam_top.odb

$(tcam_top_build)/stamps/$(1).sha256: FORCE $$(tcam_top_previous_$(1)) $$(tcam_top_part_libs) $$(tcam_top_part_fast_libs)
	$$(call stamp,$$(tcam_top_previous_$(1)) flow/tcam_top/$(2).tcl $$(tcam_top_inputs),$$(TOP_THREADS) $$(PIPE_PERIOD_PS))

$(tcam_top_build)/$(1)/tcam_top.odb: $(tcam_top_build)/stamps/$(1).sha256
	@echo "tcam_top $(1)"
	@mkdir -p $(tcam_top_build)/logs
	@cd $$(FLOW_ROOT) && env $$(tcam_top_env) $$(if $$(TOP_CPUS),taskset -c $$(TOP_CPUS)) \
	  $$(PNR) flow/tcam_top/$(2).tcl > $(tcam_top_build)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(tcam_top_build)/logs/$(1).log; exit 1; }
endef
$(foreach stage,floorplan pdn place cts route,$(eval $(call tcam_top_stage,$(stage),$(stage))))
$(eval $(call tcam_top_stage,final,finish))

# The final stage writes these beside its database, so that a parallel make
# waits for it.
$(addprefix $(tcam_top_build)/final/tcam_top,.def .gds .v): $(tcam_top_build)/final/tcam_top.odb
	@test -f $@

.PHONY: tcam_top
tcam_top: tcam_top-final

place: tcam_top-place
