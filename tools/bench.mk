LANES8_DIR = $(BUILD)/lanes8
SEQ_CELL_MODEL = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
BENCH_MODELS = tb/macros/macro_fault_pkg.sv $(filter-out tb/macros/macro_fault_pkg.sv,$(sort $(wildcard tb/macros/*.sv)))

.PHONY: bench-lanes8

# The bench runs on a copy of the RTL whose package sets 8 lanes, since the bench may not override
# parameters. The kit's sequential cell models give the clock gate.
bench-lanes8:
	@mkdir -p $(LANES8_DIR)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 8;/' rtl/precoder_pkg.sv > $(LANES8_DIR)/precoder_pkg.sv
	grep -q 'localparam int LANES = 8;' $(LANES8_DIR)/precoder_pkg.sv
	{ echo $(LANES8_DIR)/precoder_pkg.sv; for file in $(filter-out rtl/precoder_pkg.sv,$(RTL_FILES)); do echo $$file; done; \
	  echo $(SEQ_CELL_MODEL); for file in $(BENCH_MODELS) tb/precoder_tb.sv; do echo $$file; done; } > $(LANES8_DIR)/files.f
	for run in workload config_change; do \
	  $(SIM) sim -f $(LANES8_DIR)/files.f --top precoder_tb --seed 1 --threads 1 --build-threads 2 --cache $(abspath $(LANES8_DIR))/cache \
	    +test=$$run +lanes=8 +period_ns=0.6897 > $(LANES8_DIR)/$$run.log 2>&1; \
	  status=$$?; grep -E "FIGURE|BENCH" $(LANES8_DIR)/$$run.log; \
	  test $$status -eq 0 && tail -5 $(LANES8_DIR)/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done
