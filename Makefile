# Ninebark-GLM implementation: make help lists the targets

LEVEL ?= glm_lane
THREADS ?= 8
BUILD_ROOT ?= build
B := $(BUILD_ROOT)/$(LEVEL)

include tools/tools.mk

# Sources of each level
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/glm_lane.sv

ifeq ($(LEVEL),glm_lane)
RTL := $(LANE_RTL)
export SYNTH_BLACKBOXES :=
BLOCK_STAMP :=
BLOCK_GDS :=
BLOCK_LEF :=
else ifeq ($(LEVEL),ninebark_glm)
RTL := $(TOP_RTL)
export SYNTH_BLACKBOXES := glm_lane
BLOCK_STAMP := $(BUILD_ROOT)/glm_lane/abstract.hash
BLOCK_GDS := $(BUILD_ROOT)/glm_lane/final.gds
BLOCK_LEF := $(BUILD_ROOT)/glm_lane/glm_lane.lef
else
$(error LEVEL must be glm_lane or ninebark_glm)
endif

export LEVEL THREADS
export BUILD_DIR := $(B)
export SYNTH_TOP := $(LEVEL)
export SYNTH_RTL := $(RTL)
export SYNTH_SDC := constraints/$(LEVEL)/func.sdc

FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl
STAGE_SCRIPTS_floorplan := $(FLOW_LIB) flow/lib/run_floorplan.tcl $(wildcard flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl)
STAGE_SCRIPTS_place := $(FLOW_LIB) flow/lib/run_place.tcl flow/$(LEVEL)/setup.tcl
STAGE_SCRIPTS_clock := $(FLOW_LIB) flow/lib/run_clock.tcl flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/clock.tcl
STAGE_SCRIPTS_route := $(FLOW_LIB) flow/lib/run_route.tcl flow/$(LEVEL)/setup.tcl $(wildcard flow/$(LEVEL)/route.tcl)
STAGE_SCRIPTS_eco := $(FLOW_LIB) flow/lib/run_eco.tcl flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/eco.tcl
STAGE_SCRIPTS_abstract := $(FLOW_LIB) flow/lib/run_abstract.tcl flow/$(LEVEL)/setup.tcl $(wildcard flow/$(LEVEL)/abstract.tcl) \
    $(wildcard constraints/$(LEVEL)/*.sdc)
STAGE_SCRIPTS_gds := flow/lib/stream_gds.py $(BLOCK_GDS)

.PHONY: help synth floorplan place clock route eco gds abstract handoff signoff picture check lane top all clean FORCE

help:
	@echo "make TARGET [LEVEL=glm_lane|ninebark_glm] [THREADS=8]"
	@echo "  synth      synthesis of LEVEL to $(BUILD_ROOT)/LEVEL/synth.v"
	@echo "  floorplan  scan flops, floorplan, pins and power grid (floorplan.odb, .def)"
	@echo "  place      scan chains, global placement, repair, detailed placement (place.odb, .def)"
	@echo "  clock      clock tree and timing repair on the placement (clock.odb, .def), ahead of routing"
	@echo "  route      global and detailed routing, antennas, repair on extracted wires, fill (route.odb, .def)"
	@echo "  eco        the level's ECO script on the routed database (final.odb, .def, .v)"
	@echo "  gds        GDS of the final database with the kit's cells and SRAMs, and the lanes at the top"
	@echo "  abstract   LEF, and one Liberty view per corner on sign-off's extraction, each in its own session"
	@echo "  handoff    GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in $(BUILD_ROOT)/handoff"
	@echo "  signoff    every level from a clean build to GDS, then the sign-off runs, lane then top"
	@echo "  picture    PNG of the placed LEVEL, or of another stage with STAGE=final"
	@echo "  check      floorplan and flow settings check of the placed LEVEL"
	@echo "  lane, top  place and check one level; top builds the lane's abstract first"
	@echo "  all        lane, then top"
	@echo "A stage runs again only when the content of one of its inputs changed (the .hash files)."

# Content stamps: a .hash file is rewritten only when the digest of its inputs changes, so its date moves
# only with content.
update_hash = mkdir -p $(dir $@) && { cat $(1); echo '$(2)'; } | sha256sum > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/synth.hash: FORCE
	@$(call update_hash,$(RTL) $(SYNTH_SDC) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl tools/tools.mk,$(RTL) $(SYNTH_LIBS))

$(B)/floorplan.hash: $(B)/synth.hash $(BLOCK_STAMP) FORCE
	@$(call update_hash,$(B)/synth.hash $(STAGE_SCRIPTS_floorplan) $(BLOCK_STAMP),floorplan)

$(B)/place.hash: $(B)/floorplan.hash FORCE
	@$(call update_hash,$(B)/floorplan.hash $(STAGE_SCRIPTS_place),place)

$(B)/clock.hash: $(B)/place.hash FORCE
	@$(call update_hash,$(B)/place.hash $(STAGE_SCRIPTS_clock),clock)

$(B)/route.hash: $(B)/clock.hash FORCE
	@$(call update_hash,$(B)/clock.hash $(STAGE_SCRIPTS_route),route)

$(B)/eco.hash: $(B)/route.hash FORCE
	@$(call update_hash,$(B)/route.hash $(STAGE_SCRIPTS_eco),eco)

$(B)/gds.hash: $(B)/eco.hash FORCE
	@$(call update_hash,$(B)/eco.hash $(STAGE_SCRIPTS_gds),gds)

$(B)/abstract.hash: $(B)/eco.hash FORCE
	@$(call update_hash,$(B)/eco.hash $(STAGE_SCRIPTS_abstract),abstract)

ifneq ($(BLOCK_STAMP),)
$(BLOCK_STAMP): FORCE
	@$(MAKE) --no-print-directory abstract LEVEL=glm_lane
endif

$(B)/synth.v: $(B)/synth.hash
	@mkdir -p $(B)/logs $(B)/reports
	@echo "synth $(LEVEL)"
	@$(call synthesize,$(B)) || { tail -20 $(B)/logs/synth.log; exit 1; }
	@$(call synthesis_summary,$(B))

$(B)/floorplan.odb: $(B)/floorplan.hash $(B)/synth.v
	@echo "floorplan $(LEVEL)"
	@$(call layout,floorplan,$(B)) || { tail -20 $(B)/logs/floorplan.log; exit 1; }

$(B)/place.odb: $(B)/place.hash $(B)/floorplan.odb
	@echo "place $(LEVEL)"
	@$(call layout,place,$(B)) || { tail -20 $(B)/logs/place.log; exit 1; }
	@cat $(B)/reports/place_summary.rpt

$(B)/clock.odb: $(B)/clock.hash $(B)/place.odb
	@echo "clock $(LEVEL)"
	@$(call layout,clock,$(B)) || { tail -20 $(B)/logs/clock.log; exit 1; }
	@cat $(B)/reports/clock_summary.rpt

$(B)/route.odb: $(B)/route.hash $(B)/clock.odb
	@echo "route $(LEVEL)"
	@$(call layout,route,$(B)) || { tail -20 $(B)/logs/route.log; exit 1; }
	@cat $(B)/reports/route_summary.rpt

$(B)/final.odb: $(B)/eco.hash $(B)/route.odb
	@echo "eco $(LEVEL)"
	@$(call layout,eco,$(B)) || { tail -20 $(B)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(B)/logs/eco.log
	@cat $(B)/reports/final_summary.rpt

$(B)/final.gds: $(B)/gds.hash $(B)/final.odb
	@echo "gds $(LEVEL)"
	@klayout -zz -r flow/lib/stream_gds.py -rd lyt=$(KIT_PLATFORM)/sg13g2.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
	    -rd def_file=$(abspath $(B)/final.def) -rd out=$(abspath $@) -rd lefs="$(abspath $(LAYOUT_LEFS) $(BLOCK_LEF))" \
	    -rd layouts="$(abspath $(LAYOUT_GDS) $(BLOCK_GDS))" > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }
	@tail -1 $(B)/logs/gds.log

# The views are timed on sign-off's extraction, which the parent reads too. Its parasitics item reads the
# layouts in build/, as the sign-off configuration names them.
$(B)/abstract.done: $(B)/abstract.hash $(B)/final.odb $(B)/final.gds
	@echo "abstract $(LEVEL)"
	@test "$(realpath $(B))" = "$(realpath build/$(LEVEL))" || \
	    { echo "abstract: sign-off extracts the layouts in build/, not in $(B)"; exit 1; }
	@signoff run signoff/$(LEVEL).toml --only parasitics -j $(THREADS) --out $(B)/signoff > $(B)/logs/parasitics.log 2>&1; \
	    grep -q "^PASS  parasitics" $(B)/logs/parasitics.log || { tail -5 $(B)/logs/parasitics.log; exit 1; }
	@for corner in slow typ fast; do \
	    CORNER=$$corner $(call layout,abstract,$(B)) || { tail -20 $(B)/logs/abstract.log; exit 1; }; \
	    cp $(B)/logs/abstract.log $(B)/logs/abstract_$$corner.log; \
	done
	@touch $@

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/place.odb
clock: $(B)/clock.odb
route: $(B)/route.odb
eco: $(B)/final.odb
gds: $(B)/final.gds
abstract: $(B)/abstract.done

# Hand-off views of both levels
# The top's abstract is cut to its notched outline, which the layout tool writes as a rectangle. SPEF is sign-off's
# own extraction at each corner, which the abstract stage ran for the timing views.
HANDOFF := $(BUILD_ROOT)/handoff
LEVELS := glm_lane ninebark_glm
MODES := func shift mbist
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff:
	@$(MAKE) --no-print-directory gds abstract LEVEL=glm_lane
	@$(MAKE) --no-print-directory gds abstract LEVEL=ninebark_glm
	@klayout -zz -r scripts/check_merged_gds.py -rd top=$(BUILD_ROOT)/ninebark_glm/final.gds \
	    -rd block=$(BUILD_ROOT)/glm_lane/final.gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for level in $(LEVELS); do \
	    cp $(BUILD_ROOT)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	    cp $(BUILD_ROOT)/$$level/$$level.lef $(HANDOFF)/; \
	    for corner in slow typ fast; do cp $(BUILD_ROOT)/$$level/$${level}_$$corner.lib $(HANDOFF)/; done; \
	    cp $(BUILD_ROOT)/$$level/final.v $(HANDOFF)/$$level.v; \
	    for corner in $(CORNER_NAMES); do \
	        cp $(BUILD_ROOT)/$$level/signoff/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; \
	    done; \
	done
	@python3 flow/lib/outline_lef.py --def $(BUILD_ROOT)/ninebark_glm/final.def --lef $(BUILD_ROOT)/ninebark_glm/ninebark_glm.lef \
	    --out $(HANDOFF)/ninebark_glm.lef
	@for level in $(LEVELS); do for mode in $(MODES); do \
	    MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)) LEVEL=$$level BUILD_DIR=$(BUILD_ROOT)/$$level \
	    $(call layout,handoff,$(BUILD_ROOT)/$$level) || { tail -20 $(BUILD_ROOT)/$$level/logs/handoff.log; exit 1; }; \
	done; done
	@ls $(HANDOFF)

# Sign-off from a clean build
# The lane's whole run comes first, because the top's run reads its report. The project's own checks then read
# the hand-off views too.
# SIGNOFF_FLAGS=--record writes the figures of both runs to the record.
SIGNOFF_JOBS ?= 14
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD_ROOT)/glm_lane $(BUILD_ROOT)/ninebark_glm
	@$(MAKE) --no-print-directory gds abstract LEVEL=glm_lane
	signoff run signoff/glm_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/glm_lane > $(BUILD_ROOT)/signoff_glm_lane.log 2>&1; \
	    tail -1 $(BUILD_ROOT)/signoff_glm_lane.log
	@$(MAKE) --no-print-directory gds LEVEL=ninebark_glm
	signoff run signoff/ninebark_glm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/ninebark_glm > $(BUILD_ROOT)/signoff_ninebark_glm.log 2>&1; \
	    tail -1 $(BUILD_ROOT)/signoff_ninebark_glm.log
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -f checks.mk checks BUILD_ROOT=$(BUILD_ROOT) VIEWS=$(HANDOFF) \
	    TOP_PARASITICS=$(BUILD_ROOT)/signoff/ninebark_glm/parasitics LANE_PARASITICS=$(BUILD_ROOT)/signoff/glm_lane/parasitics
	@! grep -h -E "^SIGNOFF (FAIL|ERROR)" $(BUILD_ROOT)/signoff_glm_lane.log $(BUILD_ROOT)/signoff_ninebark_glm.log

STAGE ?= place
picture: $(B)/$(STAGE).odb
	@STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(B)/logs/picture.log scripts/layout_picture.tcl > /dev/null
	@echo "$(B)/reports/$(STAGE).png"

check: $(B)/place.odb
	@openroad -no_splash -exit -log $(B)/logs/check.log scripts/check_floorplan.tcl > /dev/null || \
	    { grep -E "^(FAIL|PASS|check)" $(B)/logs/check.log; exit 1; }
	@grep -E "^(FAIL|PASS|check)" $(B)/logs/check.log

lane:
	@$(MAKE) --no-print-directory place check LEVEL=glm_lane
top:
	@$(MAKE) --no-print-directory place check LEVEL=ninebark_glm
all: lane top

clean:
	rm -rf $(B)

FORCE:

include tools/equivalence.mk
include ci.mk
