# Each of the project's own checks must fail on a damaged input

TEST_RUNS := $(CHECKS)/tests
NEGATIVE_TESTS := check-scan-shift-fails check-scan-enable-fails check-reset-x-fails check-bist-netlist-fails \
    check-flat-timing-fails check-clock-tree-fails check-clock-tree-leaf-fails check-current-density-fails \
    check-current-density-missing-fails check-current-density-unplaced-fails check-current-density-layout-fails \
    check-static-drop-over-fails check-static-drop-number-fails check-static-drop-missing-fails \
    check-static-drop-other-run-fails check-sram-models-fault-fails check-sram-models-damaged-fails \
    check-sram-fault-kit-fails check-sram-fault-match-fails check-constant-nets-buffer-fails \
    check-constant-nets-distance-fails check-constant-nets-section-fails check-view-timing-corner-fails \
    check-view-timing-parasitics-fails check-view-ports-renamed-fails check-view-ports-reversed-fails \
    check-view-ports-unconstrained-fails check-abstract-layout-pin-fails check-abstract-layout-obstruction-fails \
    check-abstract-layout-notch-fails

.PHONY: negative-tests check-current-density-case check-static-drop-case check-constant-nets-case $(NEGATIVE_TESTS)

negative-tests: check-current-density-case check-static-drop-case check-constant-nets-case $(NEGATIVE_TESTS)
	@echo "$(words $(NEGATIVE_TESTS)) damaged inputs, each failed as expected"

# $(call expect_failure,COMMAND,LOG,MESSAGE): the command must fail, and its output must hold the message
expect_failure = mkdir -p $(dir $(2)) && if $(1) > $(2) 2>&1; then echo "$@: the check passed a damaged input"; \
    exit 1; elif ! grep -q -e '$(3)' $(2); then echo "$@: failed without '$(3)', see $(2)"; exit 1; \
    else echo "$@: failed as expected ($(3))"; fi

# Lane netlist with one chain broken: a flop's scan input tied low
$(TEST_RUNS)/broken_chain.v: FORCE
	@$(call scan_netlist,glm_lane)
	@mkdir -p $(dir $@)
	@awk '/sg13g2_sdfrb/ { flop = 1 } flop && /\.SCD\(/ && !done { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } \
	    /;$$/ { flop = 0 } { print }' $(CHECKS)/glm_lane/scan/netlist.v > $@

check-scan-shift-fails: $(TEST_RUNS)/broken_chain.v
	@$(call expect_failure,python3 scripts/scan_shift.py --netlist $< --top glm_lane --models $(CHECK_MODELS) \
	    --out $(TEST_RUNS)/broken_chain --simulate '$(CHECK_SIMULATE)',$(TEST_RUNS)/broken_chain.log,is fed from)

# Lane netlist with one flop out of shift: its scan enable tied low, which only the simulation can see
$(TEST_RUNS)/scan_enable.v: FORCE
	@$(call scan_netlist,glm_lane)
	@mkdir -p $(dir $@)
	@awk '/sg13g2_sdfrb/ { flop = 1 } flop && /\.SCE\(/ && !done { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1 } \
	    /;$$/ { flop = 0 } { print }' $(CHECKS)/glm_lane/scan/netlist.v > $@

check-scan-enable-fails: $(TEST_RUNS)/scan_enable.v
	@$(call expect_failure,python3 scripts/scan_shift.py --netlist $< --top glm_lane --models $(CHECK_MODELS) \
	    --out $(TEST_RUNS)/scan_enable --simulate '$(CHECK_SIMULATE)',$(TEST_RUNS)/scan_enable.log,[1-9][0-9]* wrong)

# The bench with irq forced unknown after the bus reset
check-reset-x-fails:
	@$(call expect_failure,python3 scripts/reset_x.py --design designs/ninebark_glm.json --bench scripts/reset_x.sv \
	    --extra tests/cases/reset_x_irq_unknown.sv --models $(CHECK_MODELS) --out $(TEST_RUNS)/reset_x \
	    --simulate '$(CHECK_SIMULATE)',$(TEST_RUNS)/reset_x.log,bus reset: unknown irq)

# Memory BIST on the routed netlists with one read data bit of lane 2's SRAM 3 held at 0
check-bist-netlist-fails:
	@$(call expect_failure,$(bist_netlist) --extra tests/cases/bist_netlist_fault.sv \
	    --out $(TEST_RUNS)/bist_netlist,$(TEST_RUNS)/bist_netlist.log,(bit 17) .*: bus fail. TAP fail)

