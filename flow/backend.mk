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

# views for the chip's integration: GDS, the scan- and BIST-inserted netlist, parasitics, a
# self-contained SDC and a timing model at SS and at FF for each mode, a LEF abstract, and the scan and
# BIST access description
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = SS FF
HANDOFF_INPUTS = $(BUILD)/10_finish.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.gds
HANDOFF_CHECK = $(BUILD)/handoff_check

# The hand-off constraints, their read-back and the timing models run in OpenROAD's timer, the one that
# sign-off uses. The sign-off helper's measure of the clock tree needs OpenSTA's own commands, and the
# place-and-route tool's timer found the lanes 17 ps short of the period in func and 155 ps in mbist
# on a layout that sign-off passes, which went into each model's minimum period.
TIMER = openroad
TIMER_RUN = $(TIMER) -threads $(THREADS) -no_splash -exit

.PHONY: handoff handoff-check handoff-liberty

# The kit's clock gates carry their clock arc only when "(ENA) + (!ENA * SE)", which OpenSTA takes
# as false with SE held at 1, so in shift mode the registers behind every gate and the scan
# inputs went untimed. The timer steps read copies of the sequential libraries without that condition.
HANDOFF_LIBERTY = $(BUILD)/liberty
GATE_LIBS = $(foreach flavor,LVT RVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

handoff-liberty:
	@mkdir -p $(HANDOFF_LIBERTY)
	for lib in $(GATE_LIBS); do \
	  grep -q 'when : "(ENA) + (!ENA \* SE)";' $$lib || { echo "$$lib has no clock gate condition to take out"; exit 1; }; \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(HANDOFF_LIBERTY)/$$(basename $$lib); \
	done

# The hand-off takes the final layout as it stands and starts no layout stage, whatever the digests say.
handoff:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "$$file is missing: the final layout comes first"; exit 1; }; done
	$(MAKE) scan-access -o $(BUILD)/final.v
	$(MAKE) handoff-liberty
	@mkdir -p $(HANDOFF)/constraints $(LOGS)
	rm -f $(HANDOFF)/constraints/*.sdc $(HANDOFF)/*.lib
	$(PNR_RUN) -log $(LOGS)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/abstract.log; exit 1; }
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(TIMER_RUN) -log $(LOGS)/handoff_sdc_$${mode}_$$corner.log \
	    flow/handoff_sdc.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(MAKE) handoff-models
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef $(HANDOFF)/
	$(MAKE) handoff-check
	ls -l $(HANDOFF) $(HANDOFF)/constraints

# A timing model for each mode and corner, one a session. The chip reads the models of the slow corner
# for setup and those of the fast corner for hold, so the fast ones carry each output's early path.
# The measured arcs are put into the timer's model behind the chip's drivers, whose delays on the
# model's pins are found at a chip top of one instance.
HANDOFF_WORK = $(BUILD)/handoff_models
HANDOFF_EARLY_CORNERS = FF

.PHONY: handoff-models

handoff-models: handoff-liberty
	@mkdir -p $(HANDOFF_WORK) $(LOGS)
	python3 scripts/model_top.py $(BUILD)/final.v --out-verilog $(HANDOFF_WORK)/chip_top.v
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$(DESIGN)_$${mode}_$$corner; \
	  delay=$$(case " $(HANDOFF_EARLY_CORNERS) " in *" $$corner "*) echo min;; *) echo max;; esac); \
	  python3 scripts/model_top.py $(BUILD)/final.v --sdc $(HANDOFF)/constraints/$${mode}_$$corner.sdc --corner $$corner \
	    --out-verilog $(HANDOFF_WORK)/chip_top.v --out-sdc $(HANDOFF_WORK)/$${mode}_$$corner.sdc || exit 1; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DELAY=$$delay HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(TIMER_RUN) -log $(LOGS)/timing_model_$$name.log flow/timing_model.tcl \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/timing_model_$$name.log; exit 1; }; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(TIMER_RUN) -log $(LOGS)/model_drivers_$$name.log flow/model_drivers.tcl \
	    > /dev/null 2>&1 || { tail -20 $(LOGS)/model_drivers_$$name.log; exit 1; }; \
	  python3 scripts/model_arcs.py $(HANDOFF_WORK)/$$name.lib $(HANDOFF_WORK)/$$name.checks.tsv \
	    $(HANDOFF_WORK)/$$name.drivers.tsv -o $(HANDOFF)/$$name.lib || exit 1; \
	done; done

# the abstract held to the final DEF, each hand-off SDC read back on the final netlist and SPEF
# beside the flow's own, one corner a session, then the timing models against flat timing at a chip
# top
handoff-check: handoff-liberty
	python3 scripts/check_abstract.py $(HANDOFF)/$(DESIGN).lef --def $(BUILD)/final.def
	@mkdir -p $(HANDOFF_CHECK) $(BUILD)/reports
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for kind in flow handoff; do \
	  sdc=$$(test $$kind = flow && echo constraints/$$mode.sdc || echo $(HANDOFF)/constraints/$${mode}_$$corner.sdc); \
	  READBACK_SDC=$$sdc READBACK_CORNER=$$corner READBACK_FIGURES=$(HANDOFF_CHECK)/$${mode}_$${corner}_$$kind.tsv \
	    $(TIMER_RUN) -log $(HANDOFF_CHECK)/$${mode}_$${corner}_$$kind.log flow/sdc_readback.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK)/$${mode}_$${corner}_$$kind.log; exit 1; }; \
	done; done; done
	python3 scripts/check_handoff_sdc.py $(HANDOFF_CHECK) --report $(BUILD)/reports/handoff_sdc.txt
	$(MAKE) model-check

# The chip top of one instance timed under each mode's hand-off constraints, at SS for setup and at
# FF for hold, with the block as its model and flat. MODEL_CHECK_MODELS names other models to judge.
MODEL_CHECK = $(BUILD)/model_check
MODEL_CHECK_MODELS ?= $(HANDOFF)
MODEL_CHECK_REPORT ?= $(BUILD)/reports/model_timing.txt

.PHONY: model-check model-check-bad

model-check: handoff-liberty
	@mkdir -p $(MODEL_CHECK) $(BUILD)/reports
	python3 scripts/model_top.py $(BUILD)/final.v --out-verilog $(MODEL_CHECK)/chip_top.v
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/model_top.py $(BUILD)/final.v --sdc $(HANDOFF)/constraints/$${mode}_$$corner.sdc --corner $$corner \
	    --out-verilog $(MODEL_CHECK)/chip_top.v --out-sdc $(MODEL_CHECK)/$${mode}_$$corner.sdc || exit 1; \
	  for kind in model flat; do \
	    test $$kind = flat -a -f $(MODEL_CHECK)/$${mode}_$${corner}_flat.tsv -a "$(MODEL_CHECK_FLAT)" = keep && continue; \
	    MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_KIND=$$kind MODEL_WORK=$(MODEL_CHECK) \
	      MODEL_LIBERTY=$(MODEL_CHECK_MODELS)/$(DESIGN)_$${mode}_$$corner.lib \
	      $(TIMER_RUN) -log $(MODEL_CHECK)/$${mode}_$${corner}_$$kind.log flow/model_timing.tcl > /dev/null 2>&1 \
	      || { tail -20 $(MODEL_CHECK)/$${mode}_$${corner}_$$kind.log; exit 1; }; \
	  done; \
	done; done
	python3 scripts/check_model_timing.py $(MODEL_CHECK) --models $(MODEL_CHECK_MODELS) --report $(MODEL_CHECK_REPORT)

# the check seen failing: the slow corner's functional model with the setup of s_axis_tlast moved by
# 10 ps, judged against the flat figures of the last model check
MODEL_CHECK_BAD = $(BUILD)/model_check_bad

model-check-bad:
	@test -f $(MODEL_CHECK)/func_SS_flat.tsv || { echo "run make model-check first"; exit 1; }
	rm -rf $(MODEL_CHECK_BAD)
	mkdir -p $(MODEL_CHECK_BAD)
	cp $(HANDOFF)/$(DESIGN)_*.lib $(MODEL_CHECK)/*_flat.tsv $(MODEL_CHECK_BAD)/
	perl -0pe 's/(pin\("s_axis_tlast"\).*?setup_rising;.*?values\(")([-\d.]+)(".*?values\(")([-\d.]+)/$$1.($$2 + 10).$$3.($$4 + 10)/se or die "no setup of s_axis_tlast\n"' \
	  $(HANDOFF)/$(DESIGN)_func_SS.lib > $(MODEL_CHECK_BAD)/$(DESIGN)_func_SS.lib
	diff $(HANDOFF)/$(DESIGN)_func_SS.lib $(MODEL_CHECK_BAD)/$(DESIGN)_func_SS.lib; test $$? -eq 1
	$(MAKE) model-check MODEL_CHECK=$(MODEL_CHECK_BAD) MODEL_CHECK_MODELS=$(MODEL_CHECK_BAD) MODEL_CHECK_FLAT=keep \
	  MODEL_CHECK_REPORT=$(MODEL_CHECK_BAD)/model_timing.txt; status=$$?; \
	  echo "model check on the moved model exit $$status"; test $$status -ne 0
