# Release 1.4: the 1.45 GHz grade of 1.3
# A new synthesis and layout of the 1.3 RTL with grade/rtl.patch, at a core
# clock of 689.6 ps, on the outline and pins of the 1.1 final layout. The
# released RTL, patches and scripts stay as they are: the layout runs a copy
# of the released scripts with grade/flow.patch and the stages under
# grade/flow, in build/grade/flow.

GRADE := build/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(POW_PATCHES) grade/rtl.patch
GRADE_FLOW := $(GRADE)/flow
GRADE_SYNTH := $(GRADE_FLOW)/synth
GRADE_SCRIPTS := $(GRADE)/scripts
GRADE_CHECKS := $(GRADE)/checks
GRADE_START := grade/start.def
GRADE_SPARES := spare_*
GRADE_SDC := grade/flow.sdc grade/func.sdc grade/shift.sdc
GRADE_NEW_SCRIPTS := $(wildcard grade/flow/*.tcl)
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
$(foreach file,grade/rtl.patch grade/flow.patch grade/design.json $(GRADE_START) $(GRADE_SDC) $(GRADE_NEW_SCRIPTS) \
    tools/synth_grade.tcl scripts/start_outline.py scripts/depth_input_check.py, \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: grade-sources grade-sim grade-regress grade-sim-four-state grade-synth grade-place grade-layout \
        grade-views grade-release-views grade-start grade-check-start

# Sources: the released RTL and bench with the patches of 1.1, 1.3 and 1.4
grade-sources: $(GRADE_SRC)/sources.done

$(GRADE_SRC)/sources.done: $(call stamp,$(RTL) $(GRADE_PATCHES) $(ECO_NEW_RTL)) tb/teesta_fpf_tb.sv tb/models/fakeram_256x64.v
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	cp $(ECO_NEW_RTL) $(GRADE_SRC)/rtl/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	touch $@

GRADE_SIM_ARGS = SIM_DESIGN=grade/design.json SIM_DIR=$(GRADE)/sim

grade-sim grade-regress grade-sim-four-state: grade-sources
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_SIM_ARGS)

# Synthesis at the grade's period
grade-synth: $(GRADE_SYNTH)/teesta_fpf.v

$(GRADE_SYNTH)/teesta_fpf.v: $(call stamp,$(RTL) $(GRADE_PATCHES) $(ECO_NEW_RTL) $(LAYOUT_SDC) $(GRADE_SDC) \
                                 tools/synth.tcl tools/synth_grade.tcl grade/design.json) \
                             $(FLOW)/parameters.sha $(KIT)/approved_cells.txt | $(GRADE_SRC)/sources.done
	mkdir -p $(GRADE_SYNTH) $(GRADE_FLOW)/logs
	SYNTH_DIR=$(GRADE_SYNTH) LANES=$(LANES) SDC=grade/flow.sdc RTL_FILES="$(GRADE_RTL)" \
	    $(GRADE_SYNTH_RUN) > $(GRADE_FLOW)/logs/synth.log 2>&1 || { tail -30 $(GRADE_FLOW)/logs/synth.log; exit 1; }
	python3 scripts/check_cell_list.py $@ --macro $(MACRO) --units > $(GRADE_SYNTH)/cells.rpt \
	    || { cat $(GRADE_SYNTH)/cells.rpt; exit 1; }
	cat $(GRADE_SYNTH)/cells.rpt

# Outline and pins of the 1.1 final layout, committed so that the grade's
# flow needs neither the 1.0 flow nor the 1.1 ECO. grade-check-start holds
# the committed copy to that layout.
grade-start: $(ECO_FLOW)/8_eco.odb
	python3 scripts/start_outline.py $(ECO_FLOW)/8_eco.def --source "1.1 final layout" --out $(GRADE_START)

grade-check-start: $(ECO_FLOW)/8_eco.odb
	mkdir -p $(GRADE_CHECKS)
	python3 scripts/start_outline.py $(ECO_FLOW)/8_eco.def --source "1.1 final layout" --out $(GRADE_CHECKS)/start.def
	cmp $(GRADE_START) $(GRADE_CHECKS)/start.def
	@echo "outline and pins of the grade: as in the 1.1 final layout"

# Layout scripts: the released ones with the grade's patch, 1.2's gate merge
# and the grade's own stages
GRADE_SCRIPT_SOURCES := $(wildcard flow/*.tcl flow/settings/*.tcl) grade/flow.patch recovery/flow/merge_gates.tcl \
                        $(GRADE_NEW_SCRIPTS) $(wildcard tools/hooks/*.tcl)
$(GRADE_SCRIPTS)/scripts.done: $(call stamp,$(GRADE_SCRIPT_SOURCES))
	rm -rf $(GRADE_SCRIPTS) && mkdir -p $(GRADE_SCRIPTS)
	cp -r flow/. $(GRADE_SCRIPTS)/
	cp recovery/flow/merge_gates.tcl $(GRADE_NEW_SCRIPTS) $(GRADE_SCRIPTS)/
	patch -s -d $(GRADE_SCRIPTS) -p1 < grade/flow.patch
	touch $@

grade_run = FLOW_BUILD=$(GRADE_FLOW) $(LAYOUT_RUN) $(GRADE_SCRIPTS)/$(1).tcl > $(GRADE_FLOW)/logs/$(1).log 2>&1 \
            || { tail -30 $(GRADE_FLOW)/logs/$(1).log; exit 1; }

$(GRADE_FLOW)/1_floorplan.odb: $(GRADE_SYNTH)/teesta_fpf.v $(GRADE_SCRIPTS)/scripts.done \
                               $(call stamp,$(GRADE_START) $(LAYOUT_SDC) $(GRADE_SDC))
	mkdir -p $(GRADE_FLOW)/logs
	NETLIST=$(GRADE_SYNTH)/teesta_fpf.v START_DEF=$(GRADE_START) $(call grade_run,floorplan)

$(GRADE_FLOW)/2_grid.odb: $(GRADE_FLOW)/1_floorplan.odb
	$(call grade_run,grid)

$(GRADE_FLOW)/3_scan.odb: $(GRADE_FLOW)/2_grid.odb
	$(call grade_run,scan_swap)

$(GRADE_FLOW)/3_gates.odb: $(GRADE_FLOW)/3_scan.odb
	$(call grade_run,merge_gates)

$(GRADE_FLOW)/4_place.odb: $(GRADE_FLOW)/3_gates.odb
	$(call grade_run,place)

$(GRADE_FLOW)/5_cts.odb: $(GRADE_FLOW)/4_place.odb
	$(call grade_run,cts)

$(GRADE_FLOW)/6_route.odb: $(GRADE_FLOW)/5_cts.odb
	$(call grade_run,route)

$(GRADE_FLOW)/7_final.odb: $(GRADE_FLOW)/6_route.odb
	$(call grade_run,finish)
	@! grep -w FAIL $(GRADE_FLOW)/reports/7_final/checks.txt

$(GRADE_FLOW)/7_final.spef: $(GRADE_FLOW)/7_final.odb ;

$(GRADE_FLOW)/8_eco.odb: $(GRADE_FLOW)/7_final.odb $(GRADE_FLOW)/7_final.spef
	$(call grade_run,eco)
	@! grep -w FAIL $(GRADE_FLOW)/reports/8_eco/checks.txt

# The GDS step logs into the released flow's folder, which a build of the
# grade alone has not made.
$(GRADE_FLOW)/8_eco.gds: $(GRADE_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	mkdir -p $(FLOW)/logs
	$(call stream_gds,$(GRADE_FLOW)/8_eco.def,$@)

grade-place: $(GRADE_FLOW)/4_place.odb

grade-layout: $(GRADE_FLOW)/8_eco.gds
	@cat $(GRADE_FLOW)/reports/8_eco/checks.txt

# Hand-off views of 1.4, with the grade's copy of the view stage
GRADE_VIEWS := $(GRADE_FLOW)/views
GRADE_VIEW_FILES := $(addprefix $(GRADE_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
grade_view = VIEW=$(1) FLOW_BUILD=$(GRADE_FLOW) $(LAYOUT_RUN) $(GRADE_SCRIPTS)/views.tcl \
             > $(GRADE_FLOW)/logs/views_$(1).log 2>&1 || { tail -30 $(GRADE_FLOW)/logs/views_$(1).log; exit 1; }
grade_view_inputs = $(GRADE_FLOW)/8_eco.odb $(GRADE_SCRIPTS)/scripts.done

grade-views: $(GRADE_VIEW_FILES)

$(GRADE_VIEWS)/teesta_fpf_%.sdc: $(grade_view_inputs) $(call stamp,$(SDC) $(GRADE_SDC))
	mkdir -p $(GRADE_VIEWS)
	$(call grade_view,sdc_$*)

$(GRADE_VIEWS)/teesta_fpf_%.lib: $(GRADE_VIEWS)/teesta_fpf_func.sdc $(grade_view_inputs)
	$(call grade_view,lib_$*)

$(GRADE_VIEWS)/teesta_fpf.lef $(GRADE_VIEWS)/teesta_fpf.v $(GRADE_VIEWS)/teesta_fpf.spef &: $(grade_view_inputs)
	mkdir -p $(GRADE_VIEWS)
	$(call grade_view,layout)

$(GRADE_VIEWS)/teesta_fpf.gds: $(GRADE_FLOW)/8_eco.gds
	mkdir -p $(GRADE_VIEWS)
	cp $< $@

grade-release-views: $(addprefix $(GRADE_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(GRADE_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_4.lef
	cp $(GRADE_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_4_slow.lib
	cp $(GRADE_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_4_fast.lib

# Project checks of 1.4 on its own layout, with the grade's design
GRADE_CHECK_ARGS = CHECK_DESIGN=grade/design.json CHECK_FLOW=$(GRADE_FLOW) CHECKS=$(GRADE_CHECKS) FINAL_STAGE=8_eco \
                   SCAN_SPARES='$(GRADE_SPARES)'

.PHONY: grade-check-views grade-check-floorplan grade-check-vt grade-check-spares check-spares-fails \
        grade-closure-report grade-check-depth \
        grade-check-depth-fails grade-assertion-fails grade-signoff grade-picture

grade-check-%: grade-sources $(GRADE_SYNTH)/teesta_fpf.v
	$(MAKE) --no-print-directory $* $(GRADE_CHECK_ARGS)

grade-check-views: $(GRADE_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(GRADE_CHECKS)/views
	$(call check_view,lef,$(GRADE_VIEWS)/teesta_fpf.lef,,$(GRADE_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(GRADE_VIEWS)/teesta_fpf_slow.lib,,$(GRADE_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(GRADE_VIEWS)/teesta_fpf_fast.lib,,$(GRADE_CHECKS)/views)
	$(call check_view,sdc,$(GRADE_VIEWS)/teesta_fpf_func.sdc,$(GRADE_VIEWS)/teesta_fpf.v,$(GRADE_CHECKS)/views)
	$(call check_view,sdc,$(GRADE_VIEWS)/teesta_fpf_shift.sdc,$(GRADE_VIEWS)/teesta_fpf.v,$(GRADE_CHECKS)/views)
	@echo "views of 1.4: all load cleanly, with no arc from an input port to an output port"

# Spare flops stand outside the chains, so the floorplan check leaves them
# out of its count of scan flops.
grade-check-floorplan: $(GRADE_FLOW)/8_eco.odb
	DEF=$(GRADE_FLOW)/8_eco.def NETLIST=$(GRADE_SYNTH)/teesta_fpf.v SPARES='$(GRADE_SPARES)' \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# Approved list, and the SLVT share at the specification's 28%, with the
# spare cells counted apart
GRADE_SLVT_MAX := 28
grade-check-vt: $(GRADE_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(GRADE_FLOW)/8_eco.def --macro $(MACRO) --slvt-max $(GRADE_SLVT_MAX) \
	    --spares '$(GRADE_SPARES)'

# Spare cells: approved, tied, unloaded, clocked, out of the chains, and
# covering the standard-cell area at their pitch
$(shell scripts/stamp scripts/check_spares.tcl $(call stamp,scripts/check_spares.tcl))
grade-check-spares: $(GRADE_FLOW)/8_eco.odb $(KIT)/approved_cells.txt $(call stamp,scripts/check_spares.tcl)
	DEF=$(GRADE_FLOW)/8_eco.def NETLIST=$(GRADE_FLOW)/8_eco.v SCAN_CHAINS=$(GRADE_FLOW)/scan_chains.txt \
	    openroad -no_splash -exit scripts/check_spares.tcl

# A spare cluster cut from a placed trial with six faults must fail on each.
check-spares-fails: $(KIT)/approved_cells.txt
	mkdir -p build/tests
	! DEF=tests/cases/bad_spares.def NETLIST=tests/cases/bad_spares.v SCAN_CHAINS=tests/cases/bad_spares_chains.txt \
	    openroad -no_splash -exit scripts/check_spares.tcl > build/tests/bad_spares.out 2>&1
	cat build/tests/bad_spares.out
	grep -q "SPARE CHECK FAILED: 6" build/tests/bad_spares.out
	for fault in "outside the approved list: spare_c00_02_sdfh_1" "not driven by a tie cell: spare_c00_02_nand2_1/B" \
	    "off the ungated clk: spare_c00_02_sdfh_2/CLK" "with a load: spare_c00_02_inv2_1/Y" \
	    "chains of tests/cases/bad_spares_chains.txt: spare_c00_02_sdfh_1" "hold spares: (27.2, 52.4)"; do \
	    grep -qF "$$fault" build/tests/bad_spares.out || exit 1; done

# Closure report of 1.4 on sign-off's extraction, with the grade's mode
# constraints, and the depth inputs' setup slack held to 150 ps there
GRADE_CLOSURE := $(GRADE_CHECKS)/closure/signoff
grade-closure-report: $(GRADE_FLOW)/8_eco.odb
	test -s build/signoff/teesta_fpf_1_4/parasitics/SS.spef \
	    && test build/signoff/teesta_fpf_1_4/parasitics/SS.spef -nt $(GRADE_FLOW)/8_eco.odb \
	    || signoff run signoff/teesta_fpf_1_4.toml --only parasitics --out build/signoff/teesta_fpf_1_4
	$(MAKE) --no-print-directory closure-report FLOW=$(GRADE_FLOW) CHECKS=$(GRADE_CHECKS) CLOSURE_NAME=teesta_fpf_1_4 \
	    CLOSURE_PARASITICS=signoff CLOSURE_SDC_FOLDER=grade

grade-check-depth: $(call stamp,scripts/depth_input_check.py)
	test -s $(GRADE_CLOSURE)/paths_slow_func.tsv && test $(GRADE_CLOSURE)/paths_slow_func.tsv -nt $(GRADE_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory grade-closure-report
	python3 scripts/depth_input_check.py --report $(GRADE_CLOSURE)

# A copy of the grade's report whose worst depth input has 149.9 ps must fail.
grade-check-depth-fails:
	rm -rf $(GRADE_CHECKS)/depth_bad && cp -r $(GRADE_CLOSURE) $(GRADE_CHECKS)/depth_bad
	awk -F'\t' -v OFS='\t' '$$1 == "in_depth" && $$2 == 1 { $$3 = 149.9 } { print }' \
	    $(GRADE_CLOSURE)/paths_slow_func.tsv > $(GRADE_CHECKS)/depth_bad/paths_slow_func.tsv
	! python3 scripts/depth_input_check.py --report $(GRADE_CHECKS)/depth_bad > $(GRADE_CHECKS)/depth_bad.out
	cat $(GRADE_CHECKS)/depth_bad.out
	grep -q "FAIL: depth-input setup 149.9 ps under 150" $(GRADE_CHECKS)/depth_bad.out

# The input buffer's assertion fires on a copy of the grade's RTL whose port
# stays open while a start-of-frame or end-of-line beat is held.
GRADE_BAD := $(GRADE)/assertion_bad
grade-assertion-fails: grade-sources
	rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	cp -r $(GRADE_SRC)/rtl $(GRADE_BAD)/
	sed -i 's/ready_base [&][&] open_next [&][&] !held_pauses;/ready_base \&\& open_next;/' $(GRADE_BAD)/rtl/fpf_input_buffer.v
	! grep -q 'held_pauses;' $(GRADE_BAD)/rtl/fpf_input_buffer.v
	sed 's#$(GRADE_SRC)/rtl#$(GRADE_BAD)/rtl#' grade/design.json > $(GRADE_BAD)/design.json
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(GRADE_BAD)/design.json SIM_DIR=$(GRADE_BAD)/sim > $(GRADE_BAD)/sim.out 2>&1 || true
	grep -E '^(PASS|FAIL)' $(GRADE_BAD)/sim.out
	grep -q "Assertion failed in teesta_fpf_tb.dut.u_input_buffer" $(GRADE_BAD)/sim/lanes1/*.log

GRADE_SIGNOFF_CHECKS := grade-check-vt grade-check-floorplan grade-check-spares grade-check-views grade-check-scan-check \
                        grade-check-equiv grade-check-idle-power grade-check-xcheck grade-check-depth \
                        grade-check-start

grade-signoff: $(GRADE_FLOW)/8_eco.gds $(GRADE_VIEW_FILES) grade-sources
	mkdir -p $(GRADE_CHECKS)
	rm -f $(GRADE_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_1_4.toml $(SIGNOFF_FLAGS) > $(GRADE_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(GRADE_CHECKS)/signoff.log); \
	    echo "signoff 1.4: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(GRADE_CHECKS)/signoff.failed ;; esac
	@for check in $(GRADE_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(GRADE_CHECKS)/$$check.log 2>&1 || echo $$check >> $(GRADE_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(GRADE_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(GRADE_CHECKS)/signoff.failed ]; then echo "FAILED 1.4: $$(tr '\n' ' ' < $(GRADE_CHECKS)/signoff.failed)"; exit 1; fi

# Picture of the 1.4 routed layout
grade-picture: $(GRADE_FLOW)/8_eco.odb
	DEF=$(GRADE_FLOW)/8_eco.def PNG=$(GRADE_CHECKS)/routed_1_4.png SHOW_ROUTING=1 RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl
	convert $(GRADE_CHECKS)/routed_1_4.png -resize 640x -colors 64 runs/routed_1_4.png