# Flat timing told to take the lane's parasitics from a folder without them
check-flat-timing-fails:
	@mkdir -p $(TEST_RUNS)/no_parasitics
	@$(call expect_failure,python3 scripts/flat_timing.py --build $(BUILD_ROOT) --out $(TEST_RUNS)/flat_timing \
	    --lane-parasitics $(TEST_RUNS)/no_parasitics --modes func --corners slow \
	    --session '$(CHECK_TIMING)',$(TEST_RUNS)/flat_timing.log,did not finish)

# The lane's clock tree held to a skew bound of 0.1 ns, which no tree of this lane meets
check-clock-tree-fails:
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree LEVEL=glm_lane \
	    CLOCK_MAX_SKEW=0.1 CLOCK_OUT=$(TEST_RUNS)/clock_tree,$(TEST_RUNS)/clock_tree.log,FAIL glm_lane slow)

# The lane's routed netlist with one leaf of the tree made a delay cell, on the same parasitics
$(TEST_RUNS)/detuned_leaf.v: FORCE
	@mkdir -p $(dir $@)
	@awk '!done && /^ sg13g2_buf_[0-9]+ clkbuf_leaf_/ { sub(/sg13g2_buf_[0-9]+/, "sg13g2_dlygate4sd3_1"); done = 1 } { print }' \
	    $(BUILD_ROOT)/glm_lane/final.v > $@

check-clock-tree-leaf-fails: $(TEST_RUNS)/detuned_leaf.v
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree LEVEL=glm_lane \
	    CLOCK_NETLIST=$< CLOCK_OUT=$(TEST_RUNS)/detuned_leaf,$(TEST_RUNS)/detuned_leaf.log,FAIL glm_lane slow)

# Current density of a small hand-made grid, as written and damaged in four ways
CURRENT_CASE := tests/cases/current_density
current_density_case = python3 scripts/current_density.py --def $(CURRENT_CASE)/layout.def --nets VDD \
    --tech-lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    --cell-lefs $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --currents $(1)

check-current-density-case:
	$(call current_density_case,$(CURRENT_CASE))

# Every current doubled
check-current-density-fails:
	@mkdir -p $(TEST_RUNS)/doubled
	@awk -F, 'NR == 1 { print; next } { $$7 = sprintf("%.4e", 2 * $$7); print }' OFS=, \
	    $(CURRENT_CASE)/VDD.current.csv > $(TEST_RUNS)/doubled/VDD.current.csv
	@cp $(CURRENT_CASE)/VDD.voltage.csv $(TEST_RUNS)/doubled/
	@$(call expect_failure,$(call current_density_case,$(TEST_RUNS)/doubled),$(TEST_RUNS)/doubled.log,(over 70%))

# No IR run at all
check-current-density-missing-fails:
	@mkdir -p $(TEST_RUNS)/no_currents
	@$(call expect_failure,$(call current_density_case,$(TEST_RUNS)/no_currents),$(TEST_RUNS)/no_currents.log,missing)

# One more segment, on Metal3 where the grid has no shape
check-current-density-unplaced-fails:
	@mkdir -p $(TEST_RUNS)/unplaced
	@cp $(CURRENT_CASE)/VDD.current.csv $(CURRENT_CASE)/VDD.voltage.csv $(TEST_RUNS)/unplaced/
	@echo "Metal3,90.0000,10.0000,Metal3,95.0000,10.0000,1.000e-06" >> $(TEST_RUNS)/unplaced/VDD.current.csv
	@$(call expect_failure,$(call current_density_case,$(TEST_RUNS)/unplaced),$(TEST_RUNS)/unplaced.log,1 unplaced Metal3)

# An IR run of another layout, which names an instance that this one lacks
check-current-density-layout-fails:
	@mkdir -p $(TEST_RUNS)/other_layout
	@cp $(CURRENT_CASE)/VDD.current.csv $(TEST_RUNS)/other_layout/
	@sed 's/^buffer,/moved_buffer,/' $(CURRENT_CASE)/VDD.voltage.csv > $(TEST_RUNS)/other_layout/VDD.voltage.csv
	@$(call expect_failure,$(call current_density_case,$(TEST_RUNS)/other_layout),$(TEST_RUNS)/other_layout.log,did not read this layout)

