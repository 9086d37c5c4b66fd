# Release 1.6: the portrait derivative for a second SoC
# The 1.5 RTL with portrait/rtl.patch (REVISION 0x106), synthesised at the
# specification's 740.7 ps and laid out anew on a 1:1.3 outline (height to
# width) with its own floorplan, pins, power grid, clock trees and spare cells.
# The released RTL, patches and scripts stay as they are.

PORTRAIT := build/portrait
PORTRAIT_SRC := $(PORTRAIT)/src
PORTRAIT_RTL_PATCHES := $(METAL_PATCHES) portrait/rtl.patch
PORTRAIT_TB_PATCHES := $(wildcard portrait/tb.patch)
PORTRAIT_PATCHES := $(PORTRAIT_RTL_PATCHES) $(PORTRAIT_TB_PATCHES)
PORTRAIT_FLOW := $(PORTRAIT)/flow
PORTRAIT_SYNTH := $(PORTRAIT_FLOW)/synth
PORTRAIT_CHECKS := $(PORTRAIT)/checks
PORTRAIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("portrait/design.json"))["files"]))')
$(foreach file,portrait/rtl.patch $(PORTRAIT_TB_PATCHES) portrait/design.json, \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: portrait-sources portrait-sim portrait-regress portrait-sim-four-state portrait-synth

# Sources: the released RTL and bench with the patches of 1.1 to 1.6
portrait-sources: $(PORTRAIT_SRC)/sources.done

$(PORTRAIT_SRC)/sources.done: $(call stamp,$(RTL) $(PORTRAIT_PATCHES) $(ECO_NEW_RTL)) tb/teesta_fpf_tb.sv \
                              tb/models/fakeram_256x64.v
	rm -rf $(PORTRAIT_SRC) && mkdir -p $(PORTRAIT_SRC)
	cp -r rtl tb $(PORTRAIT_SRC)/
	cp $(ECO_NEW_RTL) $(PORTRAIT_SRC)/rtl/
	for patch in $(PORTRAIT_PATCHES); do patch -s -d $(PORTRAIT_SRC) -p1 < $$patch || exit 1; done
	touch $@

PORTRAIT_SIM_ARGS = SIM_DESIGN=portrait/design.json SIM_DIR=$(PORTRAIT)/sim

portrait-sim portrait-regress portrait-sim-four-state: portrait-sources
	$(MAKE) --no-print-directory $(patsubst portrait-%,%,$@) $(PORTRAIT_SIM_ARGS)

# Synthesis at the specification's 740.7 ps with the released script
portrait-synth: $(PORTRAIT_SYNTH)/teesta_fpf.v

$(PORTRAIT_SYNTH)/teesta_fpf.v: $(call stamp,$(RTL) $(PORTRAIT_RTL_PATCHES) $(ECO_NEW_RTL) $(LAYOUT_SDC) \
                                    tools/synth.tcl portrait/design.json) \
                                $(FLOW)/parameters.sha $(KIT)/approved_cells.txt | $(PORTRAIT_SRC)/sources.done
	mkdir -p $(PORTRAIT_SYNTH) $(PORTRAIT_FLOW)/logs
	SYNTH_DIR=$(PORTRAIT_SYNTH) LANES=$(LANES) SDC=constraints/flow.sdc RTL_FILES="$(PORTRAIT_RTL)" \
	    $(SYNTH_RUN) > $(PORTRAIT_FLOW)/logs/synth.log 2>&1 || { tail -30 $(PORTRAIT_FLOW)/logs/synth.log; exit 1; }
	python3 scripts/check_cell_list.py $@ --macro $(MACRO) --units > $(PORTRAIT_SYNTH)/cells.rpt \
	    || { cat $(PORTRAIT_SYNTH)/cells.rpt; exit 1; }
	cat $(PORTRAIT_SYNTH)/cells.rpt

# Layout scripts: the grade's, with the portrait floorplan and spare stages
# over them and portrait/flow.patch for the constraints at 740.7 ps
PORTRAIT_SCRIPTS := $(PORTRAIT)/scripts
PORTRAIT_NEW_SCRIPTS := $(shell find portrait/flow -name '*.tcl')
$(foreach file,$(PORTRAIT_NEW_SCRIPTS) portrait/flow.patch,$(shell scripts/stamp $(file) $(call stamp,$(file))))

$(PORTRAIT_SCRIPTS)/scripts.done: $(GRADE_SCRIPTS)/scripts.done $(call stamp,$(PORTRAIT_NEW_SCRIPTS) portrait/flow.patch)
	rm -rf $(PORTRAIT_SCRIPTS) && mkdir -p $(PORTRAIT_SCRIPTS)
	cp -r $(GRADE_SCRIPTS)/. $(PORTRAIT_SCRIPTS)/
	rm $(PORTRAIT_SCRIPTS)/scripts.done
	cp -r portrait/flow/. $(PORTRAIT_SCRIPTS)/
	patch -s -d $(PORTRAIT_SCRIPTS) -p1 < portrait/flow.patch
	touch $@

portrait_run = FLOW_BUILD=$(PORTRAIT_FLOW) $(LAYOUT_RUN) $(PORTRAIT_SCRIPTS)/$(1).tcl \
               > $(PORTRAIT_FLOW)/logs/$(1).log 2>&1 || { tail -30 $(PORTRAIT_FLOW)/logs/$(1).log; exit 1; }

$(PORTRAIT_FLOW)/1_floorplan.odb: $(PORTRAIT_SYNTH)/teesta_fpf.v $(PORTRAIT_SCRIPTS)/scripts.done \
                                  $(call stamp,$(GRADE_START) $(LAYOUT_SDC))
	mkdir -p $(PORTRAIT_FLOW)/logs
	NETLIST=$(PORTRAIT_SYNTH)/teesta_fpf.v $(call portrait_run,floorplan)

$(PORTRAIT_FLOW)/2_grid.odb: $(PORTRAIT_FLOW)/1_floorplan.odb
	$(call portrait_run,grid)

$(PORTRAIT_FLOW)/3_scan.odb: $(PORTRAIT_FLOW)/2_grid.odb
	$(call portrait_run,scan_swap)

$(PORTRAIT_FLOW)/3_gates.odb: $(PORTRAIT_FLOW)/3_scan.odb
	$(call portrait_run,merge_gates)

$(PORTRAIT_FLOW)/4_place.odb: $(PORTRAIT_FLOW)/3_gates.odb
	$(call portrait_run,place)

$(PORTRAIT_FLOW)/5_cts.odb: $(PORTRAIT_FLOW)/4_place.odb
	$(call portrait_run,cts)

$(PORTRAIT_FLOW)/6_route.odb: $(PORTRAIT_FLOW)/5_cts.odb
	$(call portrait_run,route)

$(PORTRAIT_FLOW)/7_final.odb: $(PORTRAIT_FLOW)/6_route.odb
	$(call portrait_run,finish)
	@! grep -w FAIL $(PORTRAIT_FLOW)/reports/7_final/checks.txt

$(PORTRAIT_FLOW)/7_final.spef: $(PORTRAIT_FLOW)/7_final.odb ;

$(PORTRAIT_FLOW)/8_eco.odb: $(PORTRAIT_FLOW)/7_final.odb $(PORTRAIT_FLOW)/7_final.spef
	$(call portrait_run,eco)
	@! grep -w FAIL $(PORTRAIT_FLOW)/reports/8_eco/checks.txt

$(PORTRAIT_FLOW)/8_eco.gds: $(PORTRAIT_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	mkdir -p $(FLOW)/logs
	$(call stream_gds,$(PORTRAIT_FLOW)/8_eco.def,$@)

.PHONY: portrait-floorplan portrait-place portrait-layout
portrait-floorplan: $(PORTRAIT_FLOW)/2_grid.odb
portrait-place: $(PORTRAIT_FLOW)/4_place.odb
portrait-layout: $(PORTRAIT_FLOW)/8_eco.gds
	@cat $(PORTRAIT_FLOW)/reports/8_eco/checks.txt

# Stage reports: timing at the slow corner, area, routability, power grid
$(PORTRAIT_FLOW)/reports/%/summary.txt: $(PORTRAIT_FLOW)/%.odb
	STAGE=$* FLOW_BUILD=$(PORTRAIT_FLOW) $(LAYOUT_RUN) $(PORTRAIT_SCRIPTS)/report.tcl \
	    > $(PORTRAIT_FLOW)/logs/report_$*.log 2>&1 || { tail -30 $(PORTRAIT_FLOW)/logs/report_$*.log; exit 1; }
	cat $@

# Hand-off views of 1.6
PORTRAIT_VIEWS := $(PORTRAIT_FLOW)/views
PORTRAIT_VIEW_FILES := $(addprefix $(PORTRAIT_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
portrait_view = VIEW=$(1) FLOW_BUILD=$(PORTRAIT_FLOW) $(LAYOUT_RUN) $(PORTRAIT_SCRIPTS)/views.tcl \
                > $(PORTRAIT_FLOW)/logs/views_$(1).log 2>&1 || { tail -30 $(PORTRAIT_FLOW)/logs/views_$(1).log; exit 1; }
portrait_view_inputs = $(PORTRAIT_FLOW)/8_eco.odb $(PORTRAIT_SCRIPTS)/scripts.done

.PHONY: portrait-views portrait-release-views
portrait-views: $(PORTRAIT_VIEW_FILES)

$(PORTRAIT_VIEWS)/teesta_fpf_%.sdc: $(portrait_view_inputs) $(call stamp,$(SDC))
	mkdir -p $(PORTRAIT_VIEWS)
	$(call portrait_view,sdc_$*)

$(PORTRAIT_VIEWS)/teesta_fpf_%.lib: $(PORTRAIT_VIEWS)/teesta_fpf_func.sdc $(portrait_view_inputs)
	$(call portrait_view,lib_$*)

$(PORTRAIT_VIEWS)/teesta_fpf.lef $(PORTRAIT_VIEWS)/teesta_fpf.v $(PORTRAIT_VIEWS)/teesta_fpf.spef &: $(portrait_view_inputs)
	mkdir -p $(PORTRAIT_VIEWS)
	$(call portrait_view,layout)

$(PORTRAIT_VIEWS)/teesta_fpf.gds: $(PORTRAIT_FLOW)/8_eco.gds
	mkdir -p $(PORTRAIT_VIEWS)
	cp $< $@

portrait-release-views: $(addprefix $(PORTRAIT_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(PORTRAIT_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_6.lef
	cp $(PORTRAIT_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_6_slow.lib
	cp $(PORTRAIT_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_6_fast.lib
include portrait/bench.mk
