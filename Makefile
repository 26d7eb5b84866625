include tools/tools.mk

DESIGN = precoder
BUILD ?= build/$(DESIGN)
export RESULT_DIR = $(BUILD)
LOGS = $(BUILD)/logs
KIT = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(KIT)/lib/NLDM
MACROS = fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram_256x64

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
RTL_FILES ?= rtl/precoder_pkg.sv $(filter-out rtl/precoder_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SLOW_LIBS = $(foreach flavor,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS = $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
CONSTRAINTS = constraints/flow.sdc constraints/core_clk.sdc constraints/ports.sdc

.PHONY: synth cells floorplan place picture readme-picture netlist clock_tree ci signoff mbist-power FORCE
.PHONY: ci-function ci-placement ci-placed ci-layout ci-routed ci-clock
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
cells: $(BUILD)/reports/synth_units.txt
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/placed.def
picture: $(BUILD)/placed.png
netlist: $(BUILD)/placed.v

# the README's pictures, smaller copies of the placement's and of the final layout's
readme-picture: $(BUILD)/placed.png $(BUILD)/final.png
	convert $(BUILD)/placed.png -resize 960x doc/placement.png
	convert $(BUILD)/final.png -resize 960x doc/layout.png


clock_tree: $(BUILD)/6_clock_tree.odb

# the flow as far as it reaches
# continuous integration: every step runs and is recorded, and .ci/run prints the count
STEP = python3 scripts/ci_step.py
SIGNOFF_CONFIG = signoff/precoder.toml
CI_DIR = build/ci

# CI runs in three phases of two lanes side by side. The flow's lane takes THREADS cores (8) and the
# other lane's sign-off runs take CI_SIDE_JOBS, so that the two stay within the machine's 15.
CI_SIDE_JOBS ?= 7

# The second lane's output is kept until both have ended, so that the log reads lane by lane.
define lanes
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory $(2) > $(CI_DIR)/$(2).out 2>&1 & side=$$!; \
	  $(MAKE) --no-print-directory $(1); first=$$?; \
	  wait $$side; second=$$?; \
	  cat $(CI_DIR)/$(2).out; \
	  exit $$((first || second))
endef

ci:
	$(call lanes,ci-placement,ci-function)
	$(call lanes,ci-layout,ci-placed)
	$(call lanes,ci-routed,ci-clock)

ci-function:
	-$(STEP) signoff-function --timeout 3600 -- signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_JOBS) --only lock,design,bench,coverage,mutants
	-$(STEP) model-tests -- python3 -m pytest model -q
	-$(STEP) check-tests -- python3 -m pytest scripts -q
	-$(STEP) unit-benches --timeout 1800 -- $(MAKE) unit
	-$(STEP) mutant-proofs --timeout 900 -- $(MAKE) proof-solve-read proof-accumulator-tag equiv-packer-reset

ci-placement:
	-$(STEP) synthesis --timeout 3600 -- $(MAKE) synth cells
	-$(STEP) placement --timeout 3600 -- $(MAKE) place picture

ci-placed:
	-$(STEP) signoff-early --timeout 3600 -- signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_JOBS) --early $(BUILD)/placed.def
	-$(STEP) macros-grid --timeout 1800 -- signoff run $(SIGNOFF_CONFIG) -j $(CI_SIDE_JOBS) --only macros,grid -D layout=$(BUILD)/placed.def
	-$(STEP) floorplan-targets --pending check_floorplan -- python3 scripts/check_floorplan.py $(BUILD)/placed.def --floorplan-def $(BUILD)/3_scan_swap.def
	-$(STEP) scan-chains -- python3 scripts/check_scan.py $(BUILD)/placed.def
	-$(STEP) slvt-placed -- python3 scripts/check_vt.py $(BUILD)/placed.def --by-unit

ci-layout:
	-$(STEP) layout --timeout 5400 -- $(MAKE) finish gds power_sources

