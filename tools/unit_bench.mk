UNIT_DIR = $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_CYCLES ?= 4000000
UNIT_MULTIPLIER ?= rtl/complex_multiplier.sv

.PHONY: unit-multiplier

# The multiplier against the four-product form of release 1.0 and the integer products, every output
# cycle. UNIT_MULTIPLIER takes another copy of the module, to see the testbench fail on a bad one.
unit-multiplier:
	@mkdir -p $(UNIT_DIR)
	$(SIM) sim $(UNIT_MULTIPLIER) tb/complex_multiplier_tb.sv --top complex_multiplier_tb --timescale 1ns/1ps \
	  --seed $(UNIT_SEED) --threads 1 --build-threads 2 +cycles=$(UNIT_CYCLES) > $(UNIT_DIR)/complex_multiplier.log 2>&1; \
	  status=$$?; grep -E "^ERROR|^UNIT" $(UNIT_DIR)/complex_multiplier.log | head -12; \
	  test $$status -eq 0 && grep -q "^UNIT PASS" $(UNIT_DIR)/complex_multiplier.log
