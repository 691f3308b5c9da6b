CHECKS_DIR ?= $(BUILD)/checks
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

# final views
# Sign-off writes each level's netlist and parasitics under its own folder.
# Set these to check other views, such as those of the layout flow.
SIGNOFF_OUT ?= $(BUILD)/signoff
FINAL_NETLIST_tcam_part ?= $(SIGNOFF_OUT)/tcam_part/layout/final.v
FINAL_NETLIST_tcam_top ?= $(SIGNOFF_OUT)/tcam_top/layout/final.v
FINAL_SPEF_tcam_part ?= $(SIGNOFF_OUT)/tcam_part/parasitics/CORNER.spef
FINAL_SPEF_tcam_top ?= $(SIGNOFF_OUT)/tcam_top/parasitics/CORNER.spef
FINAL_DEF_tcam_part ?=
FINAL_DEF_tcam_top ?=

.PHONY: survivor-proof survivor-proof-bad signoff-own scan-shift scan-shift-bad flat-timing flat-timing-bad check-targets check-targets-bad \
  scan-link-hold scan-link-hold-bad
signoff-own: scan-shift scan-shift-bad flat-timing flat-timing-bad scan-link-hold scan-link-hold-bad check-targets \
  check-targets-bad xprop-bad survivor-proof survivor-proof-bad

# cell models
# The kit models its RVT cells alone. The LVT and SLVT models are copies with
# the cells' names changed.
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(KIT_DIR)/verilog/stdcell/empty.v
SCAN_CELL_MODELS := $(KIT_CELL_MODELS) $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v \
  $(FLOW_ROOT)/models/fakeram7_64x256.v $(FLOW_ROOT)/models/fakeram_256x64.v

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# scan shift
# Every chain is traced from its scan output back to its scan input, and the
# bench then shifts a random pattern through all chains at once, with the
# partitions' netlists linked into the top.
SCAN_NETLISTS_tcam_part = $(FINAL_NETLIST_tcam_part)
SCAN_NETLISTS_tcam_top = $(FINAL_NETLIST_tcam_top) $(FINAL_NETLIST_tcam_part)
SCAN_NETLISTS_scan_case = $(FLOW_ROOT)/tests/cases/scan_shift_bad.v
SCAN_HOLD := --hold scan_en=1 --hold test_mode=1
# Every scan flop of a level is on a chain, but the spare flops of B1.
SCAN_UNCHAINED := --unchained 'spare_*'
SCAN_OPTIONS_tcam_part := --top tcam_part --chains 4 --clock pipe_clk $(SCAN_HOLD) --hold pipe_rst_n=1 $(SCAN_UNCHAINED)
SCAN_OPTIONS_tcam_top := --top tcam_top --chains 24 --clock pipe_clk --clock ring_clk $(SCAN_HOLD) \
  --hold pipe_rst_n=1 --hold ring_rst_n=1 $(SCAN_UNCHAINED)
SCAN_OPTIONS_scan_case := --top scan_case --chains 2 --clock clock $(SCAN_HOLD)

scan-shift: $(LEVELS:%=scan-shift-%)
.PRECIOUS: $(CHECKS_DIR)/scan_shift/%/inputs.sha256 $(CHECKS_DIR)/scan_shift/%/bench.sv

$(CHECKS_DIR)/scan_shift/%/inputs.sha256: FORCE
	$(call stamp,$(SCAN_NETLISTS_$*) $(FLOW_ROOT)/scripts/scan_shift.py,$(SCAN_OPTIONS_$*))

$(CHECKS_DIR)/scan_shift/%/bench.sv: $(CHECKS_DIR)/scan_shift/%/inputs.sha256
	$(PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) $(SCAN_OPTIONS_$*) \
	  --lef-dir $(KIT_DIR)/lef --bench $@.new --chain-list $(@D)/chains.txt > $(@D)/chains.log \
	  || { cat $(@D)/chains.log; exit 1; }
	mv $@.new $@