# the routing and slack checks of the sign-off command are left to make signoff
ci-routed:
	-$(STEP) router-markers --pending check_markers -- python3 scripts/check_markers.py $(BUILD)/reports
	-$(STEP) routed-timing --timeout 1800 -- $(MAKE) routed-timing
	-$(STEP) routed-slack --pending check_routed_slack -- python3 scripts/check_routed_slack.py $(BUILD)/reports
	-$(STEP) slvt-final --pending check_vt_final -- python3 scripts/check_vt.py $(BUILD)/final.def --by-unit
	-$(STEP) scan-final -- python3 scripts/check_scan.py $(BUILD)/final.def
	-$(STEP) scan-shift-sim --timeout 1800 -- $(MAKE) scan-access scan-sim
	-$(STEP) mbist-sim --timeout 1800 -- $(MAKE) scan-access mbist-sim
	-$(STEP) reset-sim --timeout 1800 -- $(MAKE) reset-sim
	-$(STEP) equivalence --timeout 3600 -- $(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final.v

ci-clock:
	-$(STEP) clock --pending check_clock -- python3 scripts/check_clock.py $(BUILD)/final.def --spef $(BUILD)/final.spef --work $(BUILD)/ci/clock

# the whole sign-off on the final layout, then the project's own scripts, then power and IR drop
# in each MBIST turn. The configurations read the bump feed points of the final layout as well as
# the layout itself, so a clean checkout builds both first. The project's steps run as CI runs them:
# a miss that signoff/pending lists passes, and every step runs whatever an earlier one gave.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_STEP = CI_STEP_DIR=$(BUILD)/signoff/steps python3 scripts/ci_step.py

signoff: finish gds power_sources
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@$(SIGNOFF_STEP) --reset
	-$(SIGNOFF_STEP) clock --pending check_clock -- \
	  python3 scripts/check_clock.py $(BUILD)/final.def --spef $(BUILD)/final.spef --work $(BUILD)/signoff/clock
	-$(SIGNOFF_STEP) floorplan --pending check_floorplan -- \
	  python3 scripts/check_floorplan.py $(BUILD)/final.def --stage routed --floorplan-def $(BUILD)/3_scan_swap.def
	-$(SIGNOFF_STEP) scan -- python3 scripts/check_scan.py $(BUILD)/final.def
	-$(SIGNOFF_STEP) slvt --pending check_vt_final -- python3 scripts/check_vt.py $(BUILD)/final.def --by-unit
	-$(SIGNOFF_STEP) simulations -- $(MAKE) scan-access scan-sim mbist-sim reset-sim
	-$(SIGNOFF_STEP) mbist-power -- $(MAKE) -j $(MBIST_POWER_RUNS) mbist-power
	@$(SIGNOFF_STEP) --summary

# Each MBIST turn is a configuration of its own, since the macro kind under test decides which
# figure is added to the Liberty power, and the Gram and factor group has four sub-turns. The runs
# go four at a time, some 7 GB each, within the machine's memory and cores.
MBIST_TURNS = channel factor_0 factor_1 factor_2 factor_3 solve beam
MBIST_POWER_RUNS ?= 4

.PHONY: $(addprefix mbist-power-,$(MBIST_TURNS))

mbist-power: $(addprefix mbist-power-,$(MBIST_TURNS))

$(addprefix mbist-power-,channel solve beam): mbist-power-%:
	signoff run signoff/precoder_mbist_$*.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/mbist_$*

$(addprefix mbist-power-factor_,0 1 2 3): mbist-power-factor_%:
	signoff run signoff/precoder_mbist_factor.toml --only power,ir -j $(SIGNOFF_JOBS) -D part=$* \
	  -D part_from=mbist_factor_$*_from_ns -D part_to=mbist_factor_$*_to_ns --out build/signoff/mbist_factor_$*

# A stage runs again only when the digest of its inputs changes. Each digest is rewritten only when
# its content differs, so file dates never start a stage on their own.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sum: FORCE
	$(call digest,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_GOAL) $(SYNTH_TRIES) $(SYNTH_DONT_USE))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_TRIES=$(SYNTH_TRIES) SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/reports SYNTH_STAGES=$(BUILD)/stages \
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "$(SYNTH_SUMMARY)" $(LOGS)/synth.log || true

$(BUILD)/cells.sum: FORCE $(BUILD)/synth.sum
	$(call digest,flow/cell_report.py $(BUILD)/synth.sum,)

$(BUILD)/reports/synth_units.txt: $(BUILD)/cells.sum | $(BUILD)/synth.v
	python3 flow/cell_report.py $(BUILD)/synth.v $(addprefix --lef ,$(CELL_LEFS)) > $@
	@cat $@

