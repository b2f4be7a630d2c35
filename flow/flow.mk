FLOW_HOME ?= /opt/orfs/flow
REVISION ?= base
NUM_CORES ?= 4
FLOW_BUILD ?= $(CURDIR)/build/$(REVISION)
FLOW_VARIANT ?= base
FLOW_NICKNAME = $(if $(filter reduced,$(REVISION)),lompoc_kc_reduced,lompoc_kc)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)

# The platform's list bars SDF* and ICG* and leaves DFFHQx4, which has no scan
# twin, so it is replaced here. It must be given on make's command line,
# because the platform's config.mk assigns it unconditionally.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Up to placement only setup is repaired, so those stages load the slow
# corner alone, which halves timing-driven placement.
PLACE_CORNERS = CORNERS=WC

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	REVISION=$(REVISION) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ARGS)

# The flow's own environment, for scripts run outside its stages.
FLOW_VARS = $(FLOW_BUILD)/objects/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)/vars.sh
FLOW_ENV = export FLOW_HOME=$(FLOW_HOME) && . $(FLOW_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts UTILS_DIR=$(FLOW_HOME)/util &&
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan gp place cts grt route finish flow-clean flow-vars

flow-vars $(FLOW_VARS): flow/config.mk flow/flow.mk
	$(ORFS) $(PLACE_CORNERS) vars

# ORFS makes its netlist from a canonical RTLIL file, which it never writes
# when it starts from a given netlist, so each later call in the reduced
# revision would run the flow again from synthesis. The reduced revision
# gets an empty one once its synthesis step has run, dated before the
# netlist and the database made from it.
REDUCED_SYNTH = $(if $(filter reduced,$(REVISION)),synth)
CANONICAL_RTLIL = $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

synth:
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) synth
	$(if $(filter reduced,$(REVISION)),test -e $(CANONICAL_RTLIL) || { touch -d '-3 seconds' $(CANONICAL_RTLIL) && \
		touch -d '-2 seconds' $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc && \
		touch -d '-1 seconds' $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; })

floorplan: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) floorplan

gp: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) 3_3_place_gp

place: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) place

# From the clock tree on, setup and hold are repaired at both corners.
cts: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) cts

grt: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) route

finish: $(REDUCED_SYNTH)
	TMPDIR=/tmp $(ORFS) finish

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# HAND-OFF
# The stitched netlist of the placed design, which the reduced revision and
# sign-off's frozen check start from.
scan-netlist:
	mkdir -p $(FLOW_BUILD)/out
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_verilog -remove_cells {TAPCELL*} $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan.v" | \
		openroad -no_init -no_splash -exit
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan_chains.txt

# STAGE REUSE
# A new checkout gives every source a new date, so ORFS's rules would run
# every stage again. Each group of stages is judged by the content of its
# inputs instead: results of unchanged groups are kept and dated again in
# their old order, and the first changed group and every later one are
# removed, so that make builds them anew.
STAGE_GROUPS = synth place cts grt route eco
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
ECO_DIRS = $(foreach kind,results logs objects reports,$(FLOW_BUILD)/$(kind)/asap7/$(FLOW_NICKNAME)/$(ECO_VARIANT))

