SHELL := /bin/bash
REVISION ?= base
SIGNOFF_CONFIG = signoff/$(if $(filter reduced,$(REVISION)),lompoc_kc_reduced,lompoc_kc).toml
SIGNOFF_JOBS ?= 4
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/eco.mk
include flow/hold.mk
include flow/checks.mk
include $(wildcard protocol/model.mk)

.PHONY: help lint bench function four-state ci signoff signoff-run

help:
	@echo "lint bench function four-state model synth floorplan gp place cts grt route finish views scan-shift ci signoff"

# RTL
LINT_FILES = tests/cells/icg_model.v tb/fakeregfile_128x64.sv rtl/kc_pkg.sv $(filter-out rtl/kc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-LATCH --top-module lompoc_kc $(LINT_FILES)

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

four-state:
	scripts/four_state.sh

# LANDING CHECKS
ci: lint four-state function ci-flow ci-reduced

# SIGN-OFF
# The whole flow from the checkout to GDS, the ECO stage on the routed
# database and the hand-off views of its result, then sign-off and the
# project's own checks on that final layout. Every check runs, and any
# failure fails the target.
FINAL_RESULTS = $(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/$(HOLD_VARIANT)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
SIGNOFF_CHECKS = four-state scan-shift check-start check-slvt check-floorplan check-clocks signoff-run \
	$(if $(filter reduced,$(REVISION)),pin-check)

signoff:
	$(MAKE) stage-reuse
	$(MAKE) place
	$(MAKE) finish scan-netlist
	$(MAKE) eco-final
	$(MAKE) hold-final
	$(MAKE) views FLOW_VARIANT=$(HOLD_VARIANT)
	$(MAKE) -k $(SIGNOFF_CHECKS) CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FLOW_BUILD)/out/$(FLOW_NICKNAME).spef

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_NICKNAME)

# SCAN SHIFT
SCAN_NETLIST ?= $(FLOW_BUILD)/out/$(FLOW_NICKNAME).v
SCAN_CHAINS_LIST ?= $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan_chains.txt
SCAN_SHIFT_OUT ?= $(FLOW_BUILD)/scan-shift

.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_LIST) --out $(SCAN_SHIFT_OUT)