# place-and-route stages, each from the database of the one before
PNR_STAGES = 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_detail_place 6_clock_tree
STAGE_SCRIPT_1_floorplan = flow/floorplan.tcl
STAGE_SCRIPT_2_power_grid = flow/power_grid.tcl
STAGE_SCRIPT_3_scan_swap = flow/scan_swap.tcl
STAGE_SCRIPT_4_global_place = flow/global_place.tcl
STAGE_SCRIPT_5_detail_place = flow/detail_place.tcl
STAGE_SCRIPT_6_clock_tree = flow/clock_tree.tcl
STAGE_BEFORE_1_floorplan = synth
STAGE_BEFORE_2_power_grid = 1_floorplan
STAGE_BEFORE_3_scan_swap = 2_power_grid
STAGE_BEFORE_4_global_place = 3_scan_swap
STAGE_BEFORE_5_detail_place = 4_global_place
STAGE_BEFORE_6_clock_tree = 5_detail_place
STAGE_INPUT_synth = $(BUILD)/synth.v
$(foreach stage,$(PNR_STAGES),$(eval STAGE_INPUT_$(stage) = $(BUILD)/$(stage).odb))

define pnr_stage
$(BUILD)/$(1).sum: FORCE $(BUILD)/$(STAGE_BEFORE_$(1)).sum
	$$(call digest,$(STAGE_SCRIPT_$(1)) flow/settings.tcl $(CONSTRAINTS) tools/tools.mk $(FLOW_HOOKS) $(BUILD)/$(STAGE_BEFORE_$(1)).sum,)

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum | $(STAGE_INPUT_$(STAGE_BEFORE_$(1)))
	@mkdir -p $(LOGS)
	$(PNR_RUN) -log $(LOGS)/$(1).log $(STAGE_SCRIPT_$(1)) > /dev/null 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

$(BUILD)/placed.def: | $(BUILD)/5_detail_place.odb
	@test -f $@ || { echo "detailed placement wrote no DEF"; exit 1; }

$(BUILD)/picture.sum: FORCE $(BUILD)/5_detail_place.sum
	$(call digest,flow/picture.tcl flow/settings.tcl $(BUILD)/5_detail_place.sum,)

$(BUILD)/placed.png: $(BUILD)/picture.sum | $(BUILD)/placed.def
	$(PICTURE_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -f $@ || { echo "no picture written"; exit 1; }

$(BUILD)/netlist.sum: FORCE $(BUILD)/5_detail_place.sum
	$(call digest,flow/write_netlist.tcl flow/settings.tcl tools/tools.mk $(BUILD)/5_detail_place.sum,)

$(BUILD)/placed.v: $(BUILD)/netlist.sum | $(BUILD)/placed.def
	@mkdir -p $(LOGS)
	$(PNR_RUN) -log $(LOGS)/write_netlist.log flow/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/write_netlist.log; exit 1; }
	@test -f $@ || { echo "the netlist was not written"; exit 1; }

# sram_solve against the mutant of its collar that loads the read register in every functional
# cycle, by model checking, because the equivalence checker finds no relation between the two read
# registers (tools/equiv.mk). The kit's clock gate and register file are replaced by models.
# ABC hangs with a long TMPDIR, so the check runs with /tmp.
PROOF_SOLVE_DIR = $(BUILD)/proofs/solve_read
PROOF_SOLVE_FILES = tb/proofs/ICGx4_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sram_solve.sv tb/proofs/fakeregfile_64x64.sv
PROOF_SOLVE_HARNESS ?= tb/proofs/solve_read.sv

.PHONY: proof-solve-read