STAGE_FILES_synth = flow/flow.mk flow/config.mk constraints/lompoc_kc.sdc $(sort $(wildcard rtl/*.sv)) \
	flow/post_synth.tcl flow/scan_swap.tcl $(if $(filter reduced,$(REVISION)),build/base/out/lompoc_kc.scan.v)
STAGE_FILES_place = flow/core_size.tcl flow/floorplan.tcl flow/pdn.tcl flow/post_global_place.tcl \
	flow/scan_stitch.tcl flow/port_buffers.tcl flow/global_connect.tcl flow/parasitics.tcl
STAGE_FILES_cts = flow/pre_cts.tcl flow/post_cts.tcl flow/macro_clock_taps.tcl flow/clock_leaf_split.tcl \
	flow/clock_leaf.tcl flow/clock_gate_balance.tcl flow/hold_repair.tcl
STAGE_FILES_grt = flow/fastroute.tcl flow/post_grt.tcl
STAGE_FILES_route = flow/layer_rc.tcl
STAGE_FILES_eco = flow/eco.tcl flow/clock_leaf.tcl flow/hold_repair.tcl flow/fastroute.tcl flow/global_connect.tcl \
	flow/parasitics.tcl flow/layer_rc.tcl

STAGE_OUTPUTS_synth = $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt $(FLOW_RESULTS)/mem.json \
	$(FLOW_LOGS)/1_* $(FLOW_OBJECTS)
STAGE_OUTPUTS_place = $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/scan_chains.txt \
	$(FLOW_LOGS)/2_* $(FLOW_LOGS)/3_* $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan.v $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan_chains.txt
STAGE_OUTPUTS_cts = $(FLOW_RESULTS)/4_* $(FLOW_LOGS)/4_*
STAGE_OUTPUTS_grt = $(FLOW_RESULTS)/5_1_* $(FLOW_RESULTS)/route.guide $(FLOW_LOGS)/5_1_*
STAGE_OUTPUTS_route = $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_*
STAGE_OUTPUTS_eco = $(ECO_DIRS)

.PHONY: stage-reuse

stage-reuse:
	mkdir -p $(FLOW_BUILD)
	$(foreach group,$(STAGE_GROUPS),STAGE_FILES_$(group)="$(STAGE_FILES_$(group))" STAGE_OUTPUTS_$(group)="$(STAGE_OUTPUTS_$(group))") \
		STAGE_GROUPS="$(STAGE_GROUPS)" flow/stage_reuse.sh $(FLOW_BUILD) $(FLOW_BUILD)/stamps \
		"$(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_OBJECTS) $(ECO_DIRS) $(FLOW_BUILD)/out"

# ECO
# Timing and electrical repair on the routed, filled database of a variant,
# on the input's extracted parasitics, in a variant of its own. ORFS's report
# and GDS steps then write the final views there from 6_1_fill.odb.
ECO_VARIANT ?= eco
ECO_INPUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_INPUT_SPEF ?= $(ECO_INPUT)6_final.spef
# Only the nets that the repair adds or changes are timed on estimates, and
# the rest on the input's extraction, so the margins are a few ps.
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS ?= 3
ECO_REPAIR ?= 1
ECO_INPUT = $(dir $(abspath $(ECO_INPUT_ODB)))

.PHONY: eco eco-final eco-inputs eco-stage

eco:
	$(MAKE) -f flow/flow.mk eco-stage FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT_ODB=$(abspath $(ECO_INPUT_ODB))

# The same stage as a file, which make signoff builds only when it is older
# than its input or its scripts.
ECO_FINAL_ODB = $(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/$(ECO_VARIANT)/6_final.odb

eco-final: $(ECO_FINAL_ODB)

$(ECO_FINAL_ODB): $(ECO_INPUT_ODB) $(STAGE_FILES_eco) constraints/lompoc_kc.sdc
	$(MAKE) -f flow/flow.mk eco-stage FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT_ODB=$(abspath $(ECO_INPUT_ODB))

# The report step reads 6_1_fill.sdc, the views read 6_final.sdc and the
# synthesized netlist, so these come from the input's results.
eco-inputs:
	@test "$(FLOW_VARIANT)" != "$(notdir $(patsubst %/,%,$(ECO_INPUT)))" || \
		{ echo "eco: the input's variant $(FLOW_VARIANT) would be overwritten"; exit 1; }
	@for input in $(ECO_INPUT_ODB) $(if $(filter 0,$(ECO_REPAIR)),,$(ECO_INPUT_SPEF)) $(ECO_INPUT)6_1_fill.sdc $(ECO_INPUT)6_final.sdc $(ECO_INPUT)1_2_yosys.v; do \
		test -s $$input || { echo "eco: missing or empty input $$input"; exit 1; }; done

eco-stage: eco-inputs $(FLOW_VARS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill-failed.odb $(FLOW_RESULTS)/6_final.*
	cp $(ECO_INPUT)6_1_fill.sdc $(ECO_INPUT)6_final.sdc $(ECO_INPUT)1_2_yosys.v $(FLOW_RESULTS)/
	$(FLOW_ENV) CORNERS="WC BC" ECO_INPUT_ODB=$(ECO_INPUT_ODB) \
		ECO_INPUT_SPEF=$(ECO_INPUT_SPEF) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_REPAIR=$(ECO_REPAIR) PROJECT_SDC=$(CURDIR)/constraints/lompoc_kc.sdc \
		$(OPENROAD) -log $(FLOW_LOGS)/6_eco.log flow/eco.tcl
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	TMPDIR=/tmp $(ORFS) do-6_report do-gds
	@for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds 6_final.sdc; do \
		test -s $(FLOW_RESULTS)/$$view || { echo "eco: missing or empty $$view"; exit 1; }; done