# Static drop of a small hand-made pair of IR runs, as written and damaged in four ways
DROP_CASE := tests/cases/static_drop
static_drop_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) static-drop \
    LANE_IR_RUN=$(DROP_CASE)/lane TOP_IR_RUN=$(1) TOP_DEF=$(DROP_CASE)/layout.def DROP_NETS=VDD

# $(call static_drop_fails,CASE,MESSAGE): the damaged top run in TEST_RUNS/CASE must fail with the message
static_drop_fails = $(call expect_failure,$(call static_drop_case,$(TEST_RUNS)/$(1)),$(TEST_RUNS)/$(1).log,$(2))

check-static-drop-case:
	$(call static_drop_case,$(DROP_CASE)/top)

# The worst lane at 19 mV, also in the log. The top alone stays within 2% at 1.25 times (1.98%), the sum
# from tap to lane cell does not (2.03%).
check-static-drop-over-fails:
	@mkdir -p $(TEST_RUNS)/drop_over
	@sed 's/,1\.190930$$/,1.181000/' $(DROP_CASE)/top/VDD.voltage.csv > $(TEST_RUNS)/drop_over/VDD.voltage.csv
	@sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 1.90e-02 V/' $(DROP_CASE)/top/VDD.log \
	    > $(TEST_RUNS)/drop_over/VDD.log
	@$(call static_drop_fails,drop_over,over 2% at 1.25 times: tap to lane cell VDD$$)

# A voltage with a letter O in place of a zero
check-static-drop-number-fails:
	@mkdir -p $(TEST_RUNS)/drop_number
	@cp $(DROP_CASE)/top/VDD.log $(TEST_RUNS)/drop_number/
	@sed 's/,1\.190930$$/,1.19O930/' $(DROP_CASE)/top/VDD.voltage.csv > $(TEST_RUNS)/drop_number/VDD.voltage.csv
	@$(call static_drop_fails,drop_number,VDD.voltage.csv:3: not a number)

# The top's log without its voltage file
check-static-drop-missing-fails:
	@mkdir -p $(TEST_RUNS)/drop_missing
	@cp $(DROP_CASE)/top/VDD.log $(TEST_RUNS)/drop_missing/
	@$(call static_drop_fails,drop_missing,missing .*VDD.voltage.csv)

# A log from another run of the top, whose worst drop the voltage file does not hold
check-static-drop-other-run-fails:
	@mkdir -p $(TEST_RUNS)/drop_other_run
	@cp $(DROP_CASE)/top/VDD.voltage.csv $(TEST_RUNS)/drop_other_run/
	@sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 1.02e-02 V/' $(DROP_CASE)/top/VDD.log \
	    > $(TEST_RUNS)/drop_other_run/VDD.log
	@$(call static_drop_fails,drop_other_run,but 10.200 mV in the log)

# The top's BIST run with one read data bit of lane 1's third strip buffer memory stuck at 1 in the project's models
check-sram-models-fault-fails:
	@$(call expect_failure,$(sram_models) --models $(SRAM_MODELS) --runs test=bist \
	    --project-plusargs '+sram_fault=u_lane1.u_strip_buffer.g_memory[2]:stuck1:7' \
	    --out $(TEST_RUNS)/sram_models_fault,$(TEST_RUNS)/sram_models_fault.log,digests differ)

# A 512x32 model that clears its output on a write instead of holding the last read, on a damaged copy of the
# single-port model that the 256x48 does not take
$(TEST_RUNS)/damaged_sram/sram_single_port_damaged.sv: tb/sram/sram_single_port.sv
	@mkdir -p $(dir $@)
	@sed -e 's/^module sram_single_port /module sram_single_port_damaged /' \
	    -e '/read_data <= (memory\[address\] & ~bit_mask) | (data & bit_mask);/{n;s/end$$/end else read_data <= 0;/}' \
	    $< > $@
	@grep -q "end else read_data <= 0;" $@

$(TEST_RUNS)/damaged_sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv: tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
	@mkdir -p $(dir $@)
	@sed 's/^  sram_single_port #(/  sram_single_port_damaged #(/' $< > $@
	@grep -q "sram_single_port_damaged" $@

DAMAGED_SRAM_MODELS := $(TEST_RUNS)/damaged_sram/sram_single_port_damaged.sv \
    $(TEST_RUNS)/damaged_sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv

check-sram-models-damaged-fails: $(DAMAGED_SRAM_MODELS)
	@$(call expect_failure,$(sram_models) --name damaged --runs test=commit \
	    --models $(filter-out %512x32_c2_bm_bist.sv,$(SRAM_MODELS)) $^ \
	    --out $(TEST_RUNS)/sram_models_damaged,$(TEST_RUNS)/sram_models_damaged.log,digests differ)

