# ============================================================================
# Makefile : build, test and sign-off of the ITS command processor
# ============================================================================

SHELL  := /bin/bash
BUILD  ?= build
export BUILD

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
