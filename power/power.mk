# Release 1.3: the 1.2 layout flow on the 1.1 RTL with the threshold table's
# enable. The released RTL, bench and scripts stay as they are: the RTL
# change is eco/power_rtl.patch, applied after 1.1's patch to copies under
# build/power/src, and the layout runs the scripts of 1.2 in
# build/power/flow.

POW := build/power
POW_SRC := $(POW)/src
POW_PATCHES := $(ECO_PATCHES) eco/power_rtl.patch
$(shell scripts/stamp eco/power_rtl.patch $(call stamp,eco/power_rtl.patch))

.PHONY: power-sources
power-sources: $(POW_SRC)/sources.done

$(POW_SRC)/sources.done: $(call stamp,$(RTL) $(POW_PATCHES) $(ECO_NEW_RTL)) tb/teesta_fpf_tb.sv tb/models/fakeram_256x64.v
	rm -rf $(POW_SRC) && mkdir -p $(POW_SRC)
	cp -r rtl tb $(POW_SRC)/
	cp $(ECO_NEW_RTL) $(POW_SRC)/rtl/
	for patch in $(POW_PATCHES); do patch -s -d $(POW_SRC) -p1 < $$patch || exit 1; done
	touch $@

# Testbench of the patched RTL, in its own folder
POW_SIM_ARGS = SIM_DESIGN=power/design.json SIM_DIR=$(POW)/sim

.PHONY: power-sim power-regress power-sim-four-state
power-sim power-regress power-sim-four-state: power-sources
	$(MAKE) --no-print-directory $(patsubst power-%,%,$@) $(POW_SIM_ARGS)

# Synthesis of the patched RTL, with the released script and cell list
POW_FLOW := $(POW)/flow
POW_SYNTH := $(POW_FLOW)/synth
POW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("power/design.json"))["files"]))')
$(shell scripts/stamp power/design.json $(call stamp,power/design.json))

.PHONY: power-synth
power-synth: $(POW_SYNTH)/teesta_fpf.v

$(POW_SYNTH)/teesta_fpf.v: $(call stamp,$(RTL) eco/rtl.patch eco/power_rtl.patch $(ECO_NEW_RTL) $(LAYOUT_SDC) tools/synth.tcl power/design.json) \
                           $(FLOW)/parameters.sha $(KIT)/approved_cells.txt | $(POW_SRC)/sources.done
	mkdir -p $(POW_SYNTH) $(POW_FLOW)/logs
	SYNTH_DIR=$(POW_SYNTH) LANES=$(LANES) SDC=constraints/flow.sdc RTL_FILES="$(POW_RTL)" \
	    $(SYNTH_RUN) > $(POW_FLOW)/logs/synth.log 2>&1 || { tail -30 $(POW_FLOW)/logs/synth.log; exit 1; }
	python3 scripts/check_cell_list.py $@ --macro $(MACRO) --units > $(POW_SYNTH)/cells.rpt \
	    || { cat $(POW_SYNTH)/cells.rpt; exit 1; }
	cat $(POW_SYNTH)/cells.rpt

# The synthesis netlist of 1.3: the 1.1 synthesis netlist with the cones
# that load or read the table taken from the synthesis of the patched RTL
POW_NETLIST := $(POW_FLOW)/synth_eco/teesta_fpf.v
$(shell scripts/stamp power/flow/synth_netlist.py $(call stamp,power/flow/synth_netlist.py))
$(POW_NETLIST): $(ECO_SYNTH_NETLIST) $(POW_SYNTH)/teesta_fpf.v \
                $(call stamp,power/flow/synth_netlist.py eco/flow/logic_plan.py eco/flow/synth_netlist.py scripts/netlist.py)
	mkdir -p $(@D)
	python3 power/flow/synth_netlist.py --released $(ECO_SYNTH_NETLIST) --synthesis $(POW_SYNTH)/teesta_fpf.v --out $@