# The fault bench on the kit's models, which take no faults
check-sram-fault-kit-fails:
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-fault \
	    SRAM_MODELS="$(KIT_SRAM_MODELS)" SRAM_FAULT_OUT=$(TEST_RUNS)/sram_fault_kit,$(TEST_RUNS)/sram_fault_kit.log,stuck0 failed)

# Models that apply every fault to every instance, whatever name it gives
$(TEST_RUNS)/unmatched_sram/sram_fault.sv: tb/sram/sram_fault.sv
	@mkdir -p $(dir $@)
	@sed 's/if (!contains(name, plain_name(fields\[0\]))) begin/if (1'"'"'b0) begin/' $< > $@
	@grep -q "if (1'b0) begin" $@

check-sram-fault-match-fails: $(TEST_RUNS)/unmatched_sram/sram_fault.sv
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-fault \
	    SRAM_MODELS="$< $(filter-out %/sram_fault.sv,$(SRAM_MODELS))" \
	    SRAM_FAULT_OUT=$(TEST_RUNS)/sram_fault_unmatched,$(TEST_RUNS)/sram_fault_unmatched.log,other failed)

# Constant nets of two small hand-made layouts
CONSTANT_CASE := tests/cases/constant_nets
constant_nets_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constant-nets LEVEL=glm_lane \
    CONSTANT_DEF=$(CONSTANT_CASE)/$(1)

# $(call constant_nets_fails,CASE,LOG,MESSAGE): the case must fail with the message
constant_nets_fails = $(call expect_failure,$(call constant_nets_case,$(1)),$(TEST_RUNS)/$(2).log,$(3))

# The far tie alone passes a limit of 150 um, which also shows that its wiring is not read as connections
check-constant-nets-case:
	$(call constant_nets_case,far_tie.def) CONSTANT_MAX_DISTANCE=150

# A tie-low cell driving a buffer that drives two flip-flops
check-constant-nets-buffer-fails:
	@$(call constant_nets_fails,buffered.def,constant_buffer,buffered constant net tie_low from tie low_tie: 1 repeater)

# A tie-high cell 100 um from the reset pin it holds
check-constant-nets-distance-fails:
	@$(call constant_nets_fails,far_tie.def,constant_distance,high_tie stands farther than 80 um from its load: 100.32 um)

# The buffered layout without its NETS section
check-constant-nets-section-fails:
	@mkdir -p $(TEST_RUNS)
	@sed '/^NETS /,/^END NETS/d' $(CONSTANT_CASE)/buffered.def > $(TEST_RUNS)/no_nets.def
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constant-nets \
	    CONSTANT_DEF=$(TEST_RUNS)/no_nets.def,$(TEST_RUNS)/constant_section.log,no NETS section)

# The lane's hand-off views in TEST_RUNS/CASE, linked one by one, so that a test can replace one of them
linked_views = rm -rf $(TEST_RUNS)/$(1) && mkdir -p $(TEST_RUNS)/$(1) && \
    for view in $(abspath $(VIEWS))/glm_lane*; do ln -s $$view $(TEST_RUNS)/$(1)/; done

# The lane's fast view handed off as its slow one, the fault that one session for several corners makes
check-view-timing-corner-fails:
	@$(call linked_views,view_timing_corner)
	@ln -sf $(abspath $(VIEWS))/glm_lane_fast.lib $(TEST_RUNS)/view_timing_corner/glm_lane_slow.lib
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing LEVEL=glm_lane \
	    VIEWS=$(TEST_RUNS)/view_timing_corner VIEW_CORNERS=slow VIEW_TIMING_OUT=$(TEST_RUNS)/view_timing_corner/out,$(TEST_RUNS)/view_timing_corner.log,optimistic beyond 10 ps)

# The lane's views without the slow corner's SPEF
check-view-timing-parasitics-fails:
	@$(call linked_views,view_timing_parasitics)
	@rm $(TEST_RUNS)/view_timing_parasitics/glm_lane_slow_1p08V_125C.spef
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing LEVEL=glm_lane \
	    VIEWS=$(TEST_RUNS)/view_timing_parasitics VIEW_CORNERS=slow \
	    VIEW_TIMING_OUT=$(TEST_RUNS)/view_timing_parasitics/out,$(TEST_RUNS)/view_timing_parasitics.log,layout session at slow did not finish)