proof-solve-read:
	rm -rf $(PROOF_SOLVE_DIR)
	mkdir -p $(PROOF_SOLVE_DIR)
	perl -p -e 's/(read_issued <= test_active \? test_read : )func_read;/$${1}1\x27b1;/ and $$found = 1;' \
	  -e 'END { die "no load of read_issued\n" unless $$found }' \
	  rtl/mbist_collar.sv > $(PROOF_SOLVE_DIR)/mbist_collar_mutant.sv
	@{ echo "[options]"; \
	   echo "mode prove"; \
	   echo "multiclock on"; \
	   echo; \
	   echo "[engines]"; \
	   echo "abc pdr"; \
	   echo; \
	   echo "[script]"; \
	   echo "read_verilog -sv -formal $(notdir $(PROOF_SOLVE_FILES)) mbist_collar.sv $(notdir $(PROOF_SOLVE_HARNESS))"; \
	   echo "hierarchy -top solve_read_proof"; \
	   echo "proc"; \
	   echo "flatten"; \
	   echo "rename solve_read_proof golden"; \
	   echo "design -stash golden"; \
	   echo "read_verilog -sv -formal $(notdir $(PROOF_SOLVE_FILES)) mbist_collar_mutant.sv $(notdir $(PROOF_SOLVE_HARNESS))"; \
	   echo "hierarchy -top solve_read_proof"; \
	   echo "proc"; \
	   echo "flatten"; \
	   echo "rename solve_read_proof mutant"; \
	   echo "design -stash mutant"; \
	   echo "design -copy-from golden -as golden golden"; \
	   echo "design -copy-from mutant -as mutant mutant"; \
	   echo "read_verilog -sv -formal solve_read_miter.sv"; \
	   echo "prep -flatten -top solve_read_miter"; \
	   echo; \
	   echo "[files]"; \
	   for file in $(PROOF_SOLVE_FILES) rtl/mbist_collar.sv $(PROOF_SOLVE_HARNESS) tb/proofs/solve_read_miter.sv; do \
	     echo "$(CURDIR)/$$file"; \
	   done; \
	   echo "$(abspath $(PROOF_SOLVE_DIR))/mbist_collar_mutant.sv"; } > $(PROOF_SOLVE_DIR)/solve_read.sby
	cd $(PROOF_SOLVE_DIR) && TMPDIR=/tmp sby -f -d run solve_read.sby > sby.log 2>&1; \
	  status=$$?; \
	  grep -h "Assert failed\|summary: engine\|DONE" sby.log | sed 's/^SBY [0-9:]* //'; \
	  echo "model check exit $$status"; \
	  test $$status -eq 0

# mac_lane: a tag that reaches the accumulators with a kind that does not accumulate (none, or a
# trailing update) has index 0, from the first edge in reset on and for any inputs, so no gate of
# entries 1 and up needs the accumulating term of its enable. The reader stops on the names of
# mac_lane's own assertions, so they are left out and the checker's output is made the assertion
# after flattening. PROOF_LANE takes another copy of the lane.
PROOF_TAG_DIR = $(BUILD)/proofs/accumulator_tag
PROOF_LANE ?= rtl/mac_lane.sv
PROOF_TAG_FILES = rtl/precoder_pkg.sv tb/proofs/ICGx4_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/complex_multiplier.sv \
  $(PROOF_LANE) tb/proofs/accumulator_tag.sv

.PHONY: proof-accumulator-tag

proof-accumulator-tag:
	rm -rf $(PROOF_TAG_DIR)
	mkdir -p $(PROOF_TAG_DIR)
	@{ echo "[options]"; \
	   echo "mode prove"; \
	   echo "multiclock on"; \
	   echo; \
	   echo "[engines]"; \
	   echo "abc pdr"; \
	   echo; \
	   echo "[script]"; \
	   echo "read_slang --top mac_lane --single-unit --ignore-assertions $(notdir $(PROOF_TAG_FILES))"; \
	   echo "hierarchy -top mac_lane"; \
	   echo "proc"; \
	   echo "flatten"; \
	   echo "add -assert u_tag_check.holds"; \
	   echo "prep -top mac_lane"; \
	   echo; \
	   echo "[files]"; \
	   for file in $(abspath $(PROOF_TAG_FILES)); do \
	     echo "$$file"; \
	   done; } > $(PROOF_TAG_DIR)/accumulator_tag.sby
	cd $(PROOF_TAG_DIR) && TMPDIR=/tmp sby -f -d run accumulator_tag.sby > sby.log 2>&1; \
	  status=$$?; \
	  grep -h "Assert failed\|summary: engine\|DONE" sby.log | sed 's/^SBY [0-9:]* //'; \
	  echo "model check exit $$status"; \
	  test $$status -eq 0

$(BUILD)/layout_picture.sum: FORCE $(BUILD)/10_finish.sum
	$(call digest,flow/layout_picture.tcl flow/settings.tcl $(BUILD)/10_finish.sum,)

$(BUILD)/final.png: $(BUILD)/layout_picture.sum | $(BUILD)/final.def
	$(PICTURE_RUN) flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 || { tail -20 $(LOGS)/layout_picture.log; exit 1; }
	@test -f $@ || { echo "no picture written"; exit 1; }

include flow/backend.mk
include tools/equiv.mk
include tools/bench.mk
include tools/netlist_sim.mk
include tools/unit_bench.mk
