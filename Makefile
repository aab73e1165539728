TOP     := chatham_itc
BUILD   := build
PYTHON  ?= python3

# The layout's outline: flow/outline_$(OUTLINE).mk.
OUTLINE ?= base
export OUTLINE
# Its sign-off configurations: chatham_itc for the base outline, and
# chatham_itc_OUTLINE for another, each with a _1100 twin for 1.1 GHz.
SIGNOFF_NAME := $(if $(filter base,$(OUTLINE)),chatham_itc,chatham_itc_$(OUTLINE))

.PHONY: all test model signoff clean
all: test

# CONTENT STAMPS
# A stage's result depends on its stamp, which lists the hashes of the stage's
# inputs and is rewritten only when one of them changes. A stage is therefore
# redone on new content, and a checkout or copy that only renews file dates
# redoes nothing.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
