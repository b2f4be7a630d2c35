# ROUTED HOLD
# A last pass on the ECO stage's final database, timed on that database's
# own extraction, in a variant of its own. The ECO stage repairs on
# estimates of the nets that it changes, and its full route can bring back
# a longer wire than the estimate: on run reduced-20 a split leaf's parent
# net came out about 30 ps slower, a scan link missed hold by 19 ps at SS,
# and a port register under a moved branch lay 54.7 ps from the mean. The
# pass resizes clock buffers above port registers beyond 45 ps and puts
# delay cells in front of endpoints below the hold margin. It loads the
# typical corner as well, since sign-off times it. Its delay cells sit
# beside their endpoints on short new nets, so the margin covers little
# more than their routes.
HOLD_VARIANT ?= hold
ROUTED_HOLD_MARGIN_PS ?= 3
HOLD_INPUT = $(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/$(ECO_VARIANT)/
HOLD_FINAL_ODB = $(FLOW_BUILD)/results/asap7/$(FLOW_NICKNAME)/$(HOLD_VARIANT)/6_final.odb
HOLD_DIRS = $(foreach kind,results logs objects reports,$(FLOW_BUILD)/$(kind)/asap7/$(FLOW_NICKNAME)/$(HOLD_VARIANT))
HOLD_PLACED = $(FLOW_RESULTS)/6_routed_hold_placed.odb
HOLD_UNROUTED = $(FLOW_RESULTS)/6_routed_hold_unrouted.odb
HOLD_ROUTE_ENV = $(FLOW_ENV) CORNERS=WC ROUTE_UNROUTED_ODB=$(HOLD_UNROUTED)
HOLD_VIEWS = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds 6_final.sdc

# STAGE REUSE
STAGE_GROUPS += hold
STAGE_FILES_hold = flow/hold.mk flow/routed_hold.tcl flow/routed_hold_route.tcl flow/clock_leaf.tcl flow/fastroute.tcl flow/global_connect.tcl \
	flow/parasitics.tcl flow/layer_rc.tcl
STAGE_OUTPUTS_hold = $(HOLD_DIRS)
ECO_DIRS += $(HOLD_DIRS)

.PHONY: routed-hold hold-final hold-stage

routed-hold:
	$(MAKE) hold-stage FLOW_VARIANT=$(HOLD_VARIANT)

hold-final: $(HOLD_FINAL_ODB)

$(HOLD_FINAL_ODB): $(ECO_FINAL_ODB) $(STAGE_FILES_hold) constraints/lompoc_kc.sdc
	$(MAKE) hold-stage FLOW_VARIANT=$(HOLD_VARIANT)

# An input that meets the margin is passed on as it is, with the ECO
# stage's views.
hold-stage: $(FLOW_VARS)
	@test "$(FLOW_VARIANT)" != "$(ECO_VARIANT)" || { echo "routed-hold: the ECO variant would be overwritten"; exit 1; }
	@for input in $(addprefix $(HOLD_INPUT),$(HOLD_VIEWS) 6_1_fill.sdc 1_2_yosys.v); do \
		test -s $$input || { echo "routed-hold: missing or empty input $$input"; exit 1; }; done
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill-failed.odb $(FLOW_RESULTS)/6_final.* $(FLOW_RESULTS)/routed_hold_kept \
		$(HOLD_PLACED) $(HOLD_UNROUTED)
	cp $(HOLD_INPUT)6_1_fill.sdc $(HOLD_INPUT)6_final.sdc $(HOLD_INPUT)1_2_yosys.v $(FLOW_RESULTS)/
	$(FLOW_ENV) CORNERS="WC TC BC" HOLD_INPUT_ODB=$(HOLD_INPUT)6_final.odb HOLD_INPUT_SPEF=$(HOLD_INPUT)6_final.spef \
		HOLD_MARGIN_PS=$(ROUTED_HOLD_MARGIN_PS) HOLD_KEPT_FILE=$(FLOW_RESULTS)/routed_hold_kept \
		HOLD_PLACED_ODB=$(HOLD_PLACED) PROJECT_SDC=$(CURDIR)/constraints/lompoc_kc.sdc \
		$(OPENROAD) -log $(FLOW_LOGS)/6_routed_hold.log flow/routed_hold.tcl
	if test -s $(HOLD_PLACED); then \
		$(HOLD_ROUTE_ENV) ROUTE_INPUT_ODB=$(HOLD_PLACED) \
			$(OPENROAD) -log $(FLOW_LOGS)/6_routed_hold_route.log flow/routed_hold_route.tcl || \
		{ test -s $(HOLD_UNROUTED) && $(HOLD_ROUTE_ENV) ROUTE_INPUT_ODB=$(HOLD_UNROUTED) \
			$(OPENROAD) -log $(FLOW_LOGS)/6_routed_hold_reroute.log flow/routed_hold_route.tcl; }; \
	fi
	if test -s $(FLOW_RESULTS)/6_1_fill.odb; then \
		TMPDIR=/tmp $(ORFS) do-6_report do-gds; \
	elif test -e $(FLOW_RESULTS)/routed_hold_kept; then \
		cp $(addprefix $(HOLD_INPUT),$(HOLD_VIEWS)) $(FLOW_RESULTS)/; \
	else \
		echo "routed-hold: the pass wrote no database"; exit 1; \
	fi
	@for view in $(HOLD_VIEWS); do \
		test -s $(FLOW_RESULTS)/$$view || { echo "routed-hold: missing or empty $$view"; exit 1; }; done