# Layout: the 1.2 database after its clock tree and repair, with the table's
# gate and load request added by power/flow/table_gate.tcl, then the 1.2
# routing, fill and timing ECO stages. A new placement or tree would move the
# clock's mean arrival, which the chip balances to, by more than the change
# is worth. Sign-off's equivalence holds the edited layout to the 1.3
# synthesis netlist.
POW_SCRIPTS := $(POW)/scripts
$(shell scripts/stamp power/flow/table_gate.tcl $(call stamp,power/flow/table_gate.tcl))
$(POW_SCRIPTS)/scripts.done: $(REC_SCRIPTS)/scripts.done $(call stamp,power/flow/table_gate.tcl)
	rm -rf $(POW_SCRIPTS) && mkdir -p $(POW_SCRIPTS)
	cp -r $(REC_SCRIPTS)/. $(POW_SCRIPTS)/
	rm $(POW_SCRIPTS)/scripts.done
	cp power/flow/table_gate.tcl $(POW_SCRIPTS)/
	touch $@

pow_run = FLOW_BUILD=$(POW_FLOW) $(LAYOUT_RUN) $(POW_SCRIPTS)/$(1).tcl > $(POW_FLOW)/logs/$(1).log 2>&1 \
          || { tail -30 $(POW_FLOW)/logs/$(1).log; exit 1; }

.PHONY: power-layout power-views power-release-views

$(POW_FLOW)/5_start.odb: $(REC_FLOW)/5_cts.odb
	mkdir -p $(POW_FLOW)/logs
	cp $(REC_FLOW)/5_cts.odb $@
	cp $(REC_FLOW)/scan_chains.txt $(POW_FLOW)/scan_chains_start.txt

$(POW_FLOW)/5_cts.odb: $(POW_FLOW)/5_start.odb $(POW_NETLIST) $(POW_SCRIPTS)/scripts.done
	$(call pow_run,table_gate)

$(POW_FLOW)/6_route.odb: $(POW_FLOW)/5_cts.odb
	$(call pow_run,route)

$(POW_FLOW)/7_final.odb: $(POW_FLOW)/6_route.odb
	$(call pow_run,finish)
	@! grep -w FAIL $(POW_FLOW)/reports/7_final/checks.txt

$(POW_FLOW)/7_final.spef: $(POW_FLOW)/7_final.odb ;

$(POW_FLOW)/8_eco.odb: $(POW_FLOW)/7_final.odb $(POW_FLOW)/7_final.spef
	$(call pow_run,eco)
	@! grep -w FAIL $(POW_FLOW)/reports/8_eco/checks.txt

$(POW_FLOW)/8_eco.gds: $(POW_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(POW_FLOW)/8_eco.def,$@)

power-layout: $(POW_FLOW)/8_eco.gds
	@cat $(POW_FLOW)/reports/8_eco/checks.txt

