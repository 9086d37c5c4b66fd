# Release 1.2: a new layout of the 1.1 netlist for lower power
# The 1.0 and 1.1 scripts stay as they are. The layout scripts of 1.2 are a
# copy of the released ones with recovery/flow.patch applied, beside the new
# stages under recovery/flow, and the stages run in build/recovery/flow. The
# outline and pins come from the 1.1 final layout, and the netlist is the
# 1.1 synthesis netlist that sign-off holds that layout to.

REC := build/recovery
REC_FLOW := $(REC)/flow
REC_SCRIPTS := $(REC)/scripts
REC_START := $(ECO_FLOW)/8_eco.def
REC_NETLIST := $(ECO_SYNTH_NETLIST)
REC_NEW_SCRIPTS := $(wildcard recovery/flow/*.tcl)
REC_HOOKS := $(wildcard tools/hooks/*.tcl)
$(foreach file,recovery/flow.patch $(REC_NEW_SCRIPTS) $(REC_HOOKS) scripts/arrival_check.py,$(shell scripts/stamp $(file) $(call stamp,$(file))))

REC_SCRIPT_SOURCES := $(wildcard flow/*.tcl flow/settings/*.tcl) recovery/flow.patch $(REC_NEW_SCRIPTS) $(REC_HOOKS)
$(REC_SCRIPTS)/scripts.done: $(call stamp,$(REC_SCRIPT_SOURCES))
	rm -rf $(REC_SCRIPTS) && mkdir -p $(REC_SCRIPTS)
	cp -r flow/. $(REC_SCRIPTS)/
	cp $(REC_NEW_SCRIPTS) $(REC_SCRIPTS)/
	patch -s -d $(REC_SCRIPTS) -p1 < recovery/flow.patch
	touch $@

rec_run = FLOW_BUILD=$(REC_FLOW) $(LAYOUT_RUN) $(REC_SCRIPTS)/$(1).tcl > $(REC_FLOW)/logs/$(1).log 2>&1 \
          || { tail -30 $(REC_FLOW)/logs/$(1).log; exit 1; }
REC_STAGE_INPUTS := $(REC_SCRIPTS)/scripts.done

.PHONY: recovery-layout recovery-views recovery-release-views

# Floorplan, grid, scan swap and merged clock gates
$(shell scripts/stamp recovery/flow.sdc $(call stamp,recovery/flow.sdc))
$(REC_FLOW)/1_floorplan.odb: $(REC_NETLIST) $(REC_START) $(REC_STAGE_INPUTS) $(call stamp,$(LAYOUT_SDC) recovery/flow.sdc)
	mkdir -p $(REC_FLOW)/logs
	NETLIST=$(REC_NETLIST) START_DEF=$(REC_START) $(call rec_run,floorplan)

$(REC_FLOW)/2_grid.odb: $(REC_FLOW)/1_floorplan.odb
	$(call rec_run,grid)

$(REC_FLOW)/3_scan.odb: $(REC_FLOW)/2_grid.odb
	$(call rec_run,scan_swap)

$(REC_FLOW)/3_gates.odb: $(REC_FLOW)/3_scan.odb
	$(call rec_run,merge_gates)

# Placement, clock tree, routing, fill and the timing ECO
$(REC_FLOW)/4_place.odb: $(REC_FLOW)/3_gates.odb
	$(call rec_run,place)

$(REC_FLOW)/5_cts.odb: $(REC_FLOW)/4_place.odb
	$(call rec_run,cts)

$(REC_FLOW)/6_route.odb: $(REC_FLOW)/5_cts.odb
	$(call rec_run,route)

$(REC_FLOW)/7_final.odb: $(REC_FLOW)/6_route.odb
	$(call rec_run,finish)
	@! grep -w FAIL $(REC_FLOW)/reports/7_final/checks.txt

$(REC_FLOW)/7_final.spef: $(REC_FLOW)/7_final.odb ;

$(REC_FLOW)/8_eco.odb: $(REC_FLOW)/7_final.odb $(REC_FLOW)/7_final.spef
	$(call rec_run,eco)
	@! grep -w FAIL $(REC_FLOW)/reports/8_eco/checks.txt

$(REC_FLOW)/8_eco.gds: $(REC_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(REC_FLOW)/8_eco.def,$@)

# The project's equivalence and floorplan checks read the synthesis of the
# patched RTL, as for 1.1. The equivalence checker refuses a path through a
# link, so the folder is copied.
$(REC_FLOW)/synth/teesta_fpf.v: $(ECO_SYNTH)/teesta_fpf.v
	rm -rf $(REC_FLOW)/synth && mkdir -p $(REC_FLOW)
	cp -r $(ECO_SYNTH) $(REC_FLOW)/synth

recovery-layout: $(REC_FLOW)/8_eco.gds $(REC_FLOW)/synth/teesta_fpf.v
	@cat $(REC_FLOW)/reports/8_eco/checks.txt

# Hand-off views of 1.2, with the released view stage
REC_VIEWS := $(REC_FLOW)/views
REC_VIEW_FILES := $(addprefix $(REC_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
rec_view = VIEW=$(1) FLOW_BUILD=$(REC_FLOW) $(LAYOUT_RUN) flow/views.tcl > $(REC_FLOW)/logs/views_$(1).log 2>&1 \
           || { tail -30 $(REC_FLOW)/logs/views_$(1).log; exit 1; }; \
           for file in $(REC_VIEWS)/*; do sed -i "1s/'make views'/'make recovery-views'/" $$file; done
rec_view_inputs = $(REC_FLOW)/8_eco.odb $(call stamp,flow/views.tcl) $(call backend_settings)

recovery-views: $(REC_VIEW_FILES)

$(REC_VIEWS)/teesta_fpf_%.sdc: $(rec_view_inputs) $(call stamp,$(SDC))
	mkdir -p $(REC_VIEWS)
	$(call rec_view,sdc_$*)

$(REC_VIEWS)/teesta_fpf_%.lib: $(REC_VIEWS)/teesta_fpf_func.sdc $(rec_view_inputs)
	$(call rec_view,lib_$*)

$(REC_VIEWS)/teesta_fpf.lef $(REC_VIEWS)/teesta_fpf.v $(REC_VIEWS)/teesta_fpf.spef &: $(rec_view_inputs)
	mkdir -p $(REC_VIEWS)
	$(call rec_view,layout)

$(REC_VIEWS)/teesta_fpf.gds: $(REC_FLOW)/8_eco.gds
	mkdir -p $(REC_VIEWS)
	cp $< $@

recovery-release-views: $(addprefix $(REC_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(REC_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_2.lef
	cp $(REC_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_2_slow.lib
	cp $(REC_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_2_fast.lib

# Each view loads cleanly, and the timing models have no arc from an input
# port to an output port. The failing case is 1.1's eco-check-views-fails.
REC_CHECKS := $(REC)/checks
.PHONY: recovery-check-views recovery-check-floorplan recovery-signoff recovery-closure-report
recovery-check-views: $(REC_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(REC_CHECKS)/views
	$(call check_view,lef,$(REC_VIEWS)/teesta_fpf.lef,,$(REC_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(REC_VIEWS)/teesta_fpf_slow.lib,,$(REC_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(REC_VIEWS)/teesta_fpf_fast.lib,,$(REC_CHECKS)/views)
	$(call check_view,sdc,$(REC_VIEWS)/teesta_fpf_func.sdc,$(REC_VIEWS)/teesta_fpf.v,$(REC_CHECKS)/views)
	$(call check_view,sdc,$(REC_VIEWS)/teesta_fpf_shift.sdc,$(REC_VIEWS)/teesta_fpf.v,$(REC_CHECKS)/views)
	@echo "views of 1.2: all load cleanly, with no arc from an input port to an output port"

# Project checks of 1.2 on its own layout, with the patched design
REC_CHECK_ARGS = CHECK_DESIGN=eco/design.json CHECK_FLOW=$(REC_FLOW) CHECKS=$(REC_CHECKS) FINAL_STAGE=8_eco

recovery-check-%: eco-sources $(REC_FLOW)/synth/teesta_fpf.v
	$(MAKE) --no-print-directory $* $(REC_CHECK_ARGS)

recovery-check-floorplan: $(REC_FLOW)/8_eco.odb
	DEF=$(REC_FLOW)/8_eco.def NETLIST=$(ECO_SYNTH)/teesta_fpf.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

REC_SIGNOFF_CHECKS := recovery-check-vt recovery-check-floorplan \
                      recovery-check-views recovery-check-scan-check recovery-check-equiv \
                      recovery-check-idle-power recovery-check-xcheck recovery-check-arrival

recovery-signoff: $(REC_FLOW)/8_eco.gds $(REC_FLOW)/synth/teesta_fpf.v $(REC_VIEW_FILES) eco-sources
	mkdir -p $(REC_CHECKS)
	rm -f $(REC_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_1_2.toml $(SIGNOFF_FLAGS) > $(REC_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(REC_CHECKS)/signoff.log); \
	    echo "signoff 1.2: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(REC_CHECKS)/signoff.failed ;; esac
	@for check in $(REC_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(REC_CHECKS)/$$check.log 2>&1 || echo $$check >> $(REC_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(REC_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(REC_CHECKS)/signoff.failed ]; then echo "FAILED 1.2: $$(tr '\n' ' ' < $(REC_CHECKS)/signoff.failed)"; exit 1; fi

# SLVT share no higher than 1.1's 10.4%, with the approved list
REC_SLVT_MAX := 10.4
.PHONY: recovery-check-vt recovery-check-vt-fails recovery-check-arrival recovery-check-arrival-fails
recovery-check-vt: $(REC_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(REC_FLOW)/8_eco.def --macro $(MACRO) --slvt-max $(REC_SLVT_MAX)

# The 1.0 layout has 10.1% SLVT and passes; a cap just under it must fail.
recovery-check-vt-fails: $(KIT)/approved_cells.txt
	mkdir -p $(REC_CHECKS)
	! python3 scripts/check_cell_list.py $(FLOW)/8_eco.def --macro $(MACRO) --slvt-max 10.0 > $(REC_CHECKS)/vt_fails.out
	cat $(REC_CHECKS)/vt_fails.out
	grep -q "FAIL: SLVT share over its limit" $(REC_CHECKS)/vt_fails.out

# Closure report of the 1.2 layout, and the clock's arrival held to 1.1's.
# Both reports read sign-off's own extraction at SS, TT and FF, so the two
# layouts are compared on one timer and one extraction. Sign-off's run of
# 1.2 leaves its extraction behind; that of 1.1 is made here when missing.
REC_CLOSURE := $(REC_CHECKS)/closure/signoff
ECO_CLOSURE := $(ECO_CHECKS)/closure/signoff
recovery-closure-report: $(REC_FLOW)/8_eco.odb
	$(MAKE) --no-print-directory closure-report FLOW=$(REC_FLOW) CHECKS=$(REC_CHECKS) CLOSURE_NAME=teesta_fpf_1_2 \
	    CLOSURE_PARASITICS=signoff

$(ECO_CLOSURE)/clock_tree_typical.tsv: $(ECO_FLOW)/8_eco.odb
	test -s build/signoff/teesta_fpf_eco/parasitics/TT.spef \
	    || signoff run signoff/teesta_fpf_eco.toml --only parasitics --out build/signoff/teesta_fpf_eco
	$(MAKE) --no-print-directory eco-closure-report CLOSURE_PARASITICS=signoff

recovery-check-arrival: $(ECO_CLOSURE)/clock_tree_typical.tsv $(call stamp,scripts/arrival_check.py)
	$(MAKE) --no-print-directory recovery-closure-report
	python3 scripts/arrival_check.py --reference $(ECO_CLOSURE) --candidate $(REC_CLOSURE)

# A copy of the 1.2 report with clk's mean at SS 10 ps later must fail on it.
recovery-check-arrival-fails:
	rm -rf $(REC_CHECKS)/arrival_bad && cp -r $(REC_CLOSURE) $(REC_CHECKS)/arrival_bad
	awk -F'\t' -v OFS='\t' '$$1 == "clk" && $$2 == "insertion" && $$3 == "mean" { $$4 += 10 } { print }' \
	    $(REC_CLOSURE)/clock_tree_slow.tsv > $(REC_CHECKS)/arrival_bad/clock_tree_slow.tsv
	! python3 scripts/arrival_check.py --reference $(ECO_CLOSURE) --candidate $(REC_CHECKS)/arrival_bad \
	    > $(REC_CHECKS)/arrival_bad.out
	cat $(REC_CHECKS)/arrival_bad.out
	grep -q "FAIL: clk registers at slow moved" $(REC_CHECKS)/arrival_bad.out
	test $$(grep -c '^FAIL' $(REC_CHECKS)/arrival_bad.out) = 1

# Picture of the 1.2 routed layout
.PHONY: recovery-picture
recovery-picture: $(REC_FLOW)/8_eco.odb
	DEF=$(REC_FLOW)/8_eco.def PNG=$(REC_CHECKS)/routed_1_2.png SHOW_ROUTING=1 RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl
	convert $(REC_CHECKS)/routed_1_2.png -resize 640x -colors 64 runs/routed_1_2.png
