# Release 1.1: the input-buffer ECO on the 1.0 layout
# The released RTL, bench and scripts stay as they are. The change is applied
# to copies under build/eco/src, and the ECO's layout stages run in
# build/eco/flow from the 1.0 final database.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_NEW_RTL := $(wildcard eco/rtl/*.v)

$(foreach file,$(ECO_PATCHES) $(ECO_NEW_RTL),$(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.done

$(ECO_SRC)/sources.done: $(call stamp,$(RTL) $(ECO_PATCHES) $(ECO_NEW_RTL)) tb/teesta_fpf_tb.sv tb/models/fakeram_256x64.v
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cp $(ECO_NEW_RTL) $(ECO_SRC)/rtl/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Testbench of the patched RTL, in its own folder
ECO_SIM_ARGS = SIM_DESIGN=eco/design.json SIM_DIR=$(ECO)/sim

.PHONY: eco-sim eco-regress eco-sim-four-state
eco-sim eco-regress eco-sim-four-state: eco-sources
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_SIM_ARGS)

# Synthesis of the patched RTL, with the released script and cell list
ECO_FLOW := $(ECO)/flow
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SCRIPTS := $(wildcard eco/flow/*.tcl eco/flow/*.py)
$(foreach file,$(ECO_SCRIPTS) eco/design.json,$(shell scripts/stamp $(file) $(call stamp,$(file))))
eco_run = FLOW_BUILD=$(ECO_FLOW) $(LAYOUT_RUN) $(1) > $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log 2>&1 \
          || { tail -30 $(ECO_FLOW)/logs/$(notdir $(basename $(1))).log; exit 1; }
eco_stage = $(call stamp,eco/flow/$(1).tcl eco/flow/settings.tcl eco/flow/reroute.tcl flow/settings/common.tcl)

.PHONY: eco-synth eco-layout eco-views
ECO_SYNTH := $(ECO_FLOW)/synth
eco-synth: $(ECO_SYNTH)/teesta_fpf.v

# The bench's patch does not touch synthesis, so only the RTL's stamps count.
$(ECO_SYNTH)/teesta_fpf.v: $(call stamp,$(RTL) eco/rtl.patch $(ECO_NEW_RTL) $(LAYOUT_SDC) tools/synth.tcl eco/design.json) \
                           $(FLOW)/parameters.sha $(KIT)/approved_cells.txt | $(ECO_SRC)/sources.done
	mkdir -p $(ECO_SYNTH) $(ECO_FLOW)/logs
	SYNTH_DIR=$(ECO_SYNTH) LANES=$(LANES) SDC=constraints/flow.sdc RTL_FILES="$(ECO_RTL)" \
	    $(SYNTH_RUN) > $(ECO_FLOW)/logs/synth.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/synth.log; exit 1; }
	python3 scripts/check_cell_list.py $@ --macro $(MACRO) --units > $(ECO_SYNTH)/cells.rpt \
	    || { cat $(ECO_SYNTH)/cells.rpt; exit 1; }
	cat $(ECO_SYNTH)/cells.rpt

# The released final layout is the ECO's start
$(ECO_FLOW)/0_start.odb: $(FLOW)/8_eco.odb
	mkdir -p $(ECO_FLOW)/logs
	cp $(FLOW)/8_eco.odb $@
	cp $(FLOW)/8_eco.def $(ECO_FLOW)/0_start.def

# The synthesis netlist of 1.1 as the ECO builds it: the 1.0 synthesis
# netlist with the same plan's cones. Sign-off compares the layout with it,
# since its unchanged logic is the layout's, and the new synthesis alone
# restructures the lane's arithmetic beyond what its proof decides.
ECO_SYNTH_NETLIST := $(ECO_FLOW)/synth_eco/teesta_fpf.v
$(ECO_SYNTH_NETLIST): $(FLOW)/synth/teesta_fpf.v $(ECO_SYNTH)/teesta_fpf.v \
                      $(call stamp,eco/flow/logic_plan.py eco/flow/synth_netlist.py scripts/netlist.py)
	mkdir -p $(@D)
	python3 eco/flow/logic_plan.py --layout $(FLOW)/synth/teesta_fpf.v --synthesis $(ECO_SYNTH)/teesta_fpf.v \
	    --inputs s_axis_tdata,s_axis_tvalid,s_axis_tuser,s_axis_tlast --unit u_input_buffer \
	    --out $(@D)/plan.json --tcl $(@D)/plan.tcl > $(@D)/plan.log
	python3 eco/flow/synth_netlist.py --released $(FLOW)/synth/teesta_fpf.v --plan $(@D)/plan.json --out $@

# The frozen table of the 1.1 configuration, from the layout's plan
.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW)/logic_plan.tcl
	python3 eco/flow/frozen.py --plan $(ECO_FLOW)/logic_plan.json --start build/eco/flow/0_start.def \
	    --out signoff/teesta_fpf_eco.frozen.toml

# Logic: the plan from the two netlists, then its edit of the database
$(ECO_FLOW)/logic_plan.tcl: $(FLOW)/8_eco.odb $(ECO_SYNTH)/teesta_fpf.v $(call stamp,eco/flow/logic_plan.py scripts/netlist.py)
	mkdir -p $(ECO_FLOW)/logs
	python3 eco/flow/logic_plan.py --layout $(FLOW)/8_eco.v --synthesis $(ECO_SYNTH)/teesta_fpf.v \
	    --inputs s_axis_tdata,s_axis_tvalid,s_axis_tuser,s_axis_tlast --unit u_input_buffer \
	    --out $(ECO_FLOW)/logic_plan.json --tcl $@ | tee $(ECO_FLOW)/logs/logic_plan.log

$(ECO_FLOW)/9_1_logic.odb: $(ECO_FLOW)/0_start.odb $(ECO_FLOW)/logic_plan.tcl $(call eco_stage,logic)
	$(call eco_run,eco/flow/logic.tcl)

# Scan, clock, placement and routing of the new cells
$(ECO_FLOW)/9_2_scan.odb: $(ECO_FLOW)/9_1_logic.odb $(FLOW)/scan_chains.txt $(call eco_stage,scan) \
                          $(call stamp,flow/settings/scan.tcl)
	$(call eco_run,eco/flow/scan.tcl)

$(ECO_FLOW)/9_3_clock.odb: $(ECO_FLOW)/9_2_scan.odb $(call eco_stage,clock)
	$(call eco_run,eco/flow/clock.tcl)

$(ECO_FLOW)/9_4_place.odb: $(ECO_FLOW)/9_3_clock.odb $(call eco_stage,place) $(call backend_settings)
	$(call eco_run,eco/flow/place.tcl)

# The routed ECO is this build's finished layout, and the timing ECO follows.
$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/9_4_place.odb $(call eco_stage,route) $(call backend_settings,route finish) \
                         $(call stamp,flow/layout_checks.tcl)
	$(call eco_run,eco/flow/route.tcl)
	@! grep -w FAIL $(ECO_FLOW)/reports/7_final/checks.txt

$(ECO_FLOW)/7_final.spef: $(ECO_FLOW)/7_final.odb ;

$(ECO_FLOW)/8_eco.odb: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.spef $(call eco_stage,timing) \
                       $(call stamp,flow/layout_checks.tcl) $(call backend_settings,route finish)
	$(call eco_run,eco/flow/timing.tcl)
	@! grep -w FAIL $(ECO_FLOW)/reports/8_eco/checks.txt

$(ECO_FLOW)/8_eco.gds: $(ECO_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(ECO_FLOW)/8_eco.def,$@)

eco-layout: $(ECO_FLOW)/8_eco.gds $(ECO_SYNTH_NETLIST)
	@cat $(ECO_FLOW)/reports/8_eco/checks.txt

# Hand-off views of 1.1, with the released view stage. The committed ones
# carry the release in their file names, beside those of 1.0.
ECO_VIEWS := $(ECO_FLOW)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
eco_view = VIEW=$(1) FLOW_BUILD=$(ECO_FLOW) $(LAYOUT_RUN) flow/views.tcl > $(ECO_FLOW)/logs/views_$(1).log 2>&1 \
           || { tail -30 $(ECO_FLOW)/logs/views_$(1).log; exit 1; }; \
           for file in $(ECO_VIEWS)/*; do sed -i "1s/'make views'/'make eco-views'/" $$file; done
eco_view_inputs = $(ECO_FLOW)/8_eco.odb $(call stamp,flow/views.tcl) $(call backend_settings)

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/teesta_fpf_%.sdc: $(eco_view_inputs) $(call stamp,$(SDC))
	mkdir -p $(ECO_VIEWS)
	$(call eco_view,sdc_$*)

$(ECO_VIEWS)/teesta_fpf_%.lib: $(ECO_VIEWS)/teesta_fpf_func.sdc $(eco_view_inputs)
	$(call eco_view,lib_$*)

$(ECO_VIEWS)/teesta_fpf.lef $(ECO_VIEWS)/teesta_fpf.v $(ECO_VIEWS)/teesta_fpf.spef &: $(eco_view_inputs)
	mkdir -p $(ECO_VIEWS)
	$(call eco_view,layout)

$(ECO_VIEWS)/teesta_fpf.gds: $(ECO_FLOW)/8_eco.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_RELEASED_VIEWS := views/teesta_fpf_1_1.lef views/teesta_fpf_1_1_slow.lib views/teesta_fpf_1_1_fast.lib
.PHONY: eco-release-views eco-check-views eco-check-views-fails
eco-release-views: $(addprefix $(ECO_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(ECO_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_1.lef
	cp $(ECO_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_1_slow.lib
	cp $(ECO_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_1_fast.lib

# Each view loads cleanly, and the timing models have no arc from an input
# port to an output port.
ECO_CHECK_VIEWS := $(ECO)/checks/views
eco-check-views: $(ECO_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(ECO_CHECK_VIEWS)
	$(call check_view,lef,$(ECO_VIEWS)/teesta_fpf.lef,,$(ECO_CHECK_VIEWS))
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(ECO_VIEWS)/teesta_fpf_slow.lib,,$(ECO_CHECK_VIEWS))
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(ECO_VIEWS)/teesta_fpf_fast.lib,,$(ECO_CHECK_VIEWS))
	$(call check_view,sdc,$(ECO_VIEWS)/teesta_fpf_func.sdc,$(ECO_VIEWS)/teesta_fpf.v,$(ECO_CHECK_VIEWS))
	$(call check_view,sdc,$(ECO_VIEWS)/teesta_fpf_shift.sdc,$(ECO_VIEWS)/teesta_fpf.v,$(ECO_CHECK_VIEWS))
	@echo "views of 1.1: all load cleanly, with no arc from an input port to an output port"

# The 1.0 timing model, which carries the arc from s_axis_tuser to
# s_axis_tready, must fail the arc check.
eco-check-views-fails: $(call stamp,scripts/check_views.tcl)
	mkdir -p $(ECO_CHECK_VIEWS)/bad
	! { export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,views/teesta_fpf_slow.lib,,$(ECO_CHECK_VIEWS)/bad); }
	grep -q 'ERROR: arc from an input port to an output port: s_axis_tuser -> s_axis_tready' \
	    $(ECO_CHECK_VIEWS)/bad/teesta_fpf_slow.lib.view

# Project checks of 1.1 on its own layout: the released checks with the
# patched design and the ECO's folders, then the floorplan and view checks
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_ARGS = CHECK_DESIGN=eco/design.json CHECK_FLOW=$(ECO_FLOW) CHECKS=$(ECO_CHECKS) FINAL_STAGE=8_eco

.PHONY: eco-check eco-check-floorplan eco-signoff
eco-check-%: eco-sources
	$(MAKE) --no-print-directory $* $(ECO_CHECK_ARGS)

eco-check-floorplan: $(ECO_FLOW)/8_eco.odb
	DEF=$(ECO_FLOW)/8_eco.def NETLIST=$(ECO_SYNTH)/teesta_fpf.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

ECO_SIGNOFF_CHECKS := eco-check-check-vt eco-check-floorplan eco-check-views eco-check-scan-check eco-check-equiv \
                      eco-check-idle-power eco-check-xcheck

eco-signoff: $(ECO_FLOW)/8_eco.gds $(ECO_VIEW_FILES) eco-sources
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_eco.toml $(SIGNOFF_FLAGS) > $(ECO_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(ECO_CHECKS)/signoff.log); \
	    echo "signoff 1.1: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(ECO_CHECKS)/signoff.failed ;; esac
	@for check in $(ECO_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(ECO_CHECKS)/$$check.log 2>&1 || echo $$check >> $(ECO_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(ECO_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(ECO_CHECKS)/signoff.failed ]; then echo "FAILED 1.1: $$(tr '\n' ' ' < $(ECO_CHECKS)/signoff.failed)"; exit 1; fi

# Closure report of the 1.1 layout, as for 1.0
.PHONY: eco-closure-report
eco-closure-report: $(ECO_FLOW)/8_eco.odb
	$(MAKE) --no-print-directory closure-report FLOW=$(ECO_FLOW) CHECKS=$(ECO_CHECKS) CLOSURE_NAME=teesta_fpf_eco
