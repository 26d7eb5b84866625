EQUIV_DIR = $(BUILD)/equiv
EQUIV_LAYOUT_DIR = $(EQUIV_DIR)/layout
EQUIV_NETLIST ?= $(BUILD)/placed.v
EQUIV_BASE ?= $(BUILD)/placed.v
EQUIV_HINTS ?= $(BUILD)/stages
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200
EQUIV_MEMORY ?= 16

# The RTL is compared with EQUIV_BASE, and any other netlist with EQUIV_BASE register by register. A
# direct proof of the routed netlist ends with no answer: after the clock tree, with its copies of the
# lane clock gates, the search finds no partner for some 22,000 registers.
ifeq ($(abspath $(EQUIV_NETLIST)),$(abspath $(EQUIV_BASE)))
EQUIV_LINKS = $(EQUIV_DIR)/rtl.pass
else
EQUIV_LINKS = $(EQUIV_DIR)/rtl.pass $(EQUIV_LAYOUT_DIR)/layout.pass
endif

.PHONY: equiv

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.pass: $(EQUIV_LINKS)
	cat $^ > $@

# job settings that both links share
define equiv_common
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(realpath $(EQUIV_LIBS)) | sed 's/, $$//')"; \
	   echo "clock: ['core_clk']"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "budget_rss_gb: $(EQUIV_MEMORY)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'";
endef

# The job runs in the physical folder because the checker refuses paths through a symbolic link, and
# build/ is one. Only exit 0 passes. A difference, an open point or a time-out ends with another code.
define equiv_run
	cd -P $(1) || exit 1; \
	  rm -f run.log report.json equiv.log; \
	  $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; \
	  python3 -c "import json; r = json.load(open('report.json'))['resources']; print('wall %.0f s, cpu %.0f s, peak %d MB' % (r['wall_s'], r['cpu_s'], r['peak_rss_mb']))" 2> /dev/null; \
	  echo "equivalence exit $$status"; \
	  test $$status -eq 0
endef

# RTL against the base netlist
$(EQUIV_DIR)/rtl.sum: FORCE $(EQUIV_BASE)
	$(call digest,$(RTL_FILES) tools/equiv.mk tools/tools.mk $(EQUIV_BASE),$(EQUIV_LIBS) $(EQUIV_WALL) $(EQUIV_MEMORY))

# reference without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/rtl.sum
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# netlist copy with scan_out turned into a wire
$(EQUIV_DIR)/in/netlist.v: $(EQUIV_DIR)/rtl.sum
	@mkdir -p $(@D)
	perl -0777 -p \
	  -e 's/^(module\s+$(DESIGN)\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/mse' \
	  -e '  or die "no port list\n";' \
	  -e 's/^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?scan_out;)/$$1wire$$2/m or die "no output scan_out\n";' \
	  $(EQUIV_BASE) > $@

# Without the stages of synthesis as hints the search found no relation between the registers and
# ended with no answer after seven minutes, so a run without them is not started.
$(EQUIV_DIR)/rtl.pass: $(EQUIV_DIR)/rtl.sum $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v
	@rm -f $@
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_DIR)/in/stages
	cp -R $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "hints: ['in/stages']"; \
	   $(equiv_common) } > $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR))
	@cp $(EQUIV_DIR)/rtl.sum $@

# base netlist against the layout's
$(EQUIV_LAYOUT_DIR)/layout.sum: FORCE $(EQUIV_BASE) $(EQUIV_NETLIST)
	$(call digest,tools/equiv.mk tools/tools.mk $(EQUIV_BASE) $(EQUIV_NETLIST),$(EQUIV_LIBS) $(EQUIV_WALL) $(EQUIV_MEMORY))

# The registers keep their names through the layout, so they pair one to one. The clock tree copies
# a clock gate that drives more than 1,500 registers, and cloned_gates lets each copy pair with its
# original. It takes the copies to power up alike, which holds after the first low phase of the clock.
# Every output is compared here, scan_out too.
$(EQUIV_LAYOUT_DIR)/layout.pass: $(EQUIV_LAYOUT_DIR)/layout.sum $(EQUIV_DIR)/rtl.pass
	@rm -f $@
	rm -rf $(EQUIV_LAYOUT_DIR)/in
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	cp $(EQUIV_BASE) $(EQUIV_LAYOUT_DIR)/in/base.v
	cp $(EQUIV_NETLIST) $(EQUIV_LAYOUT_DIR)/in/netlist.v
	@{ echo "input_paths: ['in/base.v', 'in/netlist.v']"; \
	   echo "registers: paired"; \
	   echo "cloned_gates: allow"; \
	   $(equiv_common) } > $(EQUIV_LAYOUT_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_LAYOUT_DIR))
	@cp $(EQUIV_LAYOUT_DIR)/layout.sum $@