# The lane's hand-off views in TEST_RUNS/CASE, all linked but VIEW, which is written through a sed script
# $(call damaged_views,CASE,VIEW,SCRIPT): the script must change the view
damaged_views = rm -rf $(TEST_RUNS)/$(1) && mkdir -p $(TEST_RUNS)/$(1) && \
    for view in $(abspath $(VIEWS))/glm_lane*; do \
        [ "$$(basename $$view)" = $(2) ] || ln -s $$view $(TEST_RUNS)/$(1)/; \
    done && \
    sed '$(3)' $(VIEWS)/$(2) > $(TEST_RUNS)/$(1)/$(2) && \
    if cmp -s $(VIEWS)/$(2) $(TEST_RUNS)/$(1)/$(2); then echo "$@: $(2) was left as it was"; exit 1; fi

# $(call view_ports_fails,CASE,MESSAGE): the check on the views in TEST_RUNS/CASE must fail with the message
view_ports_fails = $(call expect_failure,python3 scripts/view_ports.py --top glm_lane \
    --views $(TEST_RUNS)/$(1),$(TEST_RUNS)/$(1).log,$(2))

# The typical Liberty view with the pin edge_west named edge_wst
RENAMED_PIN = s/^\( *\)pin("edge_west")/\1pin("edge_wst")/
check-view-ports-renamed-fails:
	@$(call damaged_views,view_ports_renamed,glm_lane_typ.lib,$(RENAMED_PIN))
	@$(call view_ports_fails,view_ports_renamed,port edge_west: in .*; missing in glm_lane_typ.lib$$)

# The netlist with nbr_w_in_data declared [0:23] in place of [23:0]
REVERSED_BUS = s/^ input \[23:0\] nbr_w_in_data;$$/ input [0:23] nbr_w_in_data;/
check-view-ports-reversed-fails:
	@$(call damaged_views,view_ports_reversed,glm_lane.v,$(REVERSED_BUS))
	@$(call view_ports_fails,view_ports_reversed,port nbr_w_in_data range: .*; \[0:23\] in glm_lane.v$$)

# The functional constraints without the output delays of res_out_valid
UNCONSTRAINED_OUTPUT = /^set_output_delay .* \[get_ports {res_out_valid}\]$$/d
check-view-ports-unconstrained-fails:
	@$(call damaged_views,view_ports_unconstrained,glm_lane_func.sdc,$(UNCONSTRAINED_OUTPUT))
	@$(call view_ports_fails,view_ports_unconstrained,outputs without output delay: res_out_valid$$)

# The top's hand-off views, each with one fault: a pixel pin moved 0.5 um north, the first Metal3 obstruction
# rectangle over drawn shapes removed, and a 10 um square of Metal1 in the middle of the notch
ABSTRACT_FAULTS := $(TEST_RUNS)/abstract_layout
$(ABSTRACT_FAULTS)/faults.done: $(ABSTRACT_LEF) $(ABSTRACT_GDS) scripts/abstract_layout_faults.py
	@klayout -zz -r scripts/abstract_layout_faults.py -rd lef=$(ABSTRACT_LEF) -rd gds=$(ABSTRACT_GDS) \
	    -rd layer_map=$(ABSTRACT_LAYER_MAP) -rd out=$(ABSTRACT_FAULTS) -rd pin=clk_pix -rd layer=Metal3
	@touch $@

# $(call abstract_layout_fails,LEF,GDS,MESSAGE): the check of the pair must fail with the message
abstract_layout_fails = $(call expect_failure,$(call abstract_layout,$(1),$(2)),$(ABSTRACT_FAULTS)/$@.log,$(3))

check-abstract-layout-pin-fails: $(ABSTRACT_FAULTS)/faults.done
	@$(call abstract_layout_fails,$(ABSTRACT_FAULTS)/pin_moved.lef,$(ABSTRACT_GDS),pixel pin clk_pix at [0-9. ]*: south edge)

check-abstract-layout-obstruction-fails: $(ABSTRACT_FAULTS)/faults.done
	@$(call abstract_layout_fails,$(ABSTRACT_FAULTS)/obstruction_removed.lef,$(ABSTRACT_GDS),uncovered. largest on Metal3)

check-abstract-layout-notch-fails: $(ABSTRACT_FAULTS)/faults.done
	@$(call abstract_layout_fails,$(ABSTRACT_LEF),$(ABSTRACT_FAULTS)/notch_shape.gds,GDS 8/0 shape inside the notch)

FORCE:
