SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# A new version of a tool makes its stages run again, and the simulator's its cached traces
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>&1)
LAYOUT_VERSION := $(shell $(LAYOUT) -version 2>&1)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>&1)
SIMULATION_VERSION := $(shell $(SIMULATOR) --version 2>&1)

# SYNTHESIS
# $(1) netlist, $(2) stages folder, $(3) reports folder, $(4) RTL files, $(5) log
# The run's closing notes give cells, area and the estimated slack
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }; \
	grep -E 'FLOW-04[0-2]' $(5)

# LAYOUT
# $(1) stage script
layout_stage = $(LAYOUT) -exit $(1)

# The router's overflow line, the legalizer's utilization and the slack and flavour lines of a global route alone
# $(1) log
global_route_summary = grep -E 'GRT-9010|DPL-0009|^worst slack|^tns|^global_route: ' $(1)

# EQUIVALENCE
# $(1) work folder, $(2) netlist, $(3) stages folder of its synthesis, $(4) 1 if scan is stitched, $(5) RTL files
prove_equal = tclsh tools/equiv.tcl $(1) $(2) $(3) $(4) $(5)