# Hand-off views of 1.3, with the released view stage
POW_VIEWS := $(POW_FLOW)/views
POW_VIEW_FILES := $(addprefix $(POW_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
# Only the files that a step writes get the header's target name, so that
# the other views keep their dates and make sees which are out of date.
pow_view = VIEW=$(1) FLOW_BUILD=$(POW_FLOW) $(LAYOUT_RUN) flow/views.tcl > $(POW_FLOW)/logs/views_$(1).log 2>&1 \
           || { tail -30 $(POW_FLOW)/logs/views_$(1).log; exit 1; }; \
           for file in $(2); do sed -i "1s/'make views'/'make power-views'/" $$file; done
pow_view_inputs = $(POW_FLOW)/8_eco.odb $(call stamp,flow/views.tcl) $(call backend_settings)

power-views: $(POW_VIEW_FILES)

$(POW_VIEWS)/teesta_fpf_%.sdc: $(pow_view_inputs) $(call stamp,$(SDC))
	mkdir -p $(POW_VIEWS)
	$(call pow_view,sdc_$*,$@)

$(POW_VIEWS)/teesta_fpf_%.lib: $(POW_VIEWS)/teesta_fpf_func.sdc $(pow_view_inputs)
	$(call pow_view,lib_$*,$@)

$(POW_VIEWS)/teesta_fpf.lef $(POW_VIEWS)/teesta_fpf.v $(POW_VIEWS)/teesta_fpf.spef &: $(pow_view_inputs)
	mkdir -p $(POW_VIEWS)
	$(call pow_view,layout,$(POW_VIEWS)/teesta_fpf.lef)

$(POW_VIEWS)/teesta_fpf.gds: $(POW_FLOW)/8_eco.gds
	mkdir -p $(POW_VIEWS)
	cp $< $@

power-release-views: $(addprefix $(POW_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(POW_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_3.lef
	cp $(POW_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_3_slow.lib
	cp $(POW_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_3_fast.lib

# The project's equivalence and floorplan checks read the synthesis of the
# patched RTL. The equivalence checker refuses a path through a link, so the
# folder stays where synthesis wrote it.
POW_CHECKS := $(POW)/checks
.PHONY: power-check-views power-check-floorplan power-signoff power-closure-report
power-check-views: $(POW_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(POW_CHECKS)/views
	$(call check_view,lef,$(POW_VIEWS)/teesta_fpf.lef,,$(POW_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(POW_VIEWS)/teesta_fpf_slow.lib,,$(POW_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(POW_VIEWS)/teesta_fpf_fast.lib,,$(POW_CHECKS)/views)
	$(call check_view,sdc,$(POW_VIEWS)/teesta_fpf_func.sdc,$(POW_VIEWS)/teesta_fpf.v,$(POW_CHECKS)/views)
	$(call check_view,sdc,$(POW_VIEWS)/teesta_fpf_shift.sdc,$(POW_VIEWS)/teesta_fpf.v,$(POW_CHECKS)/views)
	@echo "views of 1.3: all load cleanly, with no arc from an input port to an output port"

# Project checks of 1.3 on its own layout, with the patched design
POW_CHECK_ARGS = CHECK_DESIGN=power/design.json CHECK_FLOW=$(POW_FLOW) CHECKS=$(POW_CHECKS) FINAL_STAGE=8_eco

power-check-%: power-sources $(POW_SYNTH)/teesta_fpf.v
	$(MAKE) --no-print-directory $* $(POW_CHECK_ARGS)

power-check-floorplan: $(POW_FLOW)/8_eco.odb
	DEF=$(POW_FLOW)/8_eco.def NETLIST=$(POW_SYNTH)/teesta_fpf.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# SLVT share no higher than 1.1's 10.4%, with the approved list
.PHONY: power-check-vt power-check-arrival power-check-interface power-check-interface-fails
power-check-vt: $(POW_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(POW_FLOW)/8_eco.def --macro $(MACRO) --slvt-max $(REC_SLVT_MAX)

# Closure report of 1.3 on sign-off's extraction, and its clock arrival and
# interface held to 1.1's on the same timer
POW_CLOSURE := $(POW_CHECKS)/closure/signoff
power-closure-report: $(POW_FLOW)/8_eco.odb
	$(MAKE) --no-print-directory closure-report FLOW=$(POW_FLOW) CHECKS=$(POW_CHECKS) CLOSURE_NAME=teesta_fpf_1_3 \
	    CLOSURE_PARASITICS=signoff

power-check-arrival: $(ECO_CLOSURE)/clock_tree_typical.tsv $(call stamp,scripts/arrival_check.py)
	$(MAKE) --no-print-directory power-closure-report
	python3 scripts/arrival_check.py --reference $(ECO_CLOSURE) --candidate $(POW_CLOSURE)

$(shell scripts/stamp scripts/interface_check.py $(call stamp,scripts/interface_check.py))
power-check-interface: $(ECO_CLOSURE)/clock_tree_typical.tsv $(call stamp,scripts/interface_check.py)
	test -s $(POW_CLOSURE)/paths_fast_func.tsv || $(MAKE) --no-print-directory power-closure-report
	python3 scripts/interface_check.py --reference $(ECO_CLOSURE) --candidate $(POW_CLOSURE)

# A copy of the 1.3 report whose register-to-output hold at FF is 10 ps less
# than 1.1's must fail on it.
power-check-interface-fails:
	rm -rf $(POW_CHECKS)/interface_bad && cp -r $(POW_CLOSURE) $(POW_CHECKS)/interface_bad
	awk -F'\t' -v OFS='\t' -v hold=$$(awk -F'\t' '$$1 == "reg_out" { if (min == "" || $$3 < min) min = $$3 } END { print min - 10 }' \
	        $(ECO_CLOSURE)/paths_fast_func.tsv) \
	    '$$1 == "reg_out" && $$2 == 1 { $$3 = hold } { print }' \
	    $(POW_CLOSURE)/paths_fast_func.tsv > $(POW_CHECKS)/interface_bad/paths_fast_func.tsv
	! python3 scripts/interface_check.py --reference $(ECO_CLOSURE) --candidate $(POW_CHECKS)/interface_bad \
	    > $(POW_CHECKS)/interface_bad.out
	cat $(POW_CHECKS)/interface_bad.out
	grep -q "FAIL: register-to-output hold" $(POW_CHECKS)/interface_bad.out

# The table's assertion fires on a copy of the patched RTL whose entry for
# N = 2 is one too large.
.PHONY: power-assertion-fails
POW_BAD := $(POW)/assertion_bad
power-assertion-fails: power-sources
	rm -rf $(POW_BAD) && mkdir -p $(POW_BAD)
	cp -r $(POW_SRC)/rtl $(POW_BAD)/
	sed -i 's/value <= cfg_tau \* (entry \* entry);/value <= cfg_tau * (entry * entry) + (entry == 2);/' \
	    $(POW_BAD)/rtl/fpf_classifier.v
	grep -q 'entry == 2' $(POW_BAD)/rtl/fpf_classifier.v
	sed 's#$(POW_SRC)/rtl#$(POW_BAD)/rtl#' power/design.json > $(POW_BAD)/design.json
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(POW_BAD)/design.json SIM_DIR=$(POW_BAD)/sim > $(POW_BAD)/sim.out 2>&1 || true
	cat $(POW_BAD)/sim.out | grep -E '^(PASS|FAIL)'
	grep -q "Assertion failed in teesta_fpf_tb.dut.g_lane.0..u_lane.u_classifier.table_entry.2..used" \
	    $(POW_BAD)/sim/lanes1/*.log

POW_SIGNOFF_CHECKS := power-check-vt power-check-floorplan power-check-views power-check-scan-check \
                      power-check-equiv power-check-idle-power power-check-xcheck power-check-arrival \
                      power-check-interface

power-signoff: $(POW_FLOW)/8_eco.gds $(POW_VIEW_FILES) power-sources
	mkdir -p $(POW_CHECKS)
	rm -f $(POW_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_1_3.toml $(SIGNOFF_FLAGS) > $(POW_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(POW_CHECKS)/signoff.log); \
	    echo "signoff 1.3: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(POW_CHECKS)/signoff.failed ;; esac
	@for check in $(POW_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(POW_CHECKS)/$$check.log 2>&1 || echo $$check >> $(POW_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(POW_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(POW_CHECKS)/signoff.failed ]; then echo "FAILED 1.3: $$(tr '\n' ' ' < $(POW_CHECKS)/signoff.failed)"; exit 1; fi

# Picture of the 1.3 routed layout
.PHONY: power-picture
power-picture: $(POW_FLOW)/8_eco.odb
	DEF=$(POW_FLOW)/8_eco.def PNG=$(POW_CHECKS)/routed_1_3.png SHOW_ROUTING=1 RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl
	convert $(POW_CHECKS)/routed_1_3.png -resize 640x -colors 64 runs/routed_1_3.png
