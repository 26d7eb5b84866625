UNIT_DIR = $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_CYCLES ?= 4000000
UNIT_UPDATES ?= 1000000
UNIT_USERS ?= 200000
UNIT_GRAMS ?= 200
UNIT_MULTIPLIER ?= rtl/complex_multiplier.sv
UNIT_REDUCE ?= rtl/lane_reduce.sv
UNIT_COLLAR ?= rtl/mbist_collar.sv
UNIT_COLLAR_CYCLES ?= 200000
UNIT_SPLIT ?= rtl/split_multiplier.sv
UNIT_LANE ?= rtl/mac_lane.sv
UNIT_RUN = $(SIM) sim --timescale 1ns/1ps --seed $(UNIT_SEED) --threads 1 --build-threads 2

.PHONY: unit unit-multiplier unit-reduce unit-collar unit-split unit-lane

unit: unit-multiplier unit-reduce unit-collar unit-split unit-lane

# Each unit is compared with a reference in its testbench (release 1.0's form for complex_multiplier
# and lane_reduce). The variables UNIT_MULTIPLIER, UNIT_REDUCE, UNIT_COLLAR, UNIT_SPLIT and UNIT_LANE
# take another copy of the unit, to see the testbench fail.
# A run passes only on exit 0 and the testbench's pass line.
define unit_judge
status=$$?; grep -E "^ERROR|^UNIT" $(1) | head -12; \
  test $$status -eq 0 && grep -q "^UNIT PASS" $(1)
endef

unit-multiplier:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) $(UNIT_MULTIPLIER) tb/complex_multiplier_tb.sv --top complex_multiplier_tb \
	  +cycles=$(UNIT_CYCLES) +updates=$(UNIT_UPDATES) > $(UNIT_DIR)/complex_multiplier.log 2>&1; \
	  $(call unit_judge,$(UNIT_DIR)/complex_multiplier.log)

unit-reduce:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) rtl/precoder_pkg.sv rtl/clock_gate.sv $(SEQ_CELL_MODEL) $(UNIT_REDUCE) tb/lane_reduce_tb.sv \
	  --top lane_reduce_tb +users=$(UNIT_USERS) > $(UNIT_DIR)/lane_reduce.log 2>&1; \
	  $(call unit_judge,$(UNIT_DIR)/lane_reduce.log)

unit-collar:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) rtl/clock_gate.sv $(SEQ_CELL_MODEL) $(UNIT_COLLAR) tb/mbist_collar_tb.sv \
	  --top mbist_collar_tb +cycles=$(UNIT_COLLAR_CYCLES) > $(UNIT_DIR)/mbist_collar.log 2>&1; \
	  $(call unit_judge,$(UNIT_DIR)/mbist_collar.log)

unit-split:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) $(UNIT_SPLIT) tb/split_multiplier_tb.sv --top split_multiplier_tb +cycles=$(UNIT_CYCLES) \
	  > $(UNIT_DIR)/split_multiplier.log 2>&1; \
	  $(call unit_judge,$(UNIT_DIR)/split_multiplier.log)

unit-lane:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_RUN) rtl/precoder_pkg.sv rtl/clock_gate.sv $(SEQ_CELL_MODEL) rtl/complex_multiplier.sv $(UNIT_LANE) \
	  tb/mac_lane_tb.sv --top mac_lane_tb +grams=$(UNIT_GRAMS) > $(UNIT_DIR)/mac_lane.log 2>&1; \
	  $(call unit_judge,$(UNIT_DIR)/mac_lane.log)
