export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = lompoc_kc

# REVISION
REVISION ?= base
ifeq ($(REVISION),base)
export DESIGN_NICKNAME = lompoc_kc
export STRIP_REMOVED = 0
else ifeq ($(REVISION),reduced)
# The reduced revision starts from the base's frozen, scan-inserted netlist.
export DESIGN_NICKNAME = lompoc_kc_reduced
export STRIP_REMOVED = 1
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/base/out/lompoc_kc.scan.v
export SIZE_NETLIST_ODB = $(PROJECT_DIR)/build/base/results/asap7/lompoc_kc/base/1_synth.odb
else
$(error REVISION must be base or reduced, not $(REVISION))
endif

# SOURCES
RTL_FILES ?= $(PROJECT_DIR)/rtl/kc_pkg.sv $(filter-out %/kc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/lompoc_kc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
CORNERS ?= WC BC
export CORNERS
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock FAx1/HAxp5 adder map gives slow carry chains at this size, and
# ABC runs once with the flow's own speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/post_synth.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
# Setup repair at the floorplan only chases the unbuffered scan enable, so
# the stage keeps to removing buffers.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export CORE_UTILIZATION_PCT = 43
# Core of run base-07, fixed at RTL freeze (commit 9ac6792).
export CORE_OUTLINE_UM = 242.352 120.960
export REDUCED_UTILIZATION_PCT = 48
export HEIGHT_STEP_UM = 2.16
export CORE_MARGIN_UM = 1.08
# The band above the macro rows holds the read-port registers, both
# crossbars and the operand registers. Its height follows from the
# crossbars' east-west wiring, as derived in the specification.
export MACRO_TOP_STEPS = 13
export PAIR_CHANNEL_MIN_UM = 8.64
export PAIR_GAP_UM = 0.872
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export WEST_PIN_PITCH_TRACKS = 2
export EDGE_PIN_PITCH_TRACKS = 4
export PIN_GROUP_GAP_TRACKS = 4

# PLACEMENT
# At 0.60 the logic packed to 60-77% locally while the east half stayed
# empty, and detailed routing (run base-05) ended its first pass with 39,334
# markers. Run base-07 placed at 0.45, and half of its markers were still M2
# end-of-line keep-outs between the pins of abutting cells, in the south as
# much as above the macros. One free site on each side of every cell leaves
# the M2 ends room. The padding counts in the placer's density, so 0.55 with
# it spreads the cells about as far as 0.45 did without.
# With the padding the cells fill 46% of the free core. At 0.55 the placer
# left the south-east of the core empty, at 0.50 it fills the core.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
# The placer's own routability estimate reads about 1.25 here while global
# routing shows no overflow, so its cell inflation only costs time and slack.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SCAN_CHAINS = 16
export SCAN_FABRIC_CHAINS = 4

# CLOCK TREE
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The stock repair after the tree keeps port delays written against an ideal
# clock, so the hook reads the SDC again first and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PROJECT_SDC = $(PROJECT_DIR)/constraints/lompoc_kc.sdc
export MACRO_CLOCK_EARLY_PS = 60
# The SDC's 8 ps hold uncertainty is the only hold margin.
export HOLD_SLACK_MARGIN = 0
export HOLD_BUFFER_PERCENT = 10
export HOLD_REPAIR_ROUNDS = 4
# Repair after the tree works on every failing endpoint at both corners,
# about 14 s an iteration here, so it is capped.
export CTS_SETUP_ITERATIONS = 50

# GLOBAL ROUTE
# The layer capacities are set at the floorplan and again before global
# routing, so that a database floorplanned with other settings routes with
# these.
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Capacity kept back on M5 to M7. On the reduced revision's tree, 0.25 left
# overflow on M4 to M6 in the band above the macros (29 in run reduced-05,
# again in reduced-06) with M7 at 16% use, and 0.15 routed with none.
export GRT_UPPER_ADJUSTMENT = $(if $(filter reduced,$(REVISION)),0.15,0.25)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Timing is repaired after the tree only, since repair on global-route
# parasitics doubles the stage.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# Extraction at sign-off read base-07's worst setup path 13.5 ps worse than
# global route; the repair on global-route parasitics keeps this margin.
export GRT_SETUP_MARGIN_PS = 15
# Slew and hold margins at global route and the length of the second
# repair round; the reasons are given in the hook. A hold margin of 8 ps
# left 6,031 endpoints to repair on base-11's tree against 1,954 at none,
# so the margin covers the gap at SS and TT only and the ECO stage the rest.
export GRT_SLEW_MARGIN_PCT = 15
export GRT_HOLD_MARGIN_PS = 4
export GRT_SECOND_ITERATIONS = 200

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The router runs to its own end (64 passes at most). Its first pass took
# 48 minutes in run base-07 and left 32,833 markers.