# The bad case holds one flop of chain 1 out of the shift: the simulation must
# fail chain 1 and pass chain 0.
scan-shift-bad: $(CHECKS_DIR)/scan_shift/scan_case/bench.sv $(SCAN_CELL_MODELS)
	@if $(call scan_shift_sim,$<,$(SCAN_NETLISTS_scan_case),$(<D)/sim.log); then \
	  cat $(<D)/sim.log; echo "the scan shift passed a broken chain"; exit 1; fi
	@grep '^SCAN FAIL' $(<D)/sim.log
	@grep -q '^chain 0: .*, 0 wrong$$' $(<D)/sim.log || { cat $(<D)/sim.log; echo "chain 0 should pass"; exit 1; }
	@grep -q '^chain 1: .*, [1-9][0-9]* wrong$$' $(<D)/sim.log || { cat $(<D)/sim.log; echo "chain 1 should fail"; exit 1; }
	@echo "the scan shift failed the broken chain, as it must"
	@mkdir -p $(CHECKS_DIR)/scan_shift/unchained_case
	@if $(PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --netlist $(FLOW_ROOT)/tests/cases/scan_unchained_bad.v \
	  --top scan_unchained --chains 1 --clock clock --hold scan_en=1 --lef-dir $(KIT_DIR)/lef \
	  --bench $(CHECKS_DIR)/scan_shift/unchained_case/bench.sv > $(CHECKS_DIR)/scan_shift/unchained_case/chains.log; then \
	  cat $(CHECKS_DIR)/scan_shift/unchained_case/chains.log; echo "the chain trace passed a flop on no chain"; exit 1; fi
	@grep -q '^FAIL scan chains: 1 scan flops of scan_unchained are on no chain, such as loose_reg$$' \
	  $(CHECKS_DIR)/scan_shift/unchained_case/chains.log || { cat $(CHECKS_DIR)/scan_shift/unchained_case/chains.log; exit 1; }
	@$(PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --netlist $(FLOW_ROOT)/tests/cases/scan_unchained_bad.v \
	  --top scan_unchained --chains 1 --clock clock --hold scan_en=1 --lef-dir $(KIT_DIR)/lef --unchained 'loose_*' \
	  --bench $(CHECKS_DIR)/scan_shift/unchained_case/bench.sv > /dev/null
	@echo "the chain trace refused the flop on no chain, and took it once allowed, as it must"

# flat timing
# Each mode and corner is timed in a session of its own, as sign-off does.
# The script is plain OpenSTA Tcl, so FLAT_TIMER="sta -no_splash -exit" runs
# it in OpenSTA too.
FLAT_TIMER ?= $(PNR)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_WALL_S ?= 3600
# The revision's pipe period for the func mode. It has a name of its own, since
# PIPE_PERIOD_PS given to make reaches A0's synthesis and layout too.
FLAT_PERIOD_PS ?= $(PIPE_PERIOD_PS)
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_timing/$(mode)_$(corner).rpt))
flat_spefs = $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FINAL_SPEF_tcam_part) $(FINAL_SPEF_tcam_top)))

flat-timing: $(FLAT_REPORTS)

$(CHECKS_DIR)/flat_timing/inputs.sha256: FORCE
	$(call stamp,$(FINAL_NETLIST_tcam_part) $(FINAL_NETLIST_tcam_top) $(flat_spefs) \
	  $(wildcard $(FLOW_ROOT)/constraints/tcam_top*.sdc) $(FLOW_ROOT)/scripts/flat_timing.tcl $(FLOW_ROOT)/scripts/timing_common.tcl,$(FLAT_PERIOD_PS))

$(CHECKS_DIR)/flat_timing/%.rpt: $(CHECKS_DIR)/flat_timing/inputs.sha256
	@rm -f $@
	@mkdir -p $(@D)
	@echo "flat timing $*"
	@env MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@.run PIPE_PERIOD_PS=$(FLAT_PERIOD_PS) \
	  PART_NETLIST=$(FINAL_NETLIST_tcam_part) TOP_NETLIST=$(FINAL_NETLIST_tcam_top) \
	  PART_SPEF=$(FINAL_SPEF_tcam_part) TOP_SPEF=$(FINAL_SPEF_tcam_top) LIBRARY_DIR=$(KIT_DIR)/lib/NLDM \
	  timeout $(FLAT_WALL_S) $(FLAT_TIMER) $(FLOW_ROOT)/scripts/flat_timing.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -n 6 $(@D)/$*.log; exit 1; }
	@grep '^PASS' $@.run
	@tail -n 1 $@.run | grep -qx 'FLAT PASS' || { tail -n 6 $(@D)/$*.log; exit 1; }
	@mv $@.run $@

