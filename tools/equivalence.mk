# Equivalence of the last netlist of the flow with the RTL

EQ_BUILD = $(abspath $(shell readlink -f $(BUILD_ROOT)))/$(LEVEL)/equivalence
EQ_CLOCKS_glm_lane := clk_pix
EQ_CLOCKS_ninebark_glm := clk_pix, hclk, tck
EQ_LAST_STAGE ?= $(lastword $(foreach stage,place clock route final,$(wildcard $(B)/$(stage).odb)))

.PHONY: equivalence

# Scan is compared with scan_en and test_mode held low, so the scan outputs leave both designs.
equivalence:
	@test -n "$(EQ_LAST_STAGE)" || { echo "equivalence: no layout database of $(LEVEL)"; exit 1; }
	@rm -rf $(EQ_BUILD) && mkdir -p $(EQ_BUILD)/in
	@gatesyn ref --top $(LEVEL) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	    --findings $(EQ_BUILD)/findings.txt -o $(EQ_BUILD)/in/reference.v $(RTL) > $(EQ_BUILD)/reference.log 2>&1 || \
	    { tail -5 $(EQ_BUILD)/reference.log; exit 1; }
	@echo "read_db $(EQ_LAST_STAGE)" > $(EQ_BUILD)/write_netlist.tcl
	@echo "write_verilog $(EQ_BUILD)/in/layout.v" >> $(EQ_BUILD)/write_netlist.tcl
	@laypnr -no_splash -exit $(EQ_BUILD)/write_netlist.tcl > $(EQ_BUILD)/write_netlist.log 2>&1 || \
	    { tail -5 $(EQ_BUILD)/write_netlist.log; exit 1; }
	@python3 scripts/drop_output.py scan_out $(EQ_BUILD)/in/layout.v $(EQ_BUILD)/in/netlist.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(LEVEL)'"; \
	   echo "verilog_design2_top: '$(LEVEL)'"; \
	   echo "liberty_files:"; \
	   for lib in $(SYNTH_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock_gates: as_enables"; \
	   echo "clock: [$(EQ_CLOCKS_$(LEVEL))]"; \
	   $(if $(filter ninebark_glm,$(LEVEL)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "budget_wall_s: 1800"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'proof.log'"; } > $(EQ_BUILD)/job.yaml
	@cd $(EQ_BUILD) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep "Verdict" $(EQ_BUILD)/eqcheck.out | sed 's/.*\] //'; exit $$status

