# REPORTS
# Placed timing per clock, congestion from a global route, and a picture.
place-report: $(FLOW_VARS)
	$(FLOW_ENV) CORNERS="WC BC" $(OPENROAD) flow/place_report.tcl

layout-image: $(FLOW_VARS)
	$(FLOW_ENV) echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/placed.def" | openroad -no_init -no_splash
	$(FLOW_ENV) IMAGE_DEF=$(FLOW_BUILD)/placed.def IMAGE_PNG=$(FLOW_BUILD)/placed.png \
		IMAGE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" klayout -zz -r flow/layout_image.py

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
# after the routed hold pass unless named.
PIN_BASE_ODB ?= $(CURDIR)/build/base/results/asap7/lompoc_kc/$(HOLD_VARIANT)/6_final.odb
PIN_REDUCED_ODB ?= $(CURDIR)/build/reduced/results/asap7/lompoc_kc_reduced/$(HOLD_VARIANT)/6_final.odb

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
	$(MAKE) gp $(CI_VARIANT)
	$(MAKE) -k flow-gate signoff-early check-start check-slvt check-floorplan $(CI_VARIANT) \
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
	$(MAKE) floorplan $(CI_REDUCED)
	$(MAKE) -k ci-reduced-early check-start pin-check $(CI_REDUCED) \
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
