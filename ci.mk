# Continuous integration

CI_OUT := $(BUILD_ROOT)/ci

.PHONY: ci ci-function ci-flow ci-layout ci-early ci-floorplan ci-equivalence

ci: ci-function ci-flow ci-layout ci-early ci-floorplan ci-equivalence

# Bench, coverage and mutants on the RTL
# The lane is tested where it stands in the top's bench.
ci-function:
	signoff run signoff/ninebark_glm.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ninebark_glm-function
	signoff run signoff/glm_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/glm_lane-function

# Both levels at full size to GDS
ci-flow:
	$(MAKE) --no-print-directory gds abstract LEVEL=glm_lane
	$(MAKE) --no-print-directory gds LEVEL=ninebark_glm

# Layout and timing of the routed levels
# An item that signoff/pending lists leaves the verdict open instead of failing.
ci-layout: ci-flow
	signoff run signoff/glm_lane.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing,slack --out $(CI_OUT)/glm_lane-layout
	signoff run signoff/ninebark_glm.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing,slack --out $(CI_OUT)/ninebark_glm-layout

# Constraints of every mode on the placed layouts
ci-early: ci-flow
	signoff run signoff/glm_lane.toml -j $(SIGNOFF_JOBS) --early $(BUILD_ROOT)/glm_lane/place.def --out $(CI_OUT)/glm_lane-early
	signoff run signoff/ninebark_glm.toml -j $(SIGNOFF_JOBS) --early $(BUILD_ROOT)/ninebark_glm/place.def --out $(CI_OUT)/ninebark_glm-early

# Floorplan and scan targets of the placed layouts
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check LEVEL=glm_lane
	$(MAKE) --no-print-directory check LEVEL=ninebark_glm

# The last netlist of each level against the RTL
ci-equivalence: ci-flow
	$(MAKE) --no-print-directory equivalence LEVEL=glm_lane
	$(MAKE) --no-print-directory equivalence LEVEL=ninebark_glm
