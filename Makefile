# ============================================================================
# Makefile  Build, simulation, flow and sign-off of Augershell-HDISP
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
BUILD   ?= build

.PHONY: help
help:
	@echo "targets: sim sim-x model slice-synth slice-place top-synth top-place ci-flow signoff"

include $(sort $(wildcard mk/*.mk))
