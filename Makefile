# FROGFISH-VTA build. Each area keeps its targets in mk/, and tool-specific commands sit in tools/.
SHELL := /bin/bash
BUILD ?= build
NUM_THREADS ?= 8

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
