# RELEASE 1.1 ECO
# The patched copy is synthesized as the released RTL is, and its changes are copied into the routed database of
# release 1.0, which stays as it is. Every stage writes into ECO_RESULTS and keeps its database.
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_STAMPS := $(ECO_RESULTS)/stamps

.PHONY: eco eco-synth

# SYNTHESIS
ECO_SYNTH_INPUTS := $(ECO_RTL) tools/synth.tcl $(SETTINGS)

eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_STAMPS)/1_synth.sum: $(ECO_SYNTH_INPUTS) FORCE
	$(call write_stamp,$(ECO_SYNTH_INPUTS),$(SYNTHESIS_VERSION))

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/1_synth.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_RESULTS)/1_synth_stages $@.new
	$(call synthesize,$@.new,$(ECO_RESULTS)/1_synth_stages,$(ECO_REPORTS),$(ECO_RTL),$(ECO_LOGS)/1_synth.log)
	tclsh scripts/check_no_256x64.tcl $@.new
	cp constraints/dumai_ats.sdc $(ECO_RESULTS)/1_synth.sdc
	mv -f $@.new $@

# LAYOUT
# Each stage reads the previous stage's database and writes its own: the patched netlist as lists, the patch on the
# 1.0 database, its routing, and the final database with its DEF, netlist, parasitics and chain file.
# $(1) stage, $(2) input files, $(3) stage script and the scripts that it sources, $(4) file written
eco_stage = ECO_RESULTS_DIR=$(ECO_RESULTS) $(call layout_stage,$(1))

define eco_stage_rule
$(1)_ECO_INPUTS := $(2) $(3) $(SETTINGS)

$(ECO_STAMPS)/$(1).sum: $$($(1)_ECO_INPUTS) FORCE
	$$(call write_stamp,$$($(1)_ECO_INPUTS),$$(LAYOUT_VERSION))

$(ECO_RESULTS)/$(4): $(ECO_STAMPS)/$(1).sum
	@mkdir -p $(ECO_LOGS)
	$$(call eco_stage,$(firstword $(3))) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
	grep -E '^eco: ' $(ECO_LOGS)/$(1).log || true
	test -s $$@
endef

$(eval $(call eco_stage_rule,7_0_netlist,$(ECO_RESULTS)/1_synth.v,flow/eco1_netlist.tcl,7_0_netlist.tcl))
$(eval $(call eco_stage_rule,7_1_patch,$(RESULTS)/6_final.odb $(ECO_RESULTS)/7_0_netlist.tcl eco/rtl.patch,\
	flow/eco1_patch.tcl flow/eco1_compare.tcl flow/eco1_layout.tcl flow/eco.tcl flow/scan.tcl,7_1_patch.odb))
$(eval $(call eco_stage_rule,7_2_route,$(ECO_RESULTS)/7_1_patch.odb,\
	flow/eco1_route.tcl flow/eco1_layout.tcl,7_2_route.odb))
$(eval $(call eco_stage_rule,6_final,$(ECO_RESULTS)/7_2_route.odb $(ECO_RESULTS)/7_1_held_cells.txt,\
	flow/eco1_finish.tcl flow/eco1_layout.tcl flow/eco.tcl flow/scan.tcl,6_final.odb))

# The list of cells of release 1.0 comes with the patched database, and the final DEF, netlist, parasitics and
# chain file with the final one
$(ECO_RESULTS)/7_1_held_cells.txt: $(ECO_RESULTS)/7_1_patch.odb
	test -s $@

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/scan_chains.txt: \
		$(ECO_RESULTS)/6_final.odb
	test -s $@

# GDS
ECO_GDS_INPUTS := $(ECO_RESULTS)/6_final.def flow/gds.py $(KIT).manifest

$(ECO_STAMPS)/6_final_gds.sum: $(ECO_GDS_INPUTS) FORCE
	$(call write_stamp,$(ECO_GDS_INPUTS),)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/6_final_gds.sum
	@mkdir -p $(ECO_LOGS)
	klayout -zz -rd def=$(ECO_RESULTS)/6_final.def -rd out=$@ -r flow/gds.py > $(ECO_LOGS)/6_final_gds.log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/6_final_gds.log; exit 1; }

# ECO
eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
		$(ECO_RESULTS)/scan_chains.txt
	tclsh scripts/check_no_256x64.tcl $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def
