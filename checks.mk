# The project's own checks beside sign-off: scan shift, reset, memory BIST, flat timing, clock tree, constant nets,
# the hand-off views, static drop, current density and the SRAM models

include tools/checks.mk

LEVEL ?= glm_lane
THREADS ?= 8
BUILD_ROOT ?= build
CHECKS := $(BUILD_ROOT)/checks
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Simulation models of the kit's cells, the project's SRAM models with their usage checks, and the kit's own
# SRAM models, which the SRAM model check compares them with
CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS ?= tb/sram/sram_fault.sv tb/sram/sram_port_rules.sv tb/sram/sram_single_port.sv \
    $(foreach memory,$(CHECK_MEMORIES),tb/sram/$(memory).sv)
KIT_SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach memory,$(CHECK_MEMORIES),$(KIT_LIBS)/sg13g2_sram/verilog/$(memory).v)
CHECK_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# Layout views of the kit's cells and SRAMs
CELL_LEFS := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach memory,$(CHECK_MEMORIES),$(KIT_LIBS)/sg13g2_sram/lef/$(memory).lef)

.PHONY: checks scan-shift reset-x bist-netlist bist-netlist-fault flat-timing clock-tree constant-nets view-timing \
    view-ports abstract-layout static-drop current-density ir-report cell-breakdown sram-models sram-fault sram-usage

checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=glm_lane
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=ninebark_glm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x bist-netlist flat-timing
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree LEVEL=glm_lane
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree LEVEL=ninebark_glm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constant-nets LEVEL=glm_lane
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constant-nets LEVEL=ninebark_glm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing LEVEL=glm_lane
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing LEVEL=ninebark_glm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-ports LEVEL=glm_lane
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-ports LEVEL=ninebark_glm
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) abstract-layout
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-report
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-models SRAM_DESIGN=designs/ninebark_glm.json
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-models SRAM_DESIGN=designs/glm_lane.json
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-fault
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-usage

# Scan shift through every chain of the latest layout of LEVEL; the top takes the lane's netlist along
scan_netlist = mkdir -p $(CHECKS)/$(1)/scan && LEVEL=$(1) BUILD_ROOT=$(BUILD_ROOT) CHECK_OUT=$(CHECKS)/$(1)/scan \
    $(CHECK_LAYOUT) -log $(CHECKS)/$(1)/scan/netlist.log scripts/scan_shift.tcl > /dev/null || \
    { tail -5 $(CHECKS)/$(1)/scan/netlist.log; exit 1; }
SCAN_NETLIST ?= $(CHECKS)/$(LEVEL)/scan/netlist.v
SCAN_LANE_NETLIST ?= $(if $(filter ninebark_glm,$(LEVEL)),$(CHECKS)/glm_lane/scan/netlist.v)

scan-shift:
	@$(call scan_netlist,$(LEVEL))
	@$(if $(filter ninebark_glm,$(LEVEL)),$(call scan_netlist,glm_lane))
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(LEVEL) \
	    $(if $(SCAN_LANE_NETLIST),--lane-netlist $(SCAN_LANE_NETLIST)) \
	    --models $(CHECK_MODELS) --out $(CHECKS)/$(LEVEL)/scan --simulate '$(CHECK_SIMULATE)'

# Four-state reset simulation of the top's RTL
reset-x:
	python3 scripts/reset_x.py --design designs/ninebark_glm.json --bench scripts/reset_x.sv $(RESET_X_EXTRA) \
	    --models $(CHECK_MODELS) --out $(CHECKS)/reset_x --simulate '$(CHECK_SIMULATE)'

# Memory BIST on the routed top with the routed lane in all four instances, started from the bus and from the TAP
BIST_TOP_NETLIST ?= $(BUILD_ROOT)/ninebark_glm/final.v
BIST_LANE_NETLIST ?= $(BUILD_ROOT)/glm_lane/final.v
BIST_BENCH := tb/glm_ahb_pkg.sv tb/glm_model_pkg.sv tb/glm_ahb_master.sv tb/glm_tap_master.sv tb/glm_bist_netlist_tb.sv
bist_netlist = python3 scripts/bist_netlist.py --top-netlist $(BIST_TOP_NETLIST) --lane-netlist $(BIST_LANE_NETLIST) \
    --models $(CHECK_MODELS) --bench $(BIST_BENCH) --simulate '$(CHECK_SIMULATE)'

