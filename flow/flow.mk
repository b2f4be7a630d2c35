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

synth:
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) synth

floorplan:
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) floorplan

gp:
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) 3_3_place_gp

place:
	TMPDIR=/tmp $(ORFS) $(PLACE_CORNERS) place

# From the clock tree on, setup and hold are repaired at both corners.
cts:
	TMPDIR=/tmp $(ORFS) cts

grt:
	TMPDIR=/tmp $(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route:
	TMPDIR=/tmp $(ORFS) route

finish:
	TMPDIR=/tmp $(ORFS) finish

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# REPORTS
# Placed timing per clock, congestion from a global route, and a picture.
place-report: $(FLOW_VARS)
	$(FLOW_ENV) CORNERS="WC BC" $(OPENROAD) flow/place_report.tcl

layout-image: $(FLOW_VARS)
	$(FLOW_ENV) echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/placed.def" | openroad -no_init -no_splash
	$(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/placed.def IMAGE_PNG=$(FLOW_BUILD)/placed.png \
		IMAGE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" klayout -zz -r flow/layout_image.py

# HAND-OFF
# The stitched netlist of the placed design, which the reduced revision and
# sign-off's frozen check start from.
scan-netlist:
	mkdir -p $(FLOW_BUILD)/out
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_verilog -remove_cells {TAPCELL*} $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan.v" | \
		openroad -no_init -no_splash -exit
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_BUILD)/out/$(FLOW_NICKNAME).scan_chains.txt

# CHECKS
FLOW_SETTINGS = $(FLOW_BUILD)/flow_settings.txt
SETTING_NAMES = REVISION MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION_PCT REDUCED_UTILIZATION_PCT \
	HEIGHT_STEP_UM CORE_MARGIN_UM MACRO_TOP_STEPS MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_FABRIC_CHAINS
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
BASE_ODB ?= $(CURDIR)/build/base/results/asap7/lompoc_kc/base/3_place.odb
START_TARGET = $(if $(filter reduced,$(REVISION)),TARGET_PCT=48 AT_LEAST=1,TARGET_PCT=43)
SCAN_NETLIST_ODB = $(if $(filter reduced,$(REVISION)),$(CURDIR)/build/base/results/asap7/lompoc_kc/base/1_synth.odb,$(FLOW_RESULTS)/1_synth.odb)
FLOW_SIGNOFF_CONFIG = signoff/$(FLOW_NICKNAME).toml

$(FLOW_SETTINGS): flow/config.mk flow/flow.mk
	$(ORFS) $(addprefix print-,$(SETTING_NAMES)) > $@

.PHONY: place-report layout-image scan-netlist check-start check-slvt check-floorplan check-clocks pin-check flow-gate signoff-early ci-flow

check-start:
	NETLIST_ODB=$(SCAN_NETLIST_ODB) LAYOUT_ODB=$(FLOW_RESULTS)/2_floorplan.odb $(START_TARGET) \
		$(OPENROAD) scripts/start_utilization.tcl

check-slvt:
	LAYOUT_ODB=$(CHECK_ODB) $(OPENROAD) scripts/slvt_share.tcl

check-floorplan: $(FLOW_SETTINGS)
	LAYOUT_ODB=$(CHECK_ODB) NETLIST_ODB=$(SCAN_NETLIST_ODB) FLOW_SETTINGS=$(FLOW_SETTINGS) \
		SDC_FILE=constraints/lompoc_kc.sdc SCAN_CHAINS_FILE=$(FLOW_RESULTS)/scan_chains.txt BASE_ODB=$(BASE_ODB) \
		$(OPENROAD) scripts/floorplan_check.tcl

# The reduced revision's pins against the base's, on the final layouts
# after the ECO stage unless named.
PIN_BASE_ODB ?= $(CURDIR)/build/base/results/asap7/lompoc_kc/$(ECO_VARIANT)/6_final.odb
PIN_REDUCED_ODB ?= $(CURDIR)/build/reduced/results/asap7/lompoc_kc_reduced/$(ECO_VARIANT)/6_final.odb

pin-check:
	BASE_ODB=$(PIN_BASE_ODB) REDUCED_ODB=$(PIN_REDUCED_ODB) $(OPENROAD) scripts/pin_check.tcl

# Every core_clk and fabric_clk register within the window that the
# specification derives for the tree, at both corners.
CHECK_SPEF ?=
CLOCK_WINDOW_PS = 40

check-clocks: $(FLOW_VARS)
	$(FLOW_ENV) LAYOUT_ODB=$(CHECK_ODB) SPEF_FILE=$(CHECK_SPEF) CORNERS="WC BC" ARRIVAL_WINDOW_PS=$(CLOCK_WINDOW_PS) \
		PROJECT_SDC=$(CURDIR)/constraints/lompoc_kc.sdc LAYER_PARASITICS_FILE=$(CURDIR)/flow/parasitics.tcl \
		$(OPENROAD) scripts/clock_arrivals.tcl

flow-gate: $(FLOW_VARS)
	$(FLOW_ENV) LAYOUT_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC_FILE=$(CURDIR)/constraints/lompoc_kc.sdc \
		$(OPENROAD) scripts/flow_gate.tcl

signoff-early:
	signoff run $(FLOW_SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_BUILD)/signoff-early

# CI: synthesis through global placement, then the gate, sign-off's early
# checks and the project's own checks on that database. It builds its own
# variant, placed without timing and routability drive: its checks judge
# constraints, macros, supplies, pins, chains and taps, not slack, and the
# two drives take most of the flow's time.
CI_VARIANT = FLOW_VARIANT=ci FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

ci-flow:
	$(MAKE) -f flow/flow.mk gp $(CI_VARIANT)
	$(MAKE) -k -f flow/flow.mk flow-gate signoff-early check-start check-slvt check-floorplan $(CI_VARIANT) \
		CHECK_ODB=$(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/ci/3_3_place_gp.odb

# The reduced revision in CI starts from a netlist written from the base's
# CI database and stops after its floorplan. That database has all that the
# revision changes (outline, rows, taps and pins), so sign-off's early run,
# the start utilization and the pin check are run on it. The stand-in
# netlist lacks the buffers and sizing of the base's placement repair.
CI_BASE_RESULTS = $(FLOW_BUILD)/results/asap7/lompoc_kc/ci
CI_BASE_NETLIST = $(CI_BASE_RESULTS)/lompoc_kc.scan.v
CI_REDUCED_BUILD ?= $(CURDIR)/build/reduced
CI_REDUCED_ODB = $(CI_REDUCED_BUILD)/results/asap7/lompoc_kc_reduced/ci/2_floorplan.odb
CI_REDUCED = REVISION=reduced FLOW_BUILD=$(CI_REDUCED_BUILD) FLOW_VARIANT=ci \
	FLOW_ARGS="SYNTH_NETLIST_FILES=$(CI_BASE_NETLIST) SIZE_NETLIST_ODB=$(CI_BASE_RESULTS)/1_synth.odb"

.PHONY: ci-reduced ci-reduced-early

# OpenROAD exits with 0 on an error in commands from its input, so the
# netlist is removed first and must exist afterwards.
ci-reduced:
	rm -f $(CI_BASE_NETLIST)
	echo "read_db $(CI_BASE_RESULTS)/3_3_place_gp.odb; write_verilog -remove_cells {TAPCELL*} $(CI_BASE_NETLIST)" | $(OPENROAD)
	test -s $(CI_BASE_NETLIST)
	$(MAKE) -f flow/flow.mk floorplan $(CI_REDUCED)
	$(MAKE) -k -f flow/flow.mk ci-reduced-early check-start pin-check $(CI_REDUCED) \
		SCAN_NETLIST_ODB=$(CI_BASE_RESULTS)/1_synth.odb \
		PIN_BASE_ODB=$(CI_BASE_RESULTS)/3_3_place_gp.odb PIN_REDUCED_ODB=$(CI_REDUCED_ODB)

ci-reduced-early:
	signoff run $(FLOW_SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_RESULTS)/2_floorplan.odb --out $(FLOW_BUILD)/signoff-early

# HAND-OFF VIEWS
# Netlist, DEF, abstract, parasitics, a Liberty view for each sign-off
# corner, an SDC for each mode and a pin table from the final database, with
# the GDS and synthesized netlist beside them. Each corner's Liberty is
# written in its own session with only that corner read, because with
# several corners loaded the fast view takes the slow clock-to-output.
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_OUT ?= $(FLOW_BUILD)/out
VIEWS_NAME = $(VIEWS_OUT)/$(FLOW_NICKNAME)
VIEWS_FILES = $(addprefix $(VIEWS_NAME),.v .def .lef .spef _slow.lib _typ.lib _fast.lib _func.sdc _shift.sdc \
	.gds .odb .synth.v .pins)
VIEWS_ENV = $(FLOW_ENV) VIEWS_ODB=$(VIEWS_ODB) VIEWS_NAME=$(VIEWS_NAME) VIEWS_LIBRARY=$(FLOW_NICKNAME) \
	VIEWS_SDC=$(CURDIR)/constraints/lompoc_kc.sdc \
	VIEWS_LIBS_slow="$$WC_LIB_FILES" VIEWS_LIBS_typ="$$TC_LIB_FILES" VIEWS_LIBS_fast="$$BC_LIB_FILES"

.PHONY: views

views: $(FLOW_VARS)
	mkdir -p $(VIEWS_OUT)
	rm -f $(VIEWS_FILES)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl
	$(VIEWS_ENV) VIEWS_CORNERS=slow $(OPENROAD) flow/views_timing.tcl
	$(VIEWS_ENV) VIEWS_CORNERS=typ $(OPENROAD) flow/views_timing.tcl
	$(VIEWS_ENV) VIEWS_CORNERS=fast $(OPENROAD) flow/views_timing.tcl
	$(VIEWS_ENV) VIEWS_CORNERS="slow typ fast" VIEWS_MODE=func $(OPENROAD) flow/views_timing.tcl
	$(VIEWS_ENV) VIEWS_CORNERS="slow typ fast" VIEWS_MODE=shift $(OPENROAD) flow/views_timing.tcl
	LAYOUT_ODB=$(VIEWS_ODB) PINS_FILE=$(VIEWS_NAME).pins $(OPENROAD) scripts/pin_order.tcl
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds
	cp $(VIEWS_ODB) $(VIEWS_NAME).odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(VIEWS_NAME).synth.v
	@for view in $(VIEWS_FILES); do test -s $$view || { echo "missing or empty: $$view"; exit 1; }; done

# STAGE REUSE
# A new checkout gives every source a new date, so ORFS's rules would run
# every stage again. Each group of stages is judged by the content of its
# inputs instead: results of unchanged groups are kept and dated again in
# their old order, and the first changed group and every later one are
# removed, so that make builds them anew.
STAGE_GROUPS = synth place cts grt route eco
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
ECO_DIRS = $(foreach kind,results logs objects reports,$(FLOW_BUILD)/$(kind)/asap7/$(FLOW_NICKNAME)/$(ECO_VARIANT))

STAGE_FILES_synth = Makefile flow/flow.mk flow/config.mk constraints/lompoc_kc.sdc $(sort $(wildcard rtl/*.sv)) \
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
