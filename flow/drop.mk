# static drop of C0
PNR ?= $(error PNR is not set, include tools/tools.mk first)
BUILD ?= build
C0_BUILD ?= $(BUILD)/c0
C0_PERIOD_PS ?= 800.0
DROP_DIR ?= $(C0_BUILD)/drop
DROP_THREADS ?= 4
DROP_LEVELS := tcam_part tcam_top
DROP_NETS := VDD VSS
DROP_CASES := locked scaled
DROP_SUPPLY_V := 0.7

# memory power
# The limits give each memory's power at 1200 MHz. The scaled case takes
# only that part to C0's pipe clock, and the rest stays as sign-off's C0
# runs found it.
DROP_LOCKED_MHZ := 1200
DROP_SCALE_locked := 1.0
DROP_SCALE_scaled := 1e6 / $(C0_PERIOD_PS) / $(DROP_LOCKED_MHZ)

# inputs of each level
DROP_POWER_DIR ?= $(BUILD)/signoff
DROP_DB_tcam_part = $(C0_BUILD)/tcam_part/final/tcam_part.odb
DROP_POWER_tcam_part = $(DROP_POWER_DIR)/tcam_part.c0/power/instances.tsv
DROP_LIMITS_tcam_part = signoff/tcam_part.limits.toml
DROP_BLOCKS_tcam_part =
DROP_SOURCES_tcam_part =

DROP_DB_tcam_top = $(C0_BUILD)/tcam_top/final/tcam_top.odb
DROP_POWER_tcam_top = $(DROP_POWER_DIR)/tcam_top.c0/power/instances.tsv
DROP_LIMITS_tcam_top = signoff/tcam_top.limits.toml signoff/tcam_part.limits.toml
DROP_BLOCKS_tcam_top = tcam_part $(DROP_POWER_tcam_part)
DROP_SOURCES_tcam_top = signoff/tcam_top.power.toml

.PHONY: c0-drop
c0-drop: $(foreach level,$(DROP_LEVELS),$(DROP_DIR)/$(level).rpt)

# Sign-off's power check writes these, and nothing here can stand in.
$(DROP_POWER_DIR)/%/power/instances.tsv:
	@echo "no $@: run the power check of sign-off's $* configuration first"
	@exit 1

# one run for each level, net and case
# The stem is LEVEL.NET.CASE.
.SECONDEXPANSION:
drop_word = $(word $(2),$(subst ., ,$(1)))
$(DROP_DIR)/work/%.result: THREADS = $(DROP_THREADS)
$(DROP_DIR)/work/%.result: $$(DROP_DB_$$(call drop_word,$$*,1)) $$(DROP_POWER_$$(call drop_word,$$*,1)) \
  $$(DROP_LIMITS_$$(call drop_word,$$*,1)) $$(filter %.tsv,$$(DROP_BLOCKS_$$(call drop_word,$$*,1))) \
  $$(DROP_SOURCES_$$(call drop_word,$$*,1)) scripts/drop_scaled.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "static drop $*"
	@env DROP_DB=$(DROP_DB_$(call drop_word,$*,1)) DROP_NET=$(call drop_word,$*,2) \
	  DROP_POWER=$(DROP_POWER_$(call drop_word,$*,1)) DROP_LIMITS="$(DROP_LIMITS_$(call drop_word,$*,1))" \
	  DROP_BLOCKS="$(DROP_BLOCKS_$(call drop_word,$*,1))" DROP_SOURCES="$(DROP_SOURCES_$(call drop_word,$*,1))" \
	  DROP_SCALE="$(DROP_SCALE_$(call drop_word,$*,3))" DROP_SUPPLY_V=$(DROP_SUPPLY_V) DROP_VOLTAGE_FILE=$(@D)/$*.voltage.csv DROP_RESULT=$@ \
	  $(PNR) scripts/drop_scaled.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@test -s $@ || { echo "no result in $(@D)/$*.log"; exit 1; }

# report of a level
# Every result line must parse and every net needs both cases, so a run
# that wrote nothing useful fails here rather than leaving a short table.
define drop_report
function number(field, key,    pair) {
    if (split(field, pair, "=") != 2 || pair[1] != key || pair[2] !~ /^[0-9]+(\.[0-9]+)?$$/) {
        bad = bad " " FILENAME
    }
    return pair[2]
}
{
    count = split(FILENAME, part, ".")
    net = part[count - 2]
    run = part[count - 1]
    if (NF != 8 || $$1 != level || $$2 != net) {
        bad = bad " " FILENAME
    }
    if (!header) {
        printf "static drop of %s (C0), supply %s V\n\n", level, supply
        printf "%-4s %-7s %12s %10s %9s %9s %10s\n", "net", "case", "memory_scale", "power_mw", "worst_mv", "worst_pct", "memory_mv"
        header = 1
    }
    scale = number($$3, "scale")
    power = number($$4, "power_mw")
    worst = number($$5, "worst_mv")
    percent = number($$6, "worst_pct")
    memory = number($$7, "memory_mv")
    printf "%-4s %-7s %12.6f %10.3f %9.3f %9.3f %10.3f\n", net, run, scale, power, worst, percent, memory
    drop[net, run] = worst
    memory_drop[net, run] = memory
    lines++
}
END {
    if (bad != "" || lines != expected) {
        printf "unreadable or missing results for %s:%s\n", level, bad > "/dev/stderr"
        exit 1
    }
    printf "\n%-4s %14s %14s\n", "net", "worst ratio", "memory ratio"
    count = split(nets, names, " ")
    for (k = 1; k <= count; k++) {
        net = names[k]
        if (drop[net, "locked"] <= 0 || memory_drop[net, "locked"] <= 0) {
            printf "no locked drop on %s\n", net > "/dev/stderr"
            exit 1
        }
        printf "%-4s %14.4f %14.4f\n", net, drop[net, "scaled"] / drop[net, "locked"], memory_drop[net, "scaled"] / memory_drop[net, "locked"]
    }
}
endef

$(DROP_DIR)/%.rpt: export DROP_REPORT = $(drop_report)
$(DROP_DIR)/%.rpt: $$(foreach net,$$(DROP_NETS),$$(foreach case,$$(DROP_CASES),$$(DROP_DIR)/work/$$*.$$(net).$$(case).result))
	@awk -v level=$* -v supply=$(DROP_SUPPLY_V) -v nets="$(DROP_NETS)" -v expected=$(words $^) "$$DROP_REPORT" $^ > $@.new
	@mv $@.new $@
	@cat $@