# The bad case links four partitions of two flops under a small top in which
# one path from the top into u_part0 is too long for the pipe period and one
# from u_part1 misses hold: the check must fail setup and hold, one endpoint
# each, at func SS.
FLAT_CASE := $(FLOW_ROOT)/tests/cases/flat_timing_bad
FLAT_CASE_DIR := $(CHECKS_DIR)/flat_timing_bad

flat-timing-bad:
	@mkdir -p $(FLAT_CASE_DIR)
	@if env MODE=func CORNER=SS REPORT=$(FLAT_CASE_DIR)/func_SS.rpt \
	  PART_NETLIST=$(FLAT_CASE)/tcam_part.v TOP_NETLIST=$(FLAT_CASE)/tcam_top.v \
	  PART_SPEF=$(FLAT_CASE)/tcam_part.spef TOP_SPEF=$(FLAT_CASE)/tcam_top.spef SDC=$(FLAT_CASE)/func.sdc \
	  LIBRARY_DIR=$(KIT_DIR)/lib/NLDM timeout 300 $(FLAT_TIMER) $(FLOW_ROOT)/scripts/flat_timing.tcl \
	  > $(FLAT_CASE_DIR)/func_SS.log 2>&1; then \
	  tail -n 6 $(FLAT_CASE_DIR)/func_SS.log; echo "the flat timing check passed a bad input"; exit 1; fi
	@grep '^FAIL' $(FLAT_CASE_DIR)/func_SS.log || { tail -n 6 $(FLAT_CASE_DIR)/func_SS.log; exit 1; }
	@grep -q '^FAIL setup: .*, 1 endpoints below zero$$' $(FLAT_CASE_DIR)/func_SS.log \
	  || { echo "the flat timing check passed the long path"; exit 1; }
	@grep -q '^FAIL hold: .*, 1 endpoints below zero$$' $(FLAT_CASE_DIR)/func_SS.log \
	  || { echo "the flat timing check passed the hold miss"; exit 1; }
	@echo "the flat timing check failed the bad case, as it must"

# scan links into the masks
# Each chain link from a holding register into a mask register is timed for
# shift hold at both corners, as the constraints read and again as one
# cycle, since the write data exception must leave every scan input out.
SCAN_LINK_CORNERS := SS FF
SCAN_LINK_REPORTS := $(foreach corner,$(SCAN_LINK_CORNERS),$(CHECKS_DIR)/scan_link_hold/$(corner).rpt)

scan-link-hold: $(SCAN_LINK_REPORTS)

$(CHECKS_DIR)/scan_link_hold/inputs.sha256: FORCE
	$(call stamp,$(FINAL_NETLIST_tcam_part) $(foreach corner,$(SCAN_LINK_CORNERS),$(subst CORNER,$(corner),$(FINAL_SPEF_tcam_part))) \
	  $(wildcard $(FLOW_ROOT)/constraints/tcam_part*.sdc) $(FLOW_ROOT)/scripts/scan_link_hold.tcl $(FLOW_ROOT)/scripts/timing_common.tcl)

$(CHECKS_DIR)/scan_link_hold/%.rpt: $(CHECKS_DIR)/scan_link_hold/inputs.sha256
	@rm -f $@
	@mkdir -p $(@D)
	@echo "scan link hold $*"
	@env CORNER=$* REPORT=$@.run NETLIST=$(FINAL_NETLIST_tcam_part) SPEF=$(FINAL_SPEF_tcam_part) \
	  SDC=$(FLOW_ROOT)/constraints/tcam_part.shift.sdc LIBRARY_DIR=$(KIT_DIR)/lib/NLDM \
	  timeout 900 $(FLAT_TIMER) $(FLOW_ROOT)/scripts/scan_link_hold.tcl > $(@D)/$*.log 2>&1 || { tail -n 6 $(@D)/$*.log; exit 1; }
	@grep '^PASS' $@.run
	@tail -n 1 $@.run | grep -qx 'LINKS PASS' || { tail -n 6 $(@D)/$*.log; exit 1; }
	@mv $@.run $@