# Packer against its copy without the reset of access_valid, both behind a reset of two cycles or
# more. The copy moves the load of access_valid out of the reset branch.
EQUIV_PACKER_DIR = $(EQUIV_DIR)/packer_reset

.PHONY: equiv-packer-reset

equiv-packer-reset:
	rm -rf $(EQUIV_PACKER_DIR)
	mkdir -p $(EQUIV_PACKER_DIR)/in
	perl -0777 -p \
	  -e 's/      access_valid <= 1.b0;\n//s or die "no reset of access_valid\n";' \
	  -e 's/      access_valid <= \|read_select;\n//s or die "no load of access_valid\n";' \
	  -e 's/(\n  \/\/ read pipeline tags\n)/$$1  always_ff \@(posedge clk) begin\n    access_valid <= |read_select;\n  end\n\n/s;' \
	  rtl/packer.sv > $(EQUIV_PACKER_DIR)/packer_mutant.sv
	$(SYNTH) ref --top packer_proof $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_PACKER_DIR)/in/ref.v \
	  rtl/clock_gate.sv rtl/packer.sv tb/proofs/packer_reset.sv > $(EQUIV_PACKER_DIR)/ref.log 2>&1
	$(SYNTH) --top packer_proof $(addprefix --lib ,$(SLOW_LIBS)) --threads $(EQUIV_THREADS) --same-polarity \
	  -o $(EQUIV_PACKER_DIR)/in/net.v rtl/clock_gate.sv $(EQUIV_PACKER_DIR)/packer_mutant.sv tb/proofs/packer_reset.sv \
	  > $(EQUIV_PACKER_DIR)/synth.log 2>&1
	@{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	   echo "verilog_design1_top: 'packer_proof'"; \
	   echo "verilog_design2_top: 'packer_proof'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(realpath $(SLOW_LIBS)) | sed 's/, $$//')"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_in: 1}"; \
	   echo "reset_cycles: 2"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: 600"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_PACKER_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_PACKER_DIR))

# svd2x2 against its copy with the converter's force_zero_1 register tied low, both behind the
# sequencer's use of the results: a user's matrix is taken at out_valid, and a column with its zero
# flag set is read as zero. It has found no difference but ends with no answer (exit 2). The search
# for a relation used up its share at 840 s with the registers free, and at 869 s (peak 2.3 GB)
# with --registers keep, where 16 registers of the reference kept no partner, and at 869 s again
# with unset_registers: coupled. The stored parts of a flagged column differ between the two, and
# names alone give no relation for them. Without the masking (taken = m at out_valid) the job finds
# the difference in 123 s, at taken[100], a bottom part of column 1.
EQUIV_SVD_DIR = $(EQUIV_DIR)/svd_zero
EQUIV_SVD_FILES = rtl/precoder_pkg.sv rtl/clock_gate.sv rtl/split_multiplier.sv rtl/float_round.sv rtl/float_normalize.sv \
  rtl/rsqrt.sv rtl/float_rsqrt.sv rtl/float_add.sv rtl/svd2x2.sv
EQUIV_SVD_HARNESS ?= tb/proofs/svd_zero.sv

.PHONY: equiv-svd-zero

