# an own-check step that reaches the synthesis and layout of A0
BUILD ?= build
REVISIONS ?= c0

signoff:
	-$(MAKE) signoff-runs

signoff-runs: $(BUILD)/signoff_status/own-c0.status

$(BUILD)/signoff_status/own-c0.status:
	@mkdir -p $(@D)
	@$(MAKE) c0-drop > $(@D)/own-c0.log 2>&1; echo $$? > $@

c0-drop: $(BUILD)/c0/drop/tcam_part.rpt

$(BUILD)/c0/drop/tcam_part.rpt: $(BUILD)/c0/tcam_part/final/tcam_part.odb
	touch $@

$(BUILD)/c0/tcam_part/final/tcam_part.odb: $(BUILD)/tcam_part/route/tcam_part.odb
	touch $@

$(BUILD)/tcam_part/route/tcam_part.odb: $(BUILD)/tcam_part/synth/tcam_part.v
	touch $@

$(BUILD)/tcam_part/synth/tcam_part.v:
	touch $@

.PHONY: signoff signoff-runs c0-drop
