# Tools of the flow: synthesis, layout and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis inputs, read by tools/synth.tcl
export SYNTH_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export SYNTH_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# $(call synthesize,BUILD): netlist, reports and log of the level in SYNTH_TOP
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1)/synth.v $(1)/reports > $(1)/logs/synth.log 2>&1

# $(call synthesis_summary,BUILD): the cell count and slack estimate of the last synthesis
synthesis_summary = grep -h "FLOW-040" $(1)/logs/synth.log

# $(call layout,STAGE,BUILD): one layout stage as a Tcl script
layout = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2)/logs/$(1).log flow/lib/run_$(1).tcl > /dev/null

# Layout views of the kit for the GDS stream
LAYOUT_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
LAYOUT_GDS = $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
