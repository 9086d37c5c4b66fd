# Release 1.6: the portrait derivative for a second SoC
# The 1.5 RTL with portrait/rtl.patch (REVISION 0x106), synthesised at the
# specification's 740.7 ps and laid out anew on a 1:1.3 outline (height to
# width) with its own floorplan, pins, power grid, clock trees and spare cells.
# The released RTL, patches and scripts stay as they are.

# Release 1.7 runs these rules again with its own folder, design file,
# patches, names and release checks (correction/correction.mk).
PORTRAIT := build/portrait
PORTRAIT_DESIGN := portrait/design.json
PORTRAIT_RELEASE := 1_6
PORTRAIT_VERSION := 1.6
PORTRAIT_REVISION := 0106
PORTRAIT_OLD_REVISION := 0105
PORTRAIT_RELEASE_CHECKS := portrait-change-layout-check portrait-change-equiv portrait-change-equiv-fails
PORTRAIT_RELEASE_FAILS := portrait-change-layout-check-fails portrait-change-list-fails
PORTRAIT_SRC := $(PORTRAIT)/src
PORTRAIT_RTL_PATCHES := $(METAL_PATCHES) portrait/rtl.patch
PORTRAIT_TB_PATCHES := $(wildcard portrait/tb.patch)
PORTRAIT_PATCHES := $(PORTRAIT_RTL_PATCHES) $(PORTRAIT_TB_PATCHES)
PORTRAIT_FLOW := $(PORTRAIT)/flow
PORTRAIT_SYNTH := $(PORTRAIT_FLOW)/synth
PORTRAIT_CHECKS := $(PORTRAIT)/checks
PORTRAIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PORTRAIT_DESIGN)"))["files"]))')
$(foreach file,portrait/rtl.patch $(PORTRAIT_TB_PATCHES) $(PORTRAIT_DESIGN), \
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

PORTRAIT_SIM_ARGS = SIM_DESIGN=$(PORTRAIT_DESIGN) SIM_DIR=$(PORTRAIT)/sim

portrait-sim portrait-regress portrait-sim-four-state: portrait-sources
	$(MAKE) --no-print-directory $(patsubst portrait-%,%,$@) $(PORTRAIT_SIM_ARGS)

# Synthesis at the specification's 740.7 ps with the released script
portrait-synth: $(PORTRAIT_SYNTH)/teesta_fpf.v

$(PORTRAIT_SYNTH)/teesta_fpf.v: $(call stamp,$(RTL) $(PORTRAIT_RTL_PATCHES) $(ECO_NEW_RTL) $(LAYOUT_SDC) \
                                    tools/synth.tcl $(PORTRAIT_DESIGN)) \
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
PORTRAIT_FLOW_OVERLAYS := portrait/flow
PORTRAIT_FLOW_PATCHES := portrait/flow.patch
PORTRAIT_NEW_SCRIPTS := $(shell find $(PORTRAIT_FLOW_OVERLAYS) -name '*.tcl')
$(foreach file,$(PORTRAIT_NEW_SCRIPTS) $(PORTRAIT_FLOW_PATCHES),$(shell scripts/stamp $(file) $(call stamp,$(file))))

$(PORTRAIT_SCRIPTS)/scripts.done: $(GRADE_SCRIPTS)/scripts.done $(call stamp,$(PORTRAIT_NEW_SCRIPTS) $(PORTRAIT_FLOW_PATCHES))
	rm -rf $(PORTRAIT_SCRIPTS) && mkdir -p $(PORTRAIT_SCRIPTS)
	cp -r $(GRADE_SCRIPTS)/. $(PORTRAIT_SCRIPTS)/
	rm $(PORTRAIT_SCRIPTS)/scripts.done
	for overlay in $(PORTRAIT_FLOW_OVERLAYS); do cp -r $$overlay/. $(PORTRAIT_SCRIPTS)/; done
	for patch in $(PORTRAIT_FLOW_PATCHES); do patch -s -d $(PORTRAIT_SCRIPTS) -p1 < $$patch || exit 1; done
	touch $@

portrait_run = FLOW_BUILD=$(PORTRAIT_FLOW) $(LAYOUT_RUN) $(PORTRAIT_SCRIPTS)/$(1).tcl \
               > $(PORTRAIT_FLOW)/logs/$(1).log 2>&1 || { tail -30 $(PORTRAIT_FLOW)/logs/$(1).log; exit 1; }

PORTRAIT_LAYOUT_SDC := recovery/flow.sdc
$(foreach file,$(PORTRAIT_LAYOUT_SDC),$(shell scripts/stamp $(file) $(call stamp,$(file))))

$(PORTRAIT_FLOW)/1_floorplan.odb: $(PORTRAIT_SYNTH)/teesta_fpf.v $(PORTRAIT_SCRIPTS)/scripts.done \
                                  $(call stamp,$(GRADE_START) $(LAYOUT_SDC) $(PORTRAIT_LAYOUT_SDC))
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

.PHONY: portrait-views portrait-release-views portrait-lef
portrait-views: $(PORTRAIT_VIEW_FILES)
portrait-lef: $(PORTRAIT_VIEWS)/teesta_fpf.lef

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
	cp $(PORTRAIT_VIEWS)/teesta_fpf.lef views/teesta_fpf_$(PORTRAIT_RELEASE).lef
	cp $(PORTRAIT_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_$(PORTRAIT_RELEASE)_slow.lib
	cp $(PORTRAIT_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_$(PORTRAIT_RELEASE)_fast.lib

# Project checks of 1.6 on its own layout, with its design
PORTRAIT_SPARES := spare_*
PORTRAIT_CHECK_ARGS = CHECK_DESIGN=$(PORTRAIT_DESIGN) CHECK_FLOW=$(PORTRAIT_FLOW) CHECKS=$(PORTRAIT_CHECKS) \
                      FINAL_STAGE=8_eco SCAN_SPARES='$(PORTRAIT_SPARES)'

.PHONY: portrait-check-views portrait-check-vt portrait-closure-report portrait-check-depth portrait-closure-summary \
        portrait-signoff portrait-picture

portrait-check-%: portrait-sources $(PORTRAIT_SYNTH)/teesta_fpf.v
	$(MAKE) --no-print-directory $* $(PORTRAIT_CHECK_ARGS)

portrait-check-views: $(PORTRAIT_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(PORTRAIT_CHECKS)/views
	$(call check_view,lef,$(PORTRAIT_VIEWS)/teesta_fpf.lef,,$(PORTRAIT_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(PORTRAIT_VIEWS)/teesta_fpf_slow.lib,,$(PORTRAIT_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(PORTRAIT_VIEWS)/teesta_fpf_fast.lib,,$(PORTRAIT_CHECKS)/views)
	$(call check_view,sdc,$(PORTRAIT_VIEWS)/teesta_fpf_func.sdc,$(PORTRAIT_VIEWS)/teesta_fpf.v,$(PORTRAIT_CHECKS)/views)
	$(call check_view,sdc,$(PORTRAIT_VIEWS)/teesta_fpf_shift.sdc,$(PORTRAIT_VIEWS)/teesta_fpf.v,$(PORTRAIT_CHECKS)/views)
	@echo "views of $(PORTRAIT_VERSION): all load cleanly, with no arc from an input port to an output port"

# Approved list at every stage that the flow saves, and the SLVT share at the
# specification's 28% on the final layout, with the spare cells counted apart
PORTRAIT_STAGES := 2_grid 3_scan 3_gates 4_place 5_cts 6_route 7_final 8_eco
portrait-check-vt: $(PORTRAIT_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(PORTRAIT_SYNTH)/teesta_fpf.v --macro $(MACRO) > /dev/null
	for stage in $(PORTRAIT_STAGES); do \
	    python3 scripts/check_cell_list.py $(PORTRAIT_FLOW)/$$stage.def --macro $(MACRO) --spares '$(PORTRAIT_SPARES)' \
	        > $(PORTRAIT_FLOW)/$$stage.cells.txt || { cat $(PORTRAIT_FLOW)/$$stage.cells.txt; exit 1; }; \
	    echo "$$stage: $$(head -1 $(PORTRAIT_FLOW)/$$stage.cells.txt)"; \
	done
	python3 scripts/check_cell_list.py $(PORTRAIT_FLOW)/8_eco.def --macro $(MACRO) --slvt-max 28 \
	    --spares '$(PORTRAIT_SPARES)'

# Closure report of 1.6 on sign-off's extraction, and the depth inputs'
# setup slack held to 150 ps there
PORTRAIT_CLOSURE := $(PORTRAIT_CHECKS)/closure/signoff
portrait-closure-report: $(PORTRAIT_FLOW)/8_eco.odb
	test -s build/signoff/teesta_fpf_$(PORTRAIT_RELEASE)/parasitics/SS.spef \
	    && test build/signoff/teesta_fpf_$(PORTRAIT_RELEASE)/parasitics/SS.spef -nt $(PORTRAIT_FLOW)/8_eco.odb \
	    || signoff run signoff/teesta_fpf_$(PORTRAIT_RELEASE).toml --only parasitics --out build/signoff/teesta_fpf_$(PORTRAIT_RELEASE)
	$(MAKE) --no-print-directory closure-report FLOW=$(PORTRAIT_FLOW) CHECKS=$(PORTRAIT_CHECKS) \
	    CLOSURE_NAME=teesta_fpf_$(PORTRAIT_RELEASE) CLOSURE_PARASITICS=signoff CLOSURE_SDC_FOLDER=constraints

portrait-check-depth: $(call stamp,scripts/depth_input_check.py)
	test -s $(PORTRAIT_CLOSURE)/paths_slow_func.tsv && test $(PORTRAIT_CLOSURE)/paths_slow_func.tsv -nt $(PORTRAIT_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory portrait-closure-report
	python3 scripts/depth_input_check.py --report $(PORTRAIT_CLOSURE)

# Clock arrival and the worst slack of each port class, printed for the chip
# and bounded by nothing beyond sign-off's own checks
portrait-closure-summary:
	test -s $(PORTRAIT_CLOSURE)/clock_tree_typical.tsv && test $(PORTRAIT_CLOSURE)/clock_tree_typical.tsv -nt $(PORTRAIT_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory portrait-closure-report
	for file in $(PORTRAIT_CLOSURE)/clock_tree_*.txt $(PORTRAIT_CLOSURE)/paths_*.txt; do cat $$file; echo; done

# Sign-off of 1.6 whole, then every project check of 1.6
PORTRAIT_SIGNOFF_CHECKS := portrait-check-vt portrait-check-floorplan portrait-check-spares portrait-check-views \
                           portrait-check-scan-check portrait-check-equiv portrait-check-idle-power \
                           portrait-check-xcheck portrait-check-depth portrait-check-clock-slew portrait-check-fifo \
                           $(PORTRAIT_RELEASE_CHECKS) portrait-closure-summary

portrait-signoff: $(PORTRAIT_FLOW)/8_eco.gds $(PORTRAIT_VIEW_FILES) portrait-sources
	mkdir -p $(PORTRAIT_CHECKS)
	rm -f $(PORTRAIT_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_$(PORTRAIT_RELEASE).toml $(SIGNOFF_FLAGS) > $(PORTRAIT_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(PORTRAIT_CHECKS)/signoff.log); \
	    echo "signoff $(PORTRAIT_VERSION): $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(PORTRAIT_CHECKS)/signoff.failed ;; esac
	@for check in $(PORTRAIT_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(PORTRAIT_CHECKS)/$$check.log 2>&1 || echo $$check >> $(PORTRAIT_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(PORTRAIT_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(PORTRAIT_CHECKS)/signoff.failed ]; then echo "FAILED $(PORTRAIT_VERSION): $$(tr '\n' ' ' < $(PORTRAIT_CHECKS)/signoff.failed)"; exit 1; fi

# The failing cases of the project's own checks of 1.6
.PHONY: portrait-check-fails
portrait-check-fails:
	mkdir -p $(PORTRAIT_CHECKS)
	@status=0; \
	for check in portrait-revision-fails portrait-check-floorplan-fails portrait-check-spares-fails \
	    portrait-check-clock-slew-fails portrait-check-fifo-fails $(PORTRAIT_RELEASE_FAILS); do \
	    $(MAKE) --no-print-directory $$check > $(PORTRAIT_CHECKS)/$$check.log 2>&1 && echo "$$check: failed as it must" \
	        || { echo "$$check: FAIL, see $(PORTRAIT_CHECKS)/$$check.log"; status=1; }; \
	done; \
	exit $$status

include portrait/bench.mk
include portrait/checks.mk
include portrait/change.mk
include portrait/proof/proof.mk

# Pictures of 1.6: the routed layout, and the placement with its units and
# spare clusters
portrait-picture: $(PORTRAIT_FLOW)/8_eco.odb $(call stamp,scripts/unit_picture.py)
	mkdir -p $(PORTRAIT_CHECKS)
	DEF=$(PORTRAIT_FLOW)/8_eco.def PNG=$(PORTRAIT_CHECKS)/routed_$(PORTRAIT_RELEASE).png SHOW_ROUTING=1 RESOLUTION=0.5 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
	convert $(PORTRAIT_CHECKS)/routed_$(PORTRAIT_RELEASE).png -resize 480x -colors 64 runs/routed_$(PORTRAIT_RELEASE).png
	$(UNIT_PICTURE) --def $(PORTRAIT_FLOW)/8_eco.def --png runs/placed_$(PORTRAIT_RELEASE).png --width 480
