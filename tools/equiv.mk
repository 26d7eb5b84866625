EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/placed.v
EQUIV_HINTS ?= $(BUILD)/stages
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1200
EQUIV_MEMORY ?= 16

.PHONY: equiv

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/equiv.sum: FORCE $(EQUIV_NETLIST)
	$(call digest,$(RTL_FILES) tools/equiv.mk tools/tools.mk $(EQUIV_NETLIST),$(EQUIV_LIBS) $(EQUIV_WALL) $(EQUIV_MEMORY))

# reference without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/equiv.sum
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# netlist copy with scan_out turned into a wire
$(EQUIV_DIR)/in/netlist.v: $(EQUIV_DIR)/equiv.sum
	@mkdir -p $(@D)
	perl -0777 -p \
	  -e 's/^(module\s+$(DESIGN)\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/mse' \
	  -e '  or die "no port list\n";' \
	  -e 's/^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?scan_out;)/$$1wire$$2/m or die "no output scan_out\n";' \
	  $(EQUIV_NETLIST) > $@

# Without the stages of synthesis as hints the search found no relation between the registers and
# ended with no answer after seven minutes, so a run without them is not started. The job runs in
# the physical folder because the checker refuses paths through a symbolic link, and build/ is one.
# Only exit 0 passes. A difference, an open point or a time-out ends with another code.
$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/equiv.sum $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v
	@rm -f $@
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_DIR)/in/stages
	cp -R $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(realpath $(EQUIV_LIBS)) | sed 's/, $$//')"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk']"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "budget_rss_gb: $(EQUIV_MEMORY)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) || exit 1; \
	  rm -f run.log report.json equiv.log; \
	  $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep -h "Verdict" run.log || tail -5 run.log; \
	  python3 -c "import json; r = json.load(open('report.json'))['resources']; print('wall %.0f s, cpu %.0f s, peak %d MB' % (r['wall_s'], r['cpu_s'], r['peak_rss_mb']))" 2> /dev/null; \
	  echo "equivalence exit $$status"; \
	  test $$status -eq 0
	@cp $(EQUIV_DIR)/equiv.sum $@