equiv-svd-zero:
	rm -rf $(EQUIV_SVD_DIR)
	mkdir -p $(EQUIV_SVD_DIR)/in
	perl -p -e 's/force_zero_1 <= force_zero;/force_zero_1 <= 1\x27b0;/ and $$found = 1;' \
	  -e 'END { die "no load of force_zero_1\n" unless $$found }' \
	  rtl/part_convert.sv > $(EQUIV_SVD_DIR)/part_convert_mutant.sv
	$(SYNTH) ref --top svd_zero_proof $(addprefix --lib ,$(SLOW_LIBS)) --findings $(EQUIV_SVD_DIR)/ref.findings \
	  -o $(EQUIV_SVD_DIR)/in/ref.v $(EQUIV_SVD_FILES) rtl/part_convert.sv $(EQUIV_SVD_HARNESS) \
	  > $(EQUIV_SVD_DIR)/ref.log 2>&1
	$(SYNTH) --top svd_zero_proof $(addprefix --lib ,$(SLOW_LIBS)) --threads $(EQUIV_THREADS) --same-polarity \
	  --registers keep \
	  --stages $(EQUIV_SVD_DIR)/in/stages -o $(EQUIV_SVD_DIR)/in/net.v \
	  $(EQUIV_SVD_FILES) $(EQUIV_SVD_DIR)/part_convert_mutant.sv $(EQUIV_SVD_HARNESS) \
	  > $(EQUIV_SVD_DIR)/synth.log 2>&1
	@{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	   echo "verilog_design1_top: 'svd_zero_proof'"; \
	   echo "verilog_design2_top: 'svd_zero_proof'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(realpath $(SLOW_LIBS)) | sed 's/, $$//')"; \
	   echo "mode: reset"; \
	   echo "reset: {rst: 1}"; \
	   echo "reset_cycles: 2"; \
	   echo "coarse_cells: true"; \
	   echo "hints: ['in/stages']"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "budget_rss_gb: $(EQUIV_MEMORY)"; \
	   echo "report_json: 'report.json'"; \
	   echo "trace_vcd: 'trace.vcd'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_SVD_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_SVD_DIR))

# sram_solve against its copy whose collar loads the read register in every functional cycle. The
# kit's register file is replaced by a model that changes rdata_out only at a read edge, and a
# reader on the functional reset takes rdata from two cycles after its first request on. It ends
# with no answer (exit 2) in about 180 s: no run parts the two, and no relation between the read
# registers is found, since they differ until the first read after a reset. With unset_registers
# coupled, unseen or chosen_after_reset it ends the same. make proof-solve-read proves the pair by
# model checking instead.
EQUIV_SOLVE_DIR = $(EQUIV_DIR)/solve_read
EQUIV_SOLVE_FILES = rtl/clock_gate.sv rtl/sram_solve.sv tb/proofs/fakeregfile_64x64.sv
EQUIV_SOLVE_HARNESS ?= tb/proofs/solve_read.sv

.PHONY: equiv-solve-read

equiv-solve-read:
	rm -rf $(EQUIV_SOLVE_DIR)
	mkdir -p $(EQUIV_SOLVE_DIR)/in
	perl -p -e 's/(read_issued <= test_active \? test_read : )func_read;/$${1}1\x27b1;/ and $$found = 1;' \
	  -e 'END { die "no load of read_issued\n" unless $$found }' \
	  rtl/mbist_collar.sv > $(EQUIV_SOLVE_DIR)/mbist_collar_mutant.sv
	$(SYNTH) ref --top solve_read_proof $(addprefix --lib ,$(SLOW_LIBS)) --findings $(EQUIV_SOLVE_DIR)/ref.findings \
	  -o $(EQUIV_SOLVE_DIR)/in/ref.v $(EQUIV_SOLVE_FILES) rtl/mbist_collar.sv $(EQUIV_SOLVE_HARNESS) \
	  > $(EQUIV_SOLVE_DIR)/ref.log 2>&1
	$(SYNTH) --top solve_read_proof $(addprefix --lib ,$(SLOW_LIBS)) --threads $(EQUIV_THREADS) --same-polarity \
	  --stages $(EQUIV_SOLVE_DIR)/in/stages -o $(EQUIV_SOLVE_DIR)/in/net.v \
	  $(EQUIV_SOLVE_FILES) $(EQUIV_SOLVE_DIR)/mbist_collar_mutant.sv $(EQUIV_SOLVE_HARNESS) \
	  > $(EQUIV_SOLVE_DIR)/synth.log 2>&1
	@{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	   echo "verilog_design1_top: 'solve_read_proof'"; \
	   echo "verilog_design2_top: 'solve_read_proof'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(realpath $(SLOW_LIBS)) | sed 's/, $$//')"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_in: 1}"; \
	   echo "reset_cycles: 1"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "coarse_cells: true"; \
	   echo "hints: ['in/stages']"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "budget_rss_gb: $(EQUIV_MEMORY)"; \
	   echo "report_json: 'report.json'"; \
	   echo "trace_vcd: 'trace.vcd'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_SOLVE_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_SOLVE_DIR))