bist-netlist:
	$(bist_netlist) --out $(CHECKS)/bist_netlist

# The same with one read data bit of SRAM BIST_FAULT (lane/index) held at 0; passes when that SRAM alone fails
BIST_FAULT ?= 1/3
BIST_FAULT_BIT ?= 0
bist-netlist-fault:
	$(bist_netlist) --fault $(BIST_FAULT) --fault-bit $(BIST_FAULT_BIT) \
	    --out $(CHECKS)/bist_fault_lane$(subst /,_sram,$(BIST_FAULT))_bit$(BIST_FAULT_BIT)

# The bench of SRAM_DESIGN built on the kit's SRAM models and on the project's, with no fault selected: every
# run must print the same lines, and the per-edge digest of every SRAM's pins must agree
SRAM_DESIGN ?= designs/ninebark_glm.json
SRAM_THREADS ?= 3
SRAM_BUILDS = $(CHECKS)/sram_models/$(basename $(notdir $(SRAM_DESIGN)))
sram_models = python3 scripts/sram_models.py --design $(SRAM_DESIGN) --kit-models $(KIT_SRAM_MODELS) \
    --cells $(CELL_MODELS) --monitor scripts/sram_digest.sv --threads $(SRAM_THREADS) --builds $(SRAM_BUILDS)

sram-models:
	$(sram_models) --models $(SRAM_MODELS) --out $(SRAM_BUILDS)

# Fault selection on a bench of one macro of each kind, case by case with its +sram_fault setting
SRAM_FAULT_CASES := none stuck0=u_strip_buffer.g_memory[2]:stuck0:5 stuck1=u_classifier.u_line_buffer:stuck1:31 \
    lostwrite=g_bank[1]:lostwrite:17 window=g_memory[2]:stuck0:5:6000:8000,g_bank[1].u_sram:lostwrite:150:1000:3000 \
    other=u_lane3.u_strip_buffer.g_memory[2]:stuck1:0,g_bank[0].x:lostwrite:3,u_line_buffer.u_sram:stuck0:1
SRAM_FAULT_OUT ?= $(CHECKS)/sram_fault