# The bad case has two links under an exception that names the mask cells,
# the second with its capture clock four buffers late: the check must find
# both covered and the second below zero.
SCAN_LINK_CASE := $(FLOW_ROOT)/tests/cases/scan_link_hold_bad
SCAN_LINK_CASE_DIR := $(CHECKS_DIR)/scan_link_hold_bad

scan-link-hold-bad:
	@mkdir -p $(SCAN_LINK_CASE_DIR)
	@if env CORNER=FF REPORT=$(SCAN_LINK_CASE_DIR)/FF.rpt NETLIST=$(SCAN_LINK_CASE)/tcam_part.v \
	  SPEF=$(SCAN_LINK_CASE)/tcam_part.spef SDC=$(SCAN_LINK_CASE)/shift.sdc LIBRARY_DIR=$(KIT_DIR)/lib/NLDM \
	  timeout 300 $(FLAT_TIMER) $(FLOW_ROOT)/scripts/scan_link_hold.tcl > $(SCAN_LINK_CASE_DIR)/FF.log 2>&1; then \
	  tail -n 6 $(SCAN_LINK_CASE_DIR)/FF.log; echo "the scan link check passed a bad input"; exit 1; fi
	@grep -q '^FAIL exceptions: 2 links' $(SCAN_LINK_CASE_DIR)/FF.log \
	  || { tail -n 6 $(SCAN_LINK_CASE_DIR)/FF.log; echo "the scan link check missed the covered links"; exit 1; }
	@grep -q '^FAIL hold: .*, 1 links below zero$$' $(SCAN_LINK_CASE_DIR)/FF.log \
	  || { tail -n 6 $(SCAN_LINK_CASE_DIR)/FF.log; echo "the scan link check passed the hold miss"; exit 1; }
	@echo "the scan link check failed the bad case, as it must"

# targets that sign-off does not measure
check-targets:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) $(FLOW_ROOT)/scripts/check_targets.py --root $(FLOW_ROOT) --lef-dir $(KIT_DIR)/lef \
	  $(if $(FINAL_DEF_tcam_part),--part-def $(FINAL_DEF_tcam_part)) $(if $(FINAL_DEF_tcam_top),--top-def $(FINAL_DEF_tcam_top)) \
	  > $(CHECKS_DIR)/targets.log; status=$$?; cat $(CHECKS_DIR)/targets.log; exit $$status

# The bad case's top is 1.5 times as wide as it is high and has two SLVT cells
# of five: the check must exit 1 and name both.
TARGETS_CASE := $(FLOW_ROOT)/tests/cases/targets_bad

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) $(FLOW_ROOT)/scripts/check_targets.py --root $(FLOW_ROOT) --lef-dir $(KIT_DIR)/lef \
	  --part-def $(TARGETS_CASE)/tcam_part.def --top-def $(TARGETS_CASE)/tcam_top.def \
	  > $(CHECKS_DIR)/targets_bad.log; status=$$?; grep '^FAIL' $(CHECKS_DIR)/targets_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the target check passed a bad input"; exit 1; fi
	@grep -q '^FAIL outline aspect: .*, 1.500, ' $(CHECKS_DIR)/targets_bad.log \
	  || { echo "the target check passed the wide outline"; exit 1; }
	@grep -q '^FAIL SLVT share tcam_top: 2 of 5 cells' $(CHECKS_DIR)/targets_bad.log \
	  || { echo "the target check passed the SLVT share"; exit 1; }
	@echo "the target check failed the bad outline and threshold mix, as it must"

# frozen layout of B0 and C0
# Sign-off's frozen check covers logic, pins, outline and clock tree. This
# one holds the rest of what an ECO revision may not change: the die, the
# rows, every fixed cell (memories and taps), the blockages and the supply
# wiring, against A0's final DEFs.
ECO_REVISION ?= b0
uppercase = $(subst b,B,$(subst c,C,$(1)))
B0_LAYOUT_CASE := $(FLOW_ROOT)/tests/cases/b0_layout_bad
.PHONY: check-eco-layout check-b0-layout check-b0-layout-bad
check-b0-layout: check-eco-layout

