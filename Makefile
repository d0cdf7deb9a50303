SHELL := /bin/bash
.DEFAULT_GOAL := all

# Every stage, check and view has its own fragment
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: place
