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
else ifeq ($(LEVEL),ninebark_glm)
RTL := $(TOP_RTL)
export SYNTH_BLACKBOXES := glm_lane
BLOCK_STAMP := $(BUILD_ROOT)/glm_lane/abstract.hash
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
STAGE_SCRIPTS_abstract := $(FLOW_LIB) flow/lib/run_abstract.tcl flow/$(LEVEL)/setup.tcl

.PHONY: help synth floorplan place clock abstract picture check lane top all clean FORCE

help:
	@echo "make TARGET [LEVEL=glm_lane|ninebark_glm] [THREADS=8]"
	@echo "  synth      synthesis of LEVEL to $(BUILD_ROOT)/LEVEL/synth.v"
	@echo "  floorplan  scan flops, floorplan, pins and power grid (floorplan.odb, .def)"
	@echo "  place      scan chains, global placement, repair, detailed placement (place.odb, .def)"
	@echo "  clock      clock tree and timing repair on the placement (clock.odb, .def), ahead of routing"
	@echo "  abstract   LEF and one Liberty view per corner of the placed lane"
	@echo "  picture    PNG of the placed LEVEL"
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

$(B)/abstract.hash: $(B)/place.hash FORCE
	@$(call update_hash,$(B)/place.hash $(STAGE_SCRIPTS_abstract),abstract)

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

$(B)/abstract.done: $(B)/abstract.hash $(B)/place.odb
	@echo "abstract $(LEVEL)"
	@for corner in slow typ fast; do \
	    CORNER=$$corner $(call layout,abstract,$(B)) || { tail -20 $(B)/logs/abstract.log; exit 1; }; \
	    cp $(B)/logs/abstract.log $(B)/logs/abstract_$$corner.log; \
	done
	@touch $@

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/place.odb
clock: $(B)/clock.odb
abstract: $(B)/abstract.done

picture: $(B)/place.odb
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(B)/logs/picture.log scripts/layout_picture.tcl > /dev/null
	@echo "$(B)/reports/place.png"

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