check-eco-layout:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) $(FLOW_ROOT)/scripts/check_b0_layout.py --revision $(call uppercase,$(ECO_REVISION)) \
	  --level tcam_part=$(BUILD)/tcam_part/final/tcam_part.def,$(BUILD)/$(ECO_REVISION)/tcam_part/final/tcam_part.def \
	  --level tcam_top=$(BUILD)/tcam_top/final/tcam_top.def,$(BUILD)/$(ECO_REVISION)/tcam_top/final/tcam_top.def \
	  > $(CHECKS_DIR)/$(ECO_REVISION)_layout.log; status=$$?; cat $(CHECKS_DIR)/$(ECO_REVISION)_layout.log; exit $$status

# The bad case moves a memory by one site and drops a supply strap: the check
# must exit 1 and name both.
check-b0-layout-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) $(FLOW_ROOT)/scripts/check_b0_layout.py \
	  --level case=$(B0_LAYOUT_CASE)/a0.def,$(B0_LAYOUT_CASE)/b0.def > $(CHECKS_DIR)/b0_layout_bad.log; \
	  status=$$?; grep '^FAIL' $(CHECKS_DIR)/b0_layout_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the B0 layout check passed a bad input"; exit 1; fi
	@grep -q '^FAIL case fixed cells: 1 of 2 changed' $(CHECKS_DIR)/b0_layout_bad.log \
	  || { echo "the B0 layout check passed the moved memory"; exit 1; }
	@grep -q '^FAIL case supply wiring: 1 of 3 changed' $(CHECKS_DIR)/b0_layout_bad.log \
	  || { echo "the B0 layout check passed the missing strap"; exit 1; }
	@echo "the B0 layout check failed the moved memory and the missing strap, as it must"

# mutant survivor proof
# The top's mutant 11 lets the write assembly's row register shift at the
# address flit as well. The 15 data flits that follow push that flit out, so
# every completed write carries the same row. The proof compares the module
# with its mutant at every write, and the bad case, which drops one data flit
# from the shift, must fail it.
SBY ?= sby
SURVIVOR_EDIT := s/count_q >= 5'd2/count_q >= 5'd0/
SURVIVOR_EDIT_BAD := s/count_q >= 5'd2/count_q >= 5'd3/

# $(call survivor_proof,FOLDER,EDIT,TASKS)
define survivor_proof
rm -rf $(1) && mkdir -p $(1) \
  && cp $(FLOW_ROOT)/tb/proof/* $(FLOW_ROOT)/rtl/tcam_write_assembly.v $(FLOW_ROOT)/rtl/tcam_clock_gate.v $(1)/ \
  && sed -e 's/^module tcam_write_assembly (/module tcam_write_assembly_mutant (/' -e "$(2)" \
    $(FLOW_ROOT)/rtl/tcam_write_assembly.v > $(1)/tcam_write_assembly_mutant.v \
  && test $$(diff $(1)/tcam_write_assembly.v $(1)/tcam_write_assembly_mutant.v | grep -c '^>') -eq 2 \
  && (cd $(1) && timeout 1800 $(SBY) -f survivor_write_assembly.sby $(3) > sby.log 2>&1)
endef

survivor-proof:
	$(call survivor_proof,$(CHECKS_DIR)/survivor_proof,$(SURVIVOR_EDIT),prove cover) \
	  || { tail -n 20 $(CHECKS_DIR)/survivor_proof/sby.log; exit 1; }
	grep -h 'DONE' $(CHECKS_DIR)/survivor_proof/survivor_write_assembly_*/logfile.txt

survivor-proof-bad:
	@if $(call survivor_proof,$(CHECKS_DIR)/survivor_proof_bad,$(SURVIVOR_EDIT_BAD),prove); then \
	  echo "the proof passed a mutant that drops a data flit"; exit 1; fi
	grep -h 'failed assertion' $(CHECKS_DIR)/survivor_proof_bad/sby.log
