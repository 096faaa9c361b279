# ============================================================================
# Makefile  Build, simulation, flow and sign-off of Augershell-HDISP
# ============================================================================

SHELL     := /bin/bash
THREADS   ?= 8
BUILD     ?= build

# The ASAP7 platform of OpenROAD-flow-scripts, where the machine installs it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help
help:
	@echo "targets: ci sim sim-x model slice-place slice-check slice-congestion slice-cts slice-route slice-final top-abstract top-place top-final handoff handoff-top-rev-b handoff-sdc-check-bad handoff-pins-check-bad signoff signoff-top-b flat-timing flat-timing-b"

# The ECO's rules name the slice's sources, files and scan models in their
# prerequisites, so eco.mk is read after the files that set them.
include $(filter-out mk/eco.mk,$(sort $(wildcard mk/*.mk))) mk/eco.mk
