TOP     := chatham_itc
BUILD   := build
PYTHON  ?= python3

.PHONY: all test model signoff clean
all: test

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
