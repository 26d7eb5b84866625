BACKEND_STAGES = 7_global_route 8_detail_route 9_eco 10_finish
STAGE_SCRIPT_7_global_route = flow/global_route.tcl
STAGE_SCRIPT_8_detail_route = flow/detail_route.tcl
STAGE_SCRIPT_9_eco = flow/eco.tcl
STAGE_SCRIPT_10_finish = flow/finish.tcl
STAGE_BEFORE_7_global_route = 6_clock_tree
STAGE_BEFORE_8_detail_route = 7_global_route
STAGE_BEFORE_9_eco = 8_detail_route
STAGE_BEFORE_10_finish = 9_eco
$(foreach stage,$(BACKEND_STAGES),$(eval STAGE_INPUT_$(stage) = $(BUILD)/$(stage).odb))
$(foreach stage,7_global_route 10_finish,$(eval $(call pnr_stage,$(stage))))

# The router's result depends on its thread count, so the routing stages keep their own, whatever
# THREADS says, and a new count starts them again.
ROUTE_THREADS ?= 8
ROUTE_RUN = $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR_RUN))

define route_stage
$(BUILD)/$(1).sum: FORCE $(BUILD)/$(STAGE_BEFORE_$(1)).sum
	$$(call digest,$(STAGE_SCRIPT_$(1)) flow/settings.tcl $(CONSTRAINTS) tools/tools.mk $(FLOW_HOOKS) $(BUILD)/$(STAGE_BEFORE_$(1)).sum,$(ROUTE_THREADS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum | $(STAGE_INPUT_$(STAGE_BEFORE_$(1)))
	@mkdir -p $(LOGS)
	$(ROUTE_RUN) -log $(LOGS)/$(1).log $(STAGE_SCRIPT_$(1)) > /dev/null 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
endef
$(foreach stage,8_detail_route 9_eco,$(eval $(call route_stage,$(stage))))

.PHONY: global_route route eco finish gds power_sources

global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/routed.def
eco: $(BUILD)/9_eco.odb
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds
power_sources: $(BUILD)/reports/power_sources.toml

$(BUILD)/routed.def: | $(BUILD)/8_detail_route.odb
	@test -f $@ || { echo "detailed routing wrote no DEF"; exit 1; }

$(BUILD)/final.def: | $(BUILD)/10_finish.odb
	@test -f $@ || { echo "the finishing stage wrote no DEF"; exit 1; }

$(BUILD)/final.v: | $(BUILD)/10_finish.odb
	@test -f $@ || { echo "the finishing stage wrote no netlist"; exit 1; }

# the stream merge runs in KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/gds.sum: FORCE $(BUILD)/10_finish.sum
	$(call digest,flow/gds.py $(BUILD)/10_finish.sum,)

$(BUILD)/final.gds: $(BUILD)/gds.sum | $(BUILD)/final.def
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

$(BUILD)/power_sources.sum: FORCE $(BUILD)/10_finish.sum
	$(call digest,flow/power_sources.py $(BUILD)/10_finish.sum,)

$(BUILD)/reports/power_sources.toml: $(BUILD)/power_sources.sum | $(BUILD)/final.def
	python3 flow/power_sources.py $(BUILD)/final.def > $@
	@grep '^#' $@

# the final layout timed in each sign-off mode on its extracted parasitics, one mode a run
TIMING_MODES = func mbist shift
TIMING_THREADS ?= 4
TIMING_RUN = $(subst -threads $(THREADS),-threads $(TIMING_THREADS),$(PNR_RUN))

.PHONY: routed-timing

routed-timing:
	@mkdir -p $(LOGS) $(BUILD)/reports
	@rm -f $(foreach mode,$(TIMING_MODES),$(BUILD)/reports/routed_timing_$(mode).txt)
	@for mode in $(TIMING_MODES); do \
	  TIMING_MODE=$$mode $(TIMING_RUN) -log $(LOGS)/routed_timing_$$mode.log flow/routed_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/routed_timing_$$mode.log; exit 1; }; \
	  cat $(BUILD)/reports/routed_timing_$$mode.txt; \
	done

# views for the chip's integration: GDS, the scan- and BIST-inserted netlist, parasitics, the
# constraints of the three modes, a LEF abstract, a timing model for each corner, and the scan and
# BIST access description
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/core_clk.sdc constraints/ports.sdc

.PHONY: handoff

handoff: $(BUILD)/final.gds $(BUILD)/final.def scan-access
	@mkdir -p $(HANDOFF)/constraints
	$(PNR_RUN) -log $(LOGS)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/abstract.log; exit 1; }
	for corner in SS FF; do \
	  HANDOFF_CORNER=$$corner $(PNR_RUN) -log $(LOGS)/timing_model_$$corner.log flow/timing_model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/timing_model_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(HANDOFF)/
	cp $(HANDOFF_SDC) $(HANDOFF)/constraints/
	ls -l $(HANDOFF)