sram-fault:
	@mkdir -p $(SRAM_FAULT_OUT)
	@verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -j $(SRAM_THREADS) \
	    --Mdir $(SRAM_FAULT_OUT)/obj --top-module sram_fault_tb -o bench tests/cases/sram_fault_tb.sv $(SRAM_MODELS) \
	    > $(SRAM_FAULT_OUT)/build.log 2>&1 || { tail -20 $(SRAM_FAULT_OUT)/build.log; exit 1; }
	@failed=0; \
	for entry in $(SRAM_FAULT_CASES); do \
	    name=$${entry%%=*}; setting=$${entry#$$name}; setting=$${setting#=}; \
	    $(SRAM_FAULT_OUT)/obj/bench +case=$$name $${setting:++sram_fault=$$setting} > $(SRAM_FAULT_OUT)/$$name.log 2>&1; \
	    grep -h "^sram fault test: case" $(SRAM_FAULT_OUT)/$$name.log || tail -3 $(SRAM_FAULT_OUT)/$$name.log; \
	    grep -q "^sram fault test: PASS $$name$$" $(SRAM_FAULT_OUT)/$$name.log || { echo "sram fault: $$name failed"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "sram fault: PASS, $(words $(SRAM_FAULT_CASES)) cases"; \
	else echo "sram fault: FAIL, see $(SRAM_FAULT_OUT)"; exit 1; fi

# Usage checks of the SRAM models on a bench of one two-port and one single-port macro, in the sign-off simulator
# (two states, port B's edge first) and in the four-state one (both orders of the two clocks' events). The legal
# cases must pass, one of them on a clock that stays low for 20 cycles after its first edge. Every other case
# breaks one rule and must fail with the model's message, which for a conflict names the port whose edge came
# second. A conflict must also leave the read without the old word: in two states
# the run goes on past the error to show it, and in four states the word must be all X.
SRAM_USAGE_CASES := a_write_b_read=port.B.reads.and.port.A.writes.word.5=port.A.writes.and.port.B.reads.word.5 \
    b_write_a_read=port.B.writes.and.port.A.reads.word.6=port.A.reads.and.port.B.writes.word.6 \
    both_write=port.B.writes.and.port.A.writes.word.5=port.A.writes.and.port.B.writes.word.5 delay_a=A_DLY.at.0 \
    delay_b=B_DLY.at.0 bist_before=A_BIST_EN.changed bist_after=after.A_BIST_EN.changed
SRAM_USAGE_OUT ?= $(CHECKS)/sram_usage

# $(call sram_usage_runs,SIMULATOR,COMMAND,ORDERS,SPOILED): every case with each order
sram_usage_runs = for order in $(3); do \
	    for legal in legal gated; do \
	        log=$(SRAM_USAGE_OUT)/$(1).$$legal.$$order.log; \
	        $(2) +case=$$legal +$$order > $$log 2>&1; code=$$?; \
	        if [ $$code = 0 ] && grep -q "^sram usage test: PASS $$legal$$" $$log && ! grep -q "sram usage:" $$log; then \
	            echo "sram usage: $(1) $$legal ($$order) passed"; \
	        else echo "sram usage: $(1) $$legal ($$order) failed, see $$log"; failed=1; fi; \
	    done; \
	    for entry in $(SRAM_USAGE_CASES); do \
	        name=$${entry%%=*}; messages=$${entry\#*=}; log=$(SRAM_USAGE_OUT)/$(1).$$name.$$order.log; \
	        if [ $$order = a_first ]; then message=$${messages%%=*}; else message=$${messages\#*=}; fi; \
	        message=$$(echo $$message | tr . ' '); \
	        $(2) +case=$$name +$$order > $$log 2>&1; code=$$?; \
	        if [ $$code != 0 ] && grep -q "sram usage: .*$$message" $$log; then \
	            echo "sram usage: $(1) $$name ($$order) failed as expected ($$message)"; \
	        else echo "sram usage: $(1) $$name ($$order) was not reported (exit $$code), see $$log"; failed=1; fi; \
	        case $$name in *write*) \
	            $(2) +case=$$name +$$order $(4) > $$log.on 2>&1; \
	            if grep -q "^sram usage test: PASS $$name$$" $$log.on && \
	                    { [ $(1) = verilator ] || grep -q "gave x* after\|holds x* after" $$log.on; }; then \
	                grep -h "after a conflict\|after both" $$log.on | sed 's/^/  /'; \
	            else echo "sram usage: $(1) $$name ($$order) did not spoil the word, see $$log.on"; failed=1; fi;; \
	        esac; \
	    done; \
	done

sram-usage:
	@mkdir -p $(SRAM_USAGE_OUT)
	@verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -j $(SRAM_THREADS) \
	    --Mdir $(SRAM_USAGE_OUT)/obj --top-module sram_usage_tb -o bench tests/cases/sram_usage_tb.sv $(SRAM_MODELS) \
	    > $(SRAM_USAGE_OUT)/build.log 2>&1 || { tail -20 $(SRAM_USAGE_OUT)/build.log; exit 1; }
	@printf '%s\n' $(abspath tests/cases/sram_usage_tb.sv $(SRAM_MODELS)) > $(SRAM_USAGE_OUT)/files.f
	@failed=0; \
	$(call sram_usage_runs,verilator,$(SRAM_USAGE_OUT)/obj/bench,b_first,+verilator+error+limit+10); \
	$(call sram_usage_runs,poppy,poppy sim -f $(SRAM_USAGE_OUT)/files.f --top sram_usage_tb -D FUNCTIONAL,a_first b_first,); \
	if [ $$failed = 0 ]; then echo "sram usage: PASS, two legal cases pass and $(words $(SRAM_USAGE_CASES)) misuses fail"; \
	else echo "sram usage: FAIL, see $(SRAM_USAGE_OUT)"; exit 1; fi

# Flat timing of the top in every mode at both corners. Routed levels take the extracted parasitics, for
# example TOP_PARASITICS=build/signoff/ninebark_glm/parasitics, with one CORNER.spef each.
TOP_PARASITICS ?=
LANE_PARASITICS ?=
flat-timing:
	python3 scripts/flat_timing.py --build $(BUILD_ROOT) --out $(CHECKS)/flat_timing \
	    --top-parasitics '$(TOP_PARASITICS)' --lane-parasitics '$(LANE_PARASITICS)' --session '$(CHECK_TIMING)'

# Clock arrival at every register and SRAM clock pin of the routed LEVEL at both corners, on sign-off's
# extraction. The top reads the lane's timing view.
CLOCK_PARASITICS ?= $(BUILD_ROOT)/signoff/$(LEVEL)/parasitics
CLOCK_NETLIST ?= $(BUILD_ROOT)/$(LEVEL)/final.v
CLOCK_MAX_SKEW ?= 0.3
CLOCK_OUT ?= $(CHECKS)/$(LEVEL)/clock_tree
clock_tree_session = NETLIST=$(CLOCK_NETLIST) SPEF=$(CLOCK_PARASITICS)/$(2).spef CORNER=$(1) \
    BLOCK_LIB=$(if $(filter ninebark_glm,$(LEVEL)),$(BUILD_ROOT)/glm_lane/glm_lane_$(1).lib) \
    MAX_SKEW=$(CLOCK_MAX_SKEW) CHECK_OUT=$(CLOCK_OUT) \
    $(CHECK_LAYOUT) -log $(CLOCK_OUT)/$(1).log scripts/clock_tree.tcl > /dev/null; \
    status=$$?; grep -h "^clock tree:" $(CLOCK_OUT)/$(1).log || echo "clock tree: FAIL, $(1) session ended early"

clock-tree:
	@mkdir -p $(CLOCK_OUT)
	@failed=0; \
	$(call clock_tree_session,slow,slow_1p08V_125C); [ $$status -eq 0 ] || failed=1; \
	$(call clock_tree_session,fast,fast_1p32V_m40C); [ $$status -eq 0 ] || failed=1; \
	exit $$failed

# Tie cells of the routed LEVEL: none may drive a repeater, directly or down a tree of them, and each stands
# within CONSTANT_MAX_DISTANCE um of its loads. The top reads the lane's abstract for the lane pins' places.
# The SRAMs' placement halo keeps tie cells up to 41 um from some of their pins, and the 25 um channels between
# the lanes, full of repeaters, keep them up to 62 um from some lane pins.
CONSTANT_DEF ?= $(BUILD_ROOT)/$(LEVEL)/final.def
CONSTANT_LANE_LEF ?= $(BUILD_ROOT)/glm_lane/glm_lane.lef
CONSTANT_MAX_DISTANCE ?= 80
constant-nets:
	python3 scripts/constant_nets.py $(CONSTANT_DEF) --max-distance $(CONSTANT_MAX_DISTANCE) \
	    --lefs $(CELL_LEFS) $(if $(filter ninebark_glm,$(LEVEL)),$(CONSTANT_LANE_LEF))

# Timing view of LEVEL against its routed layout, port by port at every corner, both timed on the hand-off SPEF.
# The top's layout reads the lane's views, as at sign-off. VIEW_PORT_TABLE names a file for the view's own port
# timing as a list table, which the integration notes include.
VIEWS ?= $(BUILD_ROOT)/handoff
VIEW_CORNERS ?= slow typ fast
VIEW_TIMING_OUT ?= $(CHECKS)/$(LEVEL)/view_timing
VIEW_PORT_TABLE ?=
view-timing:
	python3 scripts/view_timing.py --level $(LEVEL) --views $(VIEWS) --corners $(VIEW_CORNERS) \
	    $(if $(filter ninebark_glm,$(LEVEL)),--lane-views $(VIEWS)) $(if $(VIEW_PORT_TABLE),--port-table $(VIEW_PORT_TABLE)) \
	    --out $(VIEW_TIMING_OUT) --session '$(CHECK_TIMING)'

# Ports of LEVEL in its hand-off LEF, Liberty views, netlist and SDC files, which must all agree
view-ports:
	python3 scripts/view_ports.py --top $(LEVEL) --views $(VIEWS)

# Current density of the supply nets from the sign-off IR run of LEVEL
IR_RUN ?= $(BUILD_ROOT)/signoff/$(LEVEL)/ir
IR_DEF ?= $(BUILD_ROOT)/$(LEVEL)/final.def
current-density:
	python3 scripts/current_density.py --def $(IR_DEF) --currents $(IR_RUN) \
	    --tech-lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    --cell-lefs $(CELL_LEFS) $(wildcard $(BUILD_ROOT)/glm_lane/glm_lane.lef)

# Static drop of both levels and from tap to lane cell, from the sign-off IR runs, at 1.25 times their power
LANE_IR_RUN ?= $(BUILD_ROOT)/signoff/glm_lane/ir
TOP_IR_RUN ?= $(BUILD_ROOT)/signoff/ninebark_glm/ir
LANE_DEF ?= $(BUILD_ROOT)/glm_lane/final.def
TOP_DEF ?= $(BUILD_ROOT)/ninebark_glm/final.def
DROP_NETS ?= VDD VSS
static-drop:
	python3 scripts/static_drop.py --lane glm_lane --lane-run $(LANE_IR_RUN) --top ninebark_glm --top-run $(TOP_IR_RUN) \
	    --top-def $(TOP_DEF) --nets $(DROP_NETS) --scale 1.25 --limit 2

# Static drop and current density of both levels at 1.25 times the workload's power, kept in IR_REPORT
IR_REPORT ?= $(CHECKS)/ir_report
ir_report_step = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(IR_REPORT)/$(2).txt 2>&1 \
    || failed=1; grep -h -E "^(static drop|current density):" $(IR_REPORT)/$(2).txt || tail -5 $(IR_REPORT)/$(2).txt

ir-report:
	@mkdir -p $(IR_REPORT)
	@failed=0; \
	$(call ir_report_step,static-drop,static_drop); \
	$(call ir_report_step,current-density LEVEL=glm_lane IR_RUN=$(LANE_IR_RUN) IR_DEF=$(LANE_DEF),density_glm_lane); \
	$(call ir_report_step,current-density LEVEL=ninebark_glm IR_RUN=$(TOP_IR_RUN) IR_DEF=$(TOP_DEF),density_ninebark_glm); \
	echo "IR report in $(IR_REPORT)"; \
	exit $$failed

# Placed cells of the routed LEVEL by the flow step that added them. BREAKDOWN_FLAGS=--detail also gives the repair
# trees by driver, the hold chains by end, the clock tree's sinks and the added cells by unit.
BREAKDOWN_DEF ?= $(BUILD_ROOT)/$(LEVEL)/final.def
BREAKDOWN_FLAGS ?=
cell-breakdown:
	python3 scripts/cell_breakdown.py $(BREAKDOWN_FLAGS) $(BREAKDOWN_DEF)

# The top's hand-off abstract against its GDS: pins and labels, outline, obstructions over every drawn shape of
# Metal1 to TopMetal2, nothing in the notch, and the pixel pins open to the notch
ABSTRACT_LEF ?= $(VIEWS)/ninebark_glm.lef
ABSTRACT_GDS ?= $(VIEWS)/ninebark_glm.gds
ABSTRACT_LAYER_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
abstract_layout = klayout -zz -r scripts/abstract_layout.py -rd lef=$(1) -rd gds=$(2) -rd layer_map=$(ABSTRACT_LAYER_MAP)

abstract-layout:
	@$(call abstract_layout,$(ABSTRACT_LEF),$(ABSTRACT_GDS))

include tests/checks.mk
