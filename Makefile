# urmston-tcam block build
BUILD   ?= build
THREADS ?= 8
LEVELS  := tcam_part tcam_top

.PHONY: all rtl bench xprop synth place ci signoff handoff clean
all: place

include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
