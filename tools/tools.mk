# tools
GATESYN := gatesyn
POPPY := poppy
EQCHECK := eqcheck
PNR = laypnr -threads $(THREADS) -no_splash -exit

.SECONDEXPANSION:
.PHONY: synth bench bench-b1 xprop xprop-bad eqcheck eqcheck-b0 eqcheck-b0-bad eqcheck-c0 eqcheck-c0-bad equiv FORCE

SYNTH_WORK := $(BUILD)/synth_work
comma := ,
empty :=
space := $(empty) $(empty)

# content stamps
# A stamp is rewritten only when the hashes of its files or its settings
# change, so a stage that depends on it reruns on new content, never on dates.
# Use $(call stamp,FILES,SETTINGS) as the recipe of a stamp that depends on FORCE.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# slow corner libraries
# The layout scripts read the flow's home from the environment, so it is
# exported with its default.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_ORDER ?= LVT RVT SLVT
vt_suffix = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
SLOW_LIBS := $(foreach vt,$(VT_ORDER),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Cells barred in synthesis: the platform's own list, DFFHQx4 (no scan twin),
# flops with asynchronous controls or a falling edge, latches, and flops of
# every threshold but the first.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* \
  $(foreach vt,$(wordlist 2,9,$(VT_ORDER)),DFF*_ASAP7_75t_$(call vt_suffix,$(vt)))

# levels
RULES ?= 512
PIPE_PERIOD_PS ?= 869.5
export PIPE_PERIOD_PS

# A Liberty view of the placed partition, once there is one. Left empty,
# tcam_part stays a black box in the top's synthesis.
PART_LIB ?=

tcam_part_SOURCES := $(sort $(wildcard rtl/tcam_part*.v)) rtl/tcam_ram_64x256.v rtl/tcam_clock_gate.v rtl/tcam_sync.v
tcam_part_MACRO_LIBS = $(ASAP7_LIB)/fakeram7_64x256.lib
tcam_part_OPTIONS = parameters=RULES=$(RULES)
tcam_part_CLOCKS := pipe_clk

tcam_top_SOURCES := $(sort $(wildcard rtl/*.v))
tcam_top_MACRO_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(PART_LIB)
tcam_top_OPTIONS = blackboxes=tcam_part
tcam_top_CLOCKS := pipe_clk ring_clk

# synthesis
define synth_rules
.PHONY: synth-$(1)
synth: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha256: FORCE | $$$$($(1)_MACRO_LIBS)
	$$(call stamp,$$($(1)_SOURCES) $$(wildcard constraints/$(1)*.sdc) tools/synth.tcl $$($(1)_MACRO_LIBS),$$(VT_ORDER) $$(DONT_USE) $$($(1)_OPTIONS) $$(PIPE_PERIOD_PS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -rf $(SYNTH_WORK)/$(1)
	mkdir -p $(SYNTH_WORK)/$(1) $$(@D)
	$(GATESYN) tools/synth.tcl top=$(1) sdc=constraints/$(1).func.sdc out=$$(@D) \
	  work=$(SYNTH_WORK)/$(1) threads=$$(THREADS) 'libraries=$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)' \
	  'dont_use=$$(DONT_USE)' 'sources=$$($(1)_SOURCES)' '$$($(1)_OPTIONS)' \
	  > $(SYNTH_WORK)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_WORK)/$(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[012]' $(SYNTH_WORK)/$(1)/synth.log
	cat $$(@D)/$(1).counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# revision B1's RTL is the same files with TCAM_B1 defined, synthesized at
# B1's period; only the top's function changes
B1_DEFINES := TCAM_B1
B1_SYNTH_PERIOD_PS := 833.3
.PHONY: synth-b1
synth-b1: $(BUILD)/b1/tcam_top/synth/tcam_top.v

$(BUILD)/b1/tcam_top/synth/inputs.sha256: FORCE | $$(tcam_top_MACRO_LIBS)
	$(call stamp,$(tcam_top_SOURCES) $(wildcard constraints/tcam_top*.sdc) tools/synth.tcl $(tcam_top_MACRO_LIBS),$(VT_ORDER) $(DONT_USE) $(tcam_top_OPTIONS) $(B1_DEFINES) $(B1_SYNTH_PERIOD_PS))

$(BUILD)/b1/tcam_top/synth/tcam_top.v: $(BUILD)/b1/tcam_top/synth/inputs.sha256
	rm -rf $(SYNTH_WORK)/b1_tcam_top
	mkdir -p $(SYNTH_WORK)/b1_tcam_top $(@D)
	PIPE_PERIOD_PS=$(B1_SYNTH_PERIOD_PS) $(GATESYN) tools/synth.tcl top=tcam_top sdc=constraints/tcam_top.func.sdc out=$(@D) \
	  work=$(SYNTH_WORK)/b1_tcam_top threads=$(THREADS) 'libraries=$(SLOW_LIBS) $(tcam_top_MACRO_LIBS)' \
	  'dont_use=$(DONT_USE)' 'sources=$(tcam_top_SOURCES)' '$(tcam_top_OPTIONS)' 'defines=$(B1_DEFINES)' \
	  > $(SYNTH_WORK)/b1_tcam_top/synth.log 2>&1 || { tail -20 $(SYNTH_WORK)/b1_tcam_top/synth.log; exit 1; }
	cat $(@D)/tcam_top.counts.txt

# bench
TB_TOP ?= tcam_tb
XPROP_TOP ?= tcam_xprop_tb
SEED ?= 1
BENCH_TESTS := workload lookup clear ring rebuild tables write_rate pipe_reset test_mode ring_reset reset_crossing enable
BENCH_SOURCES = $(sort $(wildcard rtl/*.v models/*.v model/*.sv))
BENCH_OPTIONS := --timescale 1ns/1ps --threads 1
# kit models of the cells that the RTL instantiates
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

$(BUILD)/bench/inputs.sha256: FORCE
	$(call stamp,$(BENCH_SOURCES) $(wildcard tb/*.sv) $(CELL_MODELS),$(SEED) $(BENCH_OPTIONS))

.PHONY: $(BENCH_TESTS:%=bench-%)
bench: $(BENCH_TESTS:%=$(BUILD)/bench/%.log)
$(BENCH_TESTS:%=bench-%): bench-%: $(BUILD)/bench/%.log

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS.
$(BUILD)/bench/%.log: $(BUILD)/bench/inputs.sha256
	$(POPPY) sim $(BENCH_OPTIONS) --top $(TB_TOP) --seed $(SEED) $(addprefix -v ,$(CELL_MODELS)) \
	  $(BENCH_SOURCES) tb/tcam_tb.sv +test=$* \
	  > $@.run 2> $(@D)/$*.stderr || { tail -n 20 $@.run $(@D)/$*.stderr; exit 1; }
	@tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -20 $@.run; echo "$*: no BENCH PASS"; exit 1; }
	mv $@.run $@

# Revision B1: the same runs on B1's RTL, with its define on the RTL, the
# model and the bench, at B1's pipe clock.
B1_BENCH_OPTIONS := $(BENCH_OPTIONS) -DTCAM_B1
B1_BENCH_PERIOD_NS ?= 0.8333

$(BUILD)/b1/bench/inputs.sha256: FORCE
	$(call stamp,$(BENCH_SOURCES) $(wildcard tb/*.sv) $(CELL_MODELS),$(SEED) $(B1_BENCH_OPTIONS) $(B1_BENCH_PERIOD_NS))

.PHONY: $(BENCH_TESTS:%=bench-b1-%)
bench-b1: $(BENCH_TESTS:%=$(BUILD)/b1/bench/%.log)
$(BENCH_TESTS:%=bench-b1-%): bench-b1-%: $(BUILD)/b1/bench/%.log

$(BUILD)/b1/bench/%.log: $(BUILD)/b1/bench/inputs.sha256
	$(POPPY) sim $(B1_BENCH_OPTIONS) --top $(TB_TOP) --seed $(SEED) $(addprefix -v ,$(CELL_MODELS)) \
	  $(BENCH_SOURCES) tb/tcam_tb.sv +test=$* +period_ns=$(B1_BENCH_PERIOD_NS) \
	  > $@.run 2> $(@D)/$*.stderr || { tail -n 20 $@.run $(@D)/$*.stderr; exit 1; }
	@tail -n 1 $@.run | grep -qx 'BENCH PASS' || { tail -20 $@.run; echo "b1 $*: no BENCH PASS"; exit 1; }
	mv $@.run $@

# mutants of B1's logic
# Each patch in tests/cases/b1_faults changes one place of the TCAM_B1 logic,
# and the enable run, which passes on the sources as they are, must end in
# BENCH FAIL on a copy with the patch applied. Sign-off plants the same patches as faults.
B1_FAULTS := $(sort $(wildcard tests/cases/b1_faults/*.patch))
B1_MUTANTS := $(BUILD)/b1/mutants
.PHONY: b1-mutants
b1-mutants: $(BUILD)/b1/bench/enable.log
	@rm -rf $(B1_MUTANTS)
	@status=0; for fault in $(B1_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(B1_MUTANTS)/$$name; mkdir -p $$copy; \
	  cp -r rtl models model tb $$copy/; \
	  patch -s -d $$copy -p1 < $$fault || { echo "$$name: the patch does not apply"; exit 1; }; \
	  if (cd $$copy && $(POPPY) sim $(B1_BENCH_OPTIONS) --top $(TB_TOP) --seed $(SEED) $(addprefix -v ,$(CELL_MODELS)) \
	    $(BENCH_SOURCES) tb/tcam_tb.sv +test=enable +period_ns=$(B1_BENCH_PERIOD_NS) > run.log 2>&1) \
	    && tail -n 1 $$copy/run.log | grep -qx 'BENCH PASS'; then echo "$$name: survived"; status=1; \
	  elif tail -n 1 $$copy/run.log | grep -q '^BENCH FAIL'; then echo "$$name: caught, $$(tail -n 1 $$copy/run.log)"; \
	  else echo "$$name: the run did not finish"; tail -n 3 $$copy/run.log; status=1; fi; \
	done; exit $$status

# four-state test
# $(call xprop_sim,SOURCES,LOG,STDERR)
xprop_sim = $(POPPY) sim $(BENCH_OPTIONS) --top $(XPROP_TOP) --seed $(SEED) $(addprefix -v ,$(CELL_MODELS)) \
  $(1) tb/tcam_xprop_tb.sv > $(2) 2> $(3)

xprop: $(BUILD)/bench/xprop.log
$(BUILD)/bench/xprop.log: $(BUILD)/bench/inputs.sha256
	$(call xprop_sim,$(BENCH_SOURCES),$@.run,$(@D)/xprop.stderr) \
	  || { tail -n 20 $@.run $(@D)/xprop.stderr; exit 1; }
	mv $@.run $@

# The bad case replaces the result register with one that leaves res_valid out
# of reset: the test must fail and name res_valid alone.
XPROP_BAD_SOURCES = $(filter-out rtl/tcam_result.v,$(BENCH_SOURCES)) tests/cases/xprop_bad_result.v
XPROP_BAD_LOG = $(BUILD)/bench/xprop_bad.log

xprop-bad:
	@mkdir -p $(BUILD)/bench
	@if $(call xprop_sim,$(XPROP_BAD_SOURCES),$(XPROP_BAD_LOG),$(BUILD)/bench/xprop_bad.stderr); then \
	  tail -n 2 $(XPROP_BAD_LOG); echo "the four-state test passed a bad input"; exit 1; fi
	@grep -m 1 'unknown result outputs' $(XPROP_BAD_LOG) \
	  || { tail -n 5 $(XPROP_BAD_LOG); echo "the four-state test passed an unknown res_valid"; exit 1; }
	@grep -q 'unknown result outputs at .*: valid x hit 0 index 000 action 0*$$' $(XPROP_BAD_LOG) \
	  || { echo "the four-state test should name res_valid alone"; exit 1; }
	@tail -n 1 $(XPROP_BAD_LOG) | grep -qx 'XPROP FAIL' || { tail -n 2 $(XPROP_BAD_LOG); echo "no XPROP FAIL"; exit 1; }
	@echo "the four-state test failed the bad result register, as it must"

# Revision B1: the same test on B1's RTL, which must also hold the partition
# enables known after reset. Its bad case keeps them out of reset.
.PHONY: xprop-b1 xprop-b1-bad
xprop-b1: $(BUILD)/b1/bench/xprop.log
$(BUILD)/b1/bench/xprop.log: $(BUILD)/b1/bench/inputs.sha256
	$(call xprop_sim,-DTCAM_B1 $(BENCH_SOURCES),$@.run,$(@D)/xprop.stderr) \
	  || { tail -n 20 $@.run $(@D)/xprop.stderr; exit 1; }
	mv $@.run $@

XPROP_B1_BAD := $(BUILD)/b1/bench/xprop_bad
xprop-b1-bad:
	@mkdir -p $(XPROP_B1_BAD)
	@perl -pe 's/part_enable_q <= 4.hf;/part_enable_q <= part_enable_q;/' rtl/tcam_merge.v > $(XPROP_B1_BAD)/tcam_merge.v
	@! cmp -s rtl/tcam_merge.v $(XPROP_B1_BAD)/tcam_merge.v || { echo "no enable reset to take out"; exit 1; }
	@if $(call xprop_sim,-DTCAM_B1 $(filter-out rtl/tcam_merge.v,$(BENCH_SOURCES)) $(XPROP_B1_BAD)/tcam_merge.v,\
	  $(XPROP_B1_BAD)/xprop.log,$(XPROP_B1_BAD)/xprop.stderr); then \
	  tail -n 2 $(XPROP_B1_BAD)/xprop.log; echo "the four-state test passed enables without a reset"; exit 1; fi
	@grep -m 1 'unknown partition enables' $(XPROP_B1_BAD)/xprop.log \
	  || { tail -n 5 $(XPROP_B1_BAD)/xprop.log; echo "the four-state test did not name the enables"; exit 1; }
	@echo "the four-state test failed the enables without a reset, as it must"

# scan shift
CHECKS_DIR ?= $(BUILD)/checks
# flow/checks.mk writes each level's bench from its traced chains and names
# its netlists (SCAN_NETLISTS_<level>) and cell models (SCAN_CELL_MODELS).
# $(call scan_shift_sim,BENCH,NETLISTS,LOG)
SCAN_SHIFT_WALL_S ?= 1800
scan_shift_sim = timeout $(SCAN_SHIFT_WALL_S) $(POPPY) sim --timescale 1ns/1ps --threads 1 -nospecify \
  --top scan_shift_tb $(addprefix -v ,$(SCAN_CELL_MODELS)) $(2) $(1) > $(3) 2>&1

.PHONY: $(LEVELS:%=scan-shift-%)
$(LEVELS:%=scan-shift-%): scan-shift-%: $(CHECKS_DIR)/scan_shift/%/pass

# A run passes when the simulator exits 0 within the wall time and the bench's
# last line is SCAN PASS.
$(CHECKS_DIR)/scan_shift/%/pass: $(CHECKS_DIR)/scan_shift/%/bench.sv $$(SCAN_CELL_MODELS)
	rm -f $@
	$(call scan_shift_sim,$<,$(SCAN_NETLISTS_$*),$(@D)/sim.log) \
	  || { status=$$?; tail -n 20 $(@D)/sim.log; echo "$*: the simulation ended with $$status (124: out of time)"; exit 1; }
	@grep '^chain' $(@D)/sim.log
	@tail -n 1 $(@D)/sim.log | grep -qx 'SCAN PASS' || { tail -n 5 $(@D)/sim.log; echo "$*: no SCAN PASS"; exit 1; }
	touch $@

# equivalence of the last netlist of the flow with the RTL
# The layout flow sets EQ_NETLIST_<level> to its last netlist. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. Scan outputs are compared on neither side.
EQ_NETLIST_tcam_part ?= $(BUILD)/tcam_part/synth/tcam_part.v
EQ_NETLIST_tcam_top ?= $(BUILD)/tcam_top/synth/tcam_top.v
EQ_WALL_S ?= 3600
DROP_SCAN_OUT = perl -0777 -pe 's{^(module\b.*?;)}{my $$h = $$1; $$h =~ s/\bscan_out\b\s*,?//; $$h =~ s/,(\s*)\)/$$1)/; $$h}mse; \
  s{^(\s*)output\b([^;]*\bscan_out\b)}{$${1}wire$$2}mg'

define eqcheck_rules
.PHONY: eqcheck-$(1) equiv-$(1)
eqcheck: eqcheck-$(1)
equiv: equiv-$(1)
eqcheck-$(1) equiv-$(1): $(BUILD)/$(1)/eqcheck/pass

$(BUILD)/$(1)/eqcheck/inputs.sha256: FORCE | $$$$(EQ_NETLIST_$(1)) $$$$($(1)_MACRO_LIBS)
	$$(call stamp,$$($(1)_SOURCES) $$(EQ_NETLIST_$(1)) $$($(1)_MACRO_LIBS),$$(SLOW_LIBS) $$($(1)_OPTIONS) $$(EQ_WALL_S))

$(BUILD)/$(1)/eqcheck/pass: $(BUILD)/$(1)/eqcheck/inputs.sha256
	rm -rf $$(@D)/run $$@
	mkdir -p $$(@D)/run/in
	$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)) \
	  $$(if $$(filter tcam_part,$(1)),-G RULES=$$(RULES),--blackbox tcam_part) --remove-port scan_out \
	  --findings $$(@D)/run/in/ref.findings -o $$(@D)/run/in/ref.v $$($(1)_SOURCES) > $$(@D)/run/ref.log 2>&1
	$$(DROP_SCAN_OUT) $$(EQ_NETLIST_$(1)) > $$(@D)/run/in/net.v
	if [ -d $(SYNTH_WORK)/$(1)/stages ]; then cp -r $(SYNTH_WORK)/$(1)/stages $$(@D)/run/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(SLOW_LIBS) $$($(1)_MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$($(1)_CLOCKS))]"; \
	  $$(if $$(word 2,$$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: $$(EQ_WALL_S)"; \
	  if [ -d $$(@D)/run/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$(@D)/run/job.yaml
	cd $$(@D)/run && cd -P . && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -n 1 $$(@D)/run/run.log
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level))))

# equivalence of each ECO revision (B0, C0) with the frozen A0 netlist
# The reference is A0's routed netlist, with the partition a black box at the
# top, declared by its ports alone. Registers are paired one to one, so that
# a round can neither add nor drop one, and the scan chains are compared too,
# since the rounds keep them.
PART_STUB = perl -ne 'print if /^module/../\);\s*$$/ or /^\s*(input|output)\b/; END { print "endmodule\n" }'
# $(1) level, $(2) revision
define eqcheck_eco_rules
.PHONY: eqcheck-$(2)-$(1)
eqcheck-$(2): eqcheck-$(2)-$(1)
eqcheck-$(2)-$(1): $(BUILD)/$(2)/$(1)/eqcheck/pass

$(BUILD)/$(2)/$(1)/eqcheck/inputs.sha256: FORCE
	$$(call stamp,$(BUILD)/$(1)/final/$(1).v $(BUILD)/$(2)/$(1)/final/$(1).v $$($(1)_MACRO_LIBS),$$(SLOW_LIBS) $$(EQ_WALL_S))

$(BUILD)/$(2)/$(1)/eqcheck/pass: $(BUILD)/$(2)/$(1)/eqcheck/inputs.sha256
	rm -rf $$(@D)/run $$@
	mkdir -p $$(@D)/run/in
	@$$(if $$(filter tcam_top,$(1)),$$(PART_STUB) $(BUILD)/tcam_part/final/tcam_part.v > $$(@D)/run/tcam_part_box.v)
	@$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)) \
	  $$(if $$(filter tcam_top,$(1)),--blackbox tcam_part $$(@D)/run/tcam_part_box.v) \
	  --findings $$(@D)/run/in/ref.findings -o $$(@D)/run/in/ref.v $(BUILD)/$(1)/final/$(1).v > $$(@D)/run/ref.log 2>&1 \
	  || { tail -5 $$(@D)/run/ref.log; exit 1; }
	@cp $(BUILD)/$(2)/$(1)/final/$(1).v $$(@D)/run/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(SLOW_LIBS) $$($(1)_MACRO_LIBS)))]"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(subst $$(space),$$(comma) ,$$($(1)_CLOCKS))]"; \
	  $$(if $$(word 2,$$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: $$(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$(@D)/run/job.yaml
	cd $$(@D)/run && cd -P . && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -n 1 $$(@D)/run/run.log
	touch $$@
endef
$(foreach revision,b0 c0,$(foreach level,$(LEVELS),$(eval $(call eqcheck_eco_rules,$(level),$(revision)))))
$(eval $(call eqcheck_eco_rules,tcam_part,b1))

# B1's top is compared with the synthesis of B1's RTL, register by register.
# Its new registers joined a scan chain in the round, so the scan outputs are
# compared on neither side, as in the check against the RTL.
B1_TOP_EQ := $(BUILD)/b1/tcam_top/eqcheck
.PHONY: eqcheck-b1 eqcheck-b1-tcam_top eqcheck-b1-tcam_part eqcheck-b1-bad
eqcheck-b1: eqcheck-b1-tcam_top eqcheck-b1-tcam_part
eqcheck-b1-tcam_top: $(B1_TOP_EQ)/pass

$(B1_TOP_EQ)/inputs.sha256: FORCE $(BUILD)/b1/tcam_top/synth/tcam_top.v
	$(call stamp,$(BUILD)/b1/tcam_top/synth/tcam_top.v $(BUILD)/b1/tcam_top/final/tcam_top.v $(BUILD)/tcam_part/final/tcam_part.v $(tcam_top_MACRO_LIBS),$(SLOW_LIBS) $(EQ_WALL_S))

$(B1_TOP_EQ)/pass: $(B1_TOP_EQ)/inputs.sha256
	rm -rf $(@D)/run $@
	mkdir -p $(@D)/run/in
	@$(PART_STUB) $(BUILD)/tcam_part/final/tcam_part.v > $(@D)/run/tcam_part_box.v
	@$(GATESYN) ref --top tcam_top $(addprefix --lib ,$(SLOW_LIBS) $(tcam_top_MACRO_LIBS)) \
	  --blackbox tcam_part $(@D)/run/tcam_part_box.v --remove-port scan_out \
	  --findings $(@D)/run/in/ref.findings -o $(@D)/run/in/ref.v $(BUILD)/b1/tcam_top/synth/tcam_top.v > $(@D)/run/ref.log 2>&1 \
	  || { tail -5 $(@D)/run/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(BUILD)/b1/tcam_top/final/tcam_top.v > $(@D)/run/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tcam_top'"; \
	  echo "verilog_design2_top: 'tcam_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(tcam_top_MACRO_LIBS)))]"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(tcam_top_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(@D)/run/job.yaml
	cd $(@D)/run && cd -P . && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -n 1 $(@D)/run/run.log
	touch $@

# The bad case swaps the AND of one partition's hit with its enable for an OR,
# with the good run's reference and job: the checker must refuse it.
eqcheck-b1-bad: $(B1_TOP_EQ)/pass
	@rm -rf $(BUILD)/b1/tcam_top/eqcheck_bad
	@mkdir -p $(BUILD)/b1/tcam_top/eqcheck_bad/in
	@cp $(B1_TOP_EQ)/run/job.yaml $(BUILD)/b1/tcam_top/eqcheck_bad/
	@cp $(B1_TOP_EQ)/run/in/ref.v $(B1_TOP_EQ)/run/in/ref.v.boxes $(BUILD)/b1/tcam_top/eqcheck_bad/in/
	@perl -pe 's/^(\s*)AND2x2_ASAP7_75t_R(\s+b1_masked_hit2_cell\b)/$${1}OR2x2_ASAP7_75t_R$$2/' \
	  $(B1_TOP_EQ)/run/in/net.v > $(BUILD)/b1/tcam_top/eqcheck_bad/in/net.v
	@! cmp -s $(B1_TOP_EQ)/run/in/net.v $(BUILD)/b1/tcam_top/eqcheck_bad/in/net.v \
	  || { echo "no masked hit gate to change"; exit 1; }
	@cd $(BUILD)/b1/tcam_top/eqcheck_bad && cd -P . && if $(EQCHECK) --config job.yaml > run.log 2>&1; then \
	  tail -n 1 run.log; echo "the equivalence check passed a changed netlist"; exit 1; fi
	@grep -i 'verdict' $(BUILD)/b1/tcam_top/eqcheck_bad/run.log | tail -n 1
	@echo "the equivalence check failed the changed netlist, as it must"

# The bad case turns the first AND2x2 of the partition's netlist of the
# revision into an OR2x2, with the good run's reference and job: the checker
# must refuse it.
# $(1) revision
define eqcheck_eco_bad_rules
eqcheck-$(1)-bad: $(BUILD)/$(1)/tcam_part/eqcheck/pass
	@rm -rf $(BUILD)/$(1)/tcam_part/eqcheck_bad
	@mkdir -p $(BUILD)/$(1)/tcam_part/eqcheck_bad/in
	@cp $(BUILD)/$(1)/tcam_part/eqcheck/run/job.yaml $(BUILD)/$(1)/tcam_part/eqcheck_bad/
	@cp $(BUILD)/$(1)/tcam_part/eqcheck/run/in/ref.v $(BUILD)/$(1)/tcam_part/eqcheck/run/in/ref.v.boxes \
	  $(BUILD)/$(1)/tcam_part/eqcheck_bad/in/
	@perl -pe 'if (!$$$$done && s/^(\s*)AND2x2_ASAP7_75t_R\b/$$$${1}OR2x2_ASAP7_75t_R/) { $$$$done = 1 }' \
	  $(BUILD)/$(1)/tcam_part/final/tcam_part.v > $(BUILD)/$(1)/tcam_part/eqcheck_bad/in/net.v
	@! cmp -s $(BUILD)/$(1)/tcam_part/final/tcam_part.v $(BUILD)/$(1)/tcam_part/eqcheck_bad/in/net.v \
	  || { echo "no AND2x2 to change"; exit 1; }
	@cd $(BUILD)/$(1)/tcam_part/eqcheck_bad && cd -P . && if $(EQCHECK) --config job.yaml > run.log 2>&1; then \
	  tail -n 1 run.log; echo "the equivalence check passed a changed netlist"; exit 1; fi
	@grep -i 'verdict' $(BUILD)/$(1)/tcam_part/eqcheck_bad/run.log | tail -n 1
	@echo "the equivalence check failed the changed netlist, as it must"
endef
$(foreach revision,b0 c0,$(eval $(call eqcheck_eco_bad_rules,$(revision))))
