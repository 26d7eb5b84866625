NETSIM_DIR ?= $(BUILD)/netsim
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_DEF ?= $(BUILD)/final.def
MBIST_NETLIST ?= $(SCAN_NETLIST)
MBIST_FAULT_BIT ?= every
RESET_NETLIST ?= $(BUILD)/synth.v
SCAN_ACCESS ?= $(BUILD)/handoff/scan_access.txt
SCAN_ORDER ?= $(BUILD)/handoff/scan_chains.txt
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 2

CELL_MODEL_DIR = $(KIT)/verilog/stdcell
MACRO_MODELS = tb/macros/macro_fault_pkg.sv $(filter-out tb/macros/macro_fault_pkg.sv,$(sort $(wildcard tb/macros/*.sv)))
NETSIM_RUN = $(SIM) sim --timescale 1ns/1ps --seed $(NETSIM_SEED) --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --cache $(abspath $(NETSIM_DIR))/cache

.PHONY: scan-access scan-sim mbist-sim reset-sim reset-sim-rtl reset-sim-netlist

# A run passes only when the simulator exits 0 and the testbench printed its pass line, so a crash,
# a time-out or a missing file fails.
define netsim_judge
status=$$?; \
  grep "^ERROR" $(1) | head -10; \
  grep -E "$(2)" $(1); \
  test $$status -eq 0 && grep -q "$(3)" $(1)
endef

# The kit models its cells in the RVT flavor only, so the LVT and SLVT cells are renamed copies.
# The copies leave out the shared tables, which the SEQ file also holds twice. Two filler cells of
# the LEF have no model and get empty ones.
$(NETSIM_DIR)/cells.v: $(wildcard $(CELL_MODEL_DIR)/*.v)
	@mkdir -p $(@D)
	{ awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
	    $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v; \
	  for flavor in R L SL; do \
	    for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v; do \
	      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file; \
	    done; \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' DECAPx2b $$flavor TAPCELL_WITH_FILLER $$flavor; \
	  done; } > $@

# scan access description
scan-access: $(SCAN_ACCESS)

$(SCAN_ACCESS): $(SCAN_NETLIST) $(SCAN_DEF) rtl/precoder.sv scripts/scan_access.py scripts/check_scan.py scripts/netlist.py scripts/layout.py $(wildcard constraints/*.sdc)
	python3 scripts/scan_access.py $(SCAN_NETLIST) --def $(SCAN_DEF) --rtl rtl/precoder.sv --order $(SCAN_ORDER) -o $@

# Scan shift through every chain of the stitched netlist. The probes on the scan cells are written
# from the description, so a cell out of its described place fails the run.
scan-sim: $(SCAN_ACCESS) $(NETSIM_DIR)/cells.v
	@mkdir -p $(NETSIM_DIR)/scan
	python3 scripts/scan_probes.py $(SCAN_ACCESS) -o $(NETSIM_DIR)/scan/scan_cells.svh
	@printf '%s\n' +incdir+$(abspath $(NETSIM_DIR)/scan) $(abspath $(NETSIM_DIR)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv) > $(NETSIM_DIR)/scan/files.f
	$(NETSIM_RUN) -f $(NETSIM_DIR)/scan/files.f --top scan_shift_tb -nospecify +scan_access=$(abspath $(SCAN_ACCESS)) \
	  > $(NETSIM_DIR)/scan/scan_sim.log 2>&1; \
	  $(call netsim_judge,$(NETSIM_DIR)/scan/scan_sim.log,^(scan chain|scan cells|SCAN SHIFT),^SCAN SHIFT PASS)

# Memory test sessions by the description's sequence, one without a fault and then one with a fault
# planted in the macro of each mbist_fail bit, or of bit MBIST_FAULT_BIT alone when it is a number.
mbist-sim: $(SCAN_ACCESS) $(NETSIM_DIR)/cells.v
	@mkdir -p $(NETSIM_DIR)/mbist
	@printf '%s\n' $(abspath $(NETSIM_DIR)/cells.v $(MACRO_MODELS) $(MBIST_NETLIST) tb/mbist_session_tb.sv) > $(NETSIM_DIR)/mbist/files.f
	$(NETSIM_RUN) -f $(NETSIM_DIR)/mbist/files.f --top mbist_session_tb -nospecify +scan_access=$(abspath $(SCAN_ACCESS)) \
	  $(if $(filter every,$(MBIST_FAULT_BIT)),+fault_every,+fault_bit=$(MBIST_FAULT_BIT)) > $(NETSIM_DIR)/mbist/mbist_sim.log 2>&1; \
	  $(call netsim_judge,$(NETSIM_DIR)/mbist/mbist_sim.log,^(mbist|MBIST SESSION),^MBIST SESSION PASS)

# known control outputs after reset, on the RTL and on the synthesized netlist
reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl: $(NETSIM_DIR)/cells.v
	@mkdir -p $(NETSIM_DIR)/reset_rtl
	@printf '%s\n' $(abspath $(RTL_FILES) $(MACRO_MODELS) $(NETSIM_DIR)/cells.v tb/reset_x_tb.sv) > $(NETSIM_DIR)/reset_rtl/files.f
	$(NETSIM_RUN) -f $(NETSIM_DIR)/reset_rtl/files.f --top reset_x_tb > $(NETSIM_DIR)/reset_rtl/reset_sim.log 2>&1; \
	  $(call netsim_judge,$(NETSIM_DIR)/reset_rtl/reset_sim.log,^(reset_x|RESET X),^RESET X PASS)

reset-sim-netlist: $(RESET_NETLIST) $(NETSIM_DIR)/cells.v
	@mkdir -p $(NETSIM_DIR)/reset_netlist
	@printf '%s\n' $(abspath $(NETSIM_DIR)/cells.v $(MACRO_MODELS) $(RESET_NETLIST) tb/reset_x_tb.sv) > $(NETSIM_DIR)/reset_netlist/files.f
	$(NETSIM_RUN) -f $(NETSIM_DIR)/reset_netlist/files.f --top reset_x_tb -nospecify > $(NETSIM_DIR)/reset_netlist/reset_sim.log 2>&1; \
	  $(call netsim_judge,$(NETSIM_DIR)/reset_netlist/reset_sim.log,^(reset_x|RESET X),^RESET X PASS)
