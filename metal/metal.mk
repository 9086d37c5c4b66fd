# Release 1.5: a metal-only change of release 1.4
# The 1.4 RTL with eco/metal_rtl.patch, laid out by metal/flow/change.tcl on the
# 1.4 final database with the spare cells of metal/change_list.txt. The
# released RTL, patches and scripts stay as they are.

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(GRADE_PATCHES) eco/metal_rtl.patch eco/metal_tb.patch
METAL_FLOW := $(METAL)/flow
METAL_CHECKS := $(METAL)/checks
METAL_CHANGES := metal/change_list.txt
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')
$(foreach file,eco/metal_rtl.patch eco/metal_tb.patch metal/design.json $(METAL_CHANGES), \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: metal-sources metal-sim metal-regress metal-sim-four-state

# Sources: the released RTL and bench with the patches of 1.1, 1.3, 1.4 and 1.5
metal-sources: $(METAL_SRC)/sources.done

$(METAL_SRC)/sources.done: $(call stamp,$(RTL) $(METAL_PATCHES) $(ECO_NEW_RTL)) tb/teesta_fpf_tb.sv tb/models/fakeram_256x64.v
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	cp $(ECO_NEW_RTL) $(METAL_SRC)/rtl/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	touch $@

METAL_SIM_ARGS = SIM_DESIGN=metal/design.json SIM_DIR=$(METAL)/sim

metal-sim metal-regress metal-sim-four-state: metal-sources
	$(MAKE) --no-print-directory $(patsubst metal-%,%,$@) $(METAL_SIM_ARGS)

# Layout scripts: the grade's with the change stage, whose result is this
# folder's final stage (8_eco), so that the views and checks read it as
# they read 1.4's
METAL_SCRIPTS := $(METAL)/scripts
METAL_NEW_SCRIPTS := $(wildcard metal/flow/*.tcl)
$(shell scripts/stamp metal/synth_netlist.py $(call stamp,metal/synth_netlist.py))
$(foreach file,$(METAL_NEW_SCRIPTS),$(shell scripts/stamp $(file) $(call stamp,$(file))))

$(METAL_SCRIPTS)/scripts.done: $(GRADE_SCRIPTS)/scripts.done $(call stamp,$(METAL_NEW_SCRIPTS))
	rm -rf $(METAL_SCRIPTS) && mkdir -p $(METAL_SCRIPTS)
	cp -r $(GRADE_SCRIPTS)/. $(METAL_SCRIPTS)/
	cp $(METAL_NEW_SCRIPTS) $(METAL_SCRIPTS)/
	sed -i "s/'make grade-views'/'make metal-views'/" $(METAL_SCRIPTS)/views.tcl
	grep -q "'make metal-views'" $(METAL_SCRIPTS)/views.tcl
	touch $@

# Synthesis netlist of 1.5: 1.4's with the change list's function, and 1.4's
# hints for the proof against the RTL
METAL_SYNTH := $(METAL_FLOW)/synth
$(METAL_SYNTH)/teesta_fpf.v: $(GRADE_SYNTH)/teesta_fpf.v $(call stamp,$(METAL_CHANGES) metal/synth_netlist.py)
	rm -rf $(METAL_SYNTH) && mkdir -p $(METAL_SYNTH)
	cp -r $(GRADE_SYNTH)/hints $(GRADE_SYNTH)/stages $(METAL_SYNTH)/
	python3 metal/synth_netlist.py --netlist $< --changes $(METAL_CHANGES) --out $@

# The change stage on the 1.4 final database
$(METAL_FLOW)/8_eco.odb: $(GRADE_FLOW)/8_eco.odb $(METAL_SCRIPTS)/scripts.done $(call stamp,$(METAL_CHANGES))
	mkdir -p $(METAL_FLOW)/logs
	cp $(GRADE_FLOW)/scan_chains.txt $(METAL_FLOW)/
	START_DB=$(GRADE_FLOW)/8_eco.odb CHANGE_LIST=$(METAL_CHANGES) FLOW_BUILD=$(METAL_FLOW) \
	    $(LAYOUT_RUN) $(METAL_SCRIPTS)/change.tcl > $(METAL_FLOW)/logs/change.log 2>&1 \
	    || { tail -30 $(METAL_FLOW)/logs/change.log; exit 1; }
	@! grep -w FAIL $(METAL_FLOW)/reports/8_eco/checks.txt

$(METAL_FLOW)/8_eco.gds: $(METAL_FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	mkdir -p $(FLOW)/logs
	$(call stream_gds,$(METAL_FLOW)/8_eco.def,$@)

.PHONY: metal-synth metal-layout metal-views metal-release-views
metal-synth: $(METAL_SYNTH)/teesta_fpf.v

metal-layout: $(METAL_FLOW)/8_eco.gds $(METAL_SYNTH)/teesta_fpf.v
	@cat $(METAL_FLOW)/reports/8_eco/checks.txt

# Hand-off views of 1.5
METAL_VIEWS := $(METAL_FLOW)/views
METAL_VIEW_FILES := $(addprefix $(METAL_VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
metal_view = VIEW=$(1) FLOW_BUILD=$(METAL_FLOW) $(LAYOUT_RUN) $(METAL_SCRIPTS)/views.tcl \
             > $(METAL_FLOW)/logs/views_$(1).log 2>&1 || { tail -30 $(METAL_FLOW)/logs/views_$(1).log; exit 1; }
metal_view_inputs = $(METAL_FLOW)/8_eco.odb $(METAL_SCRIPTS)/scripts.done

metal-views: $(METAL_VIEW_FILES)

$(METAL_VIEWS)/teesta_fpf_%.sdc: $(metal_view_inputs) $(call stamp,$(SDC) $(GRADE_SDC))
	mkdir -p $(METAL_VIEWS)
	$(call metal_view,sdc_$*)

$(METAL_VIEWS)/teesta_fpf_%.lib: $(METAL_VIEWS)/teesta_fpf_func.sdc $(metal_view_inputs)
	$(call metal_view,lib_$*)

$(METAL_VIEWS)/teesta_fpf.lef $(METAL_VIEWS)/teesta_fpf.v $(METAL_VIEWS)/teesta_fpf.spef &: $(metal_view_inputs)
	mkdir -p $(METAL_VIEWS)
	$(call metal_view,layout)

$(METAL_VIEWS)/teesta_fpf.gds: $(METAL_FLOW)/8_eco.gds
	mkdir -p $(METAL_VIEWS)
	cp $< $@

metal-release-views: $(addprefix $(METAL_VIEWS)/,teesta_fpf.lef teesta_fpf_slow.lib teesta_fpf_fast.lib)
	cp $(METAL_VIEWS)/teesta_fpf.lef views/teesta_fpf_1_5.lef
	cp $(METAL_VIEWS)/teesta_fpf_slow.lib views/teesta_fpf_1_5_slow.lib
	cp $(METAL_VIEWS)/teesta_fpf_fast.lib views/teesta_fpf_1_5_fast.lib

# Bridge of the proof against the RTL. 1.4's hints carry 1.4's function at
# exactly the points that the change moves, so they leave those points
# undecided. The grade's synthesis is run once more to record how it built
# each operator (its netlist must come out as 1.4's), and the 1.5 RTL is
# synthesised with every operator built the same way. That netlist is proved
# against the RTL with its own hints and against the 1.5 synthesis netlist
# register by register; it is used nowhere else.
METAL_CHOICES := $(METAL)/choices
METAL_BRIDGE := $(METAL)/bridge

$(METAL_CHOICES)/choices.txt: $(GRADE_SYNTH)/teesta_fpf.v | $(GRADE_SRC)/sources.done
	rm -rf $(METAL_CHOICES) && mkdir -p $(METAL_CHOICES)
	SYNTH_DIR=$(METAL_CHOICES) LANES=$(LANES) SDC=grade/flow.sdc RTL_FILES="$(GRADE_RTL)" \
	    $(CHOICES_SYNTH_RUN) > $(METAL_CHOICES)/synth.log 2>&1 || { tail -30 $(METAL_CHOICES)/synth.log; exit 1; }
	cmp $(METAL_CHOICES)/teesta_fpf.v $(GRADE_SYNTH)/teesta_fpf.v

$(METAL_BRIDGE)/teesta_fpf.v: $(METAL_CHOICES)/choices.txt $(METAL_SRC)/sources.done
	rm -rf $(METAL_BRIDGE) && mkdir -p $(METAL_BRIDGE)
	LIKE=$(METAL_CHOICES)/choices.txt SYNTH_DIR=$(METAL_BRIDGE) LANES=$(LANES) SDC=grade/flow.sdc \
	    RTL_FILES="$(METAL_RTL)" $(LIKE_SYNTH_RUN) > $(METAL_BRIDGE)/synth.log 2>&1 \
	    || { tail -30 $(METAL_BRIDGE)/synth.log; exit 1; }
	grep -E 'FLOW-063\] ([0-9]+) of \1 operators' $(METAL_BRIDGE)/synth.log

# The layout against the 1.5 synthesis netlist, that netlist against the
# bridge, and the bridge against the 1.5 RTL
METAL_EQUIV := $(METAL_CHECKS)/equiv
metal-check-equiv: metal-sources $(METAL_SYNTH)/teesta_fpf.v $(METAL_BRIDGE)/teesta_fpf.v
	$(MAKE) --no-print-directory $(METAL_CHECKS)/netlist/8_eco.v $(METAL_CHECK_ARGS)
	rm -rf $(METAL_EQUIV) && mkdir -p $(METAL_EQUIV)
	$(CHECK_EQUIV) --golden $(METAL_SYNTH)/teesta_fpf.v --netlist $(METAL_CHECKS)/netlist/8_eco.v \
	    --work $(METAL_EQUIV)/layout --lanes $(LANES) --design metal/design.json --threads $(CHECK_THREADS) \
	    --budget $(EQUIV_BUDGET)
	$(CHECK_EQUIV) --golden $(METAL_SYNTH)/teesta_fpf.v --netlist $(METAL_BRIDGE)/teesta_fpf.v \
	    --work $(METAL_EQUIV)/bridge --lanes $(LANES) --design metal/design.json --threads $(CHECK_THREADS) \
	    --budget $(EQUIV_BUDGET)
	$(CHECK_EQUIV) --synthesis $(METAL_BRIDGE) --work $(METAL_EQUIV)/rtl --lanes $(LANES) --design metal/design.json \
	    --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET)
	@echo "EQUIVALENCE PROVED: 1.5 layout, 1.5 synthesis netlist, bridge and 1.5 RTL"

# Project checks of 1.5 on its own layout, with its design
METAL_CHECK_ARGS = CHECK_DESIGN=metal/design.json CHECK_FLOW=$(METAL_FLOW) CHECKS=$(METAL_CHECKS) FINAL_STAGE=8_eco \
                   SCAN_SPARES='$(GRADE_SPARES)'
$(foreach file,metal/clear_netlist.py scripts/gds_layers.py scripts/gds_move_shape.py, \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: metal-check-equiv metal-check-vt-fails metal-check-views metal-check-floorplan metal-check-vt metal-check-spares metal-check-spares-fails \
        metal-closure-report metal-check-depth metal-check-arrival metal-check-interface metal-check-layers \
        metal-check-layers-fails metal-check-layouts metal-equiv-fails metal-signoff metal-picture

metal-check-%: metal-sources $(METAL_SYNTH)/teesta_fpf.v
	$(MAKE) --no-print-directory $* $(METAL_CHECK_ARGS)

metal-check-views: $(METAL_VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(METAL_CHECKS)/views
	$(call check_view,lef,$(METAL_VIEWS)/teesta_fpf.lef,,$(METAL_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(METAL_VIEWS)/teesta_fpf_slow.lib,,$(METAL_CHECKS)/views)
	export VIEW_NO_PORT_ARCS=1; $(call check_view,lib,$(METAL_VIEWS)/teesta_fpf_fast.lib,,$(METAL_CHECKS)/views)
	$(call check_view,sdc,$(METAL_VIEWS)/teesta_fpf_func.sdc,$(METAL_VIEWS)/teesta_fpf.v,$(METAL_CHECKS)/views)
	$(call check_view,sdc,$(METAL_VIEWS)/teesta_fpf_shift.sdc,$(METAL_VIEWS)/teesta_fpf.v,$(METAL_CHECKS)/views)
	@echo "views of 1.5: all load cleanly, with no arc from an input port to an output port"

metal-check-floorplan: $(METAL_FLOW)/8_eco.odb
	DEF=$(METAL_FLOW)/8_eco.def NETLIST=$(METAL_SYNTH)/teesta_fpf.v SPARES='$(GRADE_SPARES)' \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The spares that the change list uses count as design cells.
metal-check-vt: $(METAL_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(METAL_FLOW)/8_eco.def --macro $(MACRO) --slvt-max $(GRADE_SLVT_MAX) \
	    --spares '$(GRADE_SPARES)' --used $(METAL_CHANGES)

# A change list that names a spare the layout lacks must fail.
metal-check-vt-fails: $(METAL_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	mkdir -p $(METAL_CHECKS)
	sed 's/ spare_c08_03_aoi21_1 / spare_c99_99_aoi21_1 /' $(METAL_CHANGES) > $(METAL_CHECKS)/vt_bad_list.txt
	! python3 scripts/check_cell_list.py $(METAL_FLOW)/8_eco.def --macro $(MACRO) --slvt-max $(GRADE_SLVT_MAX) \
	    --spares '$(GRADE_SPARES)' --used $(METAL_CHECKS)/vt_bad_list.txt > $(METAL_CHECKS)/vt_bad.out
	grep -q "FAIL: spares of the change list not in the design: spare_c99_99_aoi21_1" $(METAL_CHECKS)/vt_bad.out

# Used spares as the change list connects them, every other spare as 1.4 left it
metal-check-spares: $(METAL_FLOW)/8_eco.odb $(KIT)/approved_cells.txt $(call stamp,scripts/check_spares.tcl)
	DEF=$(METAL_FLOW)/8_eco.def NETLIST=$(METAL_FLOW)/8_eco.v SCAN_CHAINS=$(METAL_FLOW)/scan_chains.txt \
	    CHANGE_LIST=$(METAL_CHANGES) openroad -no_splash -exit scripts/check_spares.tcl

# A change list whose flag_high gate takes bit 1 where the layout has bit 3
# must fail on that connection.
metal-check-spares-fails: $(METAL_FLOW)/8_eco.odb $(KIT)/approved_cells.txt
	mkdir -p $(METAL_CHECKS)
	sed 's/^gate flag_high spare_c08_03_nor2_2 A=net16565 B=net139 /gate flag_high spare_c08_03_nor2_2 A=net16565 B=net16066 /' \
	    $(METAL_CHANGES) > $(METAL_CHECKS)/spares_bad_list.txt
	! cmp -s $(METAL_CHANGES) $(METAL_CHECKS)/spares_bad_list.txt
	! DEF=$(METAL_FLOW)/8_eco.def NETLIST=$(METAL_FLOW)/8_eco.v SCAN_CHAINS=$(METAL_FLOW)/scan_chains.txt \
	    CHANGE_LIST=$(METAL_CHECKS)/spares_bad_list.txt openroad -no_splash -exit scripts/check_spares.tcl \
	    > $(METAL_CHECKS)/spares_bad.out 2>&1
	grep -E '^(pass|FAIL|SPARE)' $(METAL_CHECKS)/spares_bad.out
	grep -q "SPARE CHECK FAILED: 1" $(METAL_CHECKS)/spares_bad.out
	grep -qF "spare_c08_03_nor2_2/B on net139, listed net16066" $(METAL_CHECKS)/spares_bad.out

# Closure report of 1.5 on sign-off's extraction; its depth inputs, clock
# arrival and interface held to the targets and to 1.4's report
METAL_CLOSURE := $(METAL_CHECKS)/closure/signoff
metal-closure-report: $(METAL_FLOW)/8_eco.odb
	test -s build/signoff/teesta_fpf_1_5/parasitics/SS.spef \
	    && test build/signoff/teesta_fpf_1_5/parasitics/SS.spef -nt $(METAL_FLOW)/8_eco.odb \
	    || signoff run signoff/teesta_fpf_1_5.toml --only parasitics --out build/signoff/teesta_fpf_1_5
	$(MAKE) --no-print-directory closure-report FLOW=$(METAL_FLOW) CHECKS=$(METAL_CHECKS) CLOSURE_NAME=teesta_fpf_1_5 \
	    CLOSURE_PARASITICS=signoff CLOSURE_SDC_FOLDER=grade

metal-check-depth: $(call stamp,scripts/depth_input_check.py)
	test -s $(METAL_CLOSURE)/paths_slow_func.tsv && test $(METAL_CLOSURE)/paths_slow_func.tsv -nt $(METAL_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory metal-closure-report
	python3 scripts/depth_input_check.py --report $(METAL_CLOSURE)

# The clock tree is 1.4's, so each mean arrival stays within 1 ps of it.
METAL_ARRIVAL_TOLERANCE := 1
metal-check-arrival: $(call stamp,scripts/arrival_check.py)
	test -s $(GRADE_CLOSURE)/clock_tree_typical.tsv || $(MAKE) --no-print-directory grade-closure-report
	test -s $(METAL_CLOSURE)/clock_tree_typical.tsv && test $(METAL_CLOSURE)/clock_tree_typical.tsv -nt $(METAL_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory metal-closure-report
	python3 scripts/arrival_check.py --reference $(GRADE_CLOSURE) --candidate $(METAL_CLOSURE) \
	    --tolerance $(METAL_ARRIVAL_TOLERANCE)

metal-check-interface: $(call stamp,scripts/interface_check.py)
	test -s $(GRADE_CLOSURE)/paths_fast_func.tsv || $(MAKE) --no-print-directory grade-closure-report
	test -s $(METAL_CLOSURE)/paths_fast_func.tsv && test $(METAL_CLOSURE)/paths_fast_func.tsv -nt $(METAL_FLOW)/8_eco.odb \
	    || $(MAKE) --no-print-directory metal-closure-report
	python3 scripts/interface_check.py --reference $(GRADE_CLOSURE) --candidate $(METAL_CLOSURE)

# 1.5 against 1.4, register by register, where the core's MIN_SUPPORT copy is
# not 15 and the data phase is not a read of index 9, and nothing wider. Both
# layout netlists get the same two registers read as 0 where their condition
# holds, which leaves every other state as it is.
METAL_PROOF := $(METAL_CHECKS)/layouts
METAL_CONDITIONS := --clear u_regs.config_min_support "u_regs.config_min_support == 15" \
                    --clear u_regs.dp_read "u_regs.dp_index == 9"
metal_against_1_4 = python3 metal/clear_netlist.py --netlist $(GRADE_CHECKS)/netlist/8_eco.v --out $(1)/layout_1_4.v \
                        $(METAL_CONDITIONS) \
                    && python3 metal/clear_netlist.py --netlist $(2) --out $(1)/layout_1_5.v $(METAL_CONDITIONS) \
                    && $(CHECK_EQUIV) --golden $(1)/layout_1_4.v --netlist $(1)/layout_1_5.v --work $(1)/run \
                        --lanes $(LANES) --design metal/design.json --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET)

metal-check-layouts: metal-sources $(METAL_SYNTH)/teesta_fpf.v $(call stamp,metal/clear_netlist.py)
	$(MAKE) --no-print-directory $(GRADE_CHECKS)/netlist/8_eco.v $(GRADE_CHECK_ARGS)
	$(MAKE) --no-print-directory $(METAL_CHECKS)/netlist/8_eco.v $(METAL_CHECK_ARGS)
	rm -rf $(METAL_PROOF) && mkdir -p $(METAL_PROOF)
	$(call metal_against_1_4,$(METAL_PROOF),$(METAL_CHECKS)/netlist/8_eco.v)

# A change list whose depth select takes unclassified inverted gives a layout
# that both the proof against the 1.5 synthesis netlist and the proof against
# 1.4 must refuse.
METAL_BAD := $(METAL)/bad
metal-equiv-fails: $(GRADE_FLOW)/8_eco.odb $(METAL_SCRIPTS)/scripts.done $(METAL_SYNTH)/teesta_fpf.v
	rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)/flow/logs $(METAL_BAD)/layouts $(METAL_BAD)/synth
	sed 's/^\(gate depth_select .*\) B=g_lane\[0\]\.u_lane\.u_classifier\._03849_ /\1 B=g_lane[0].u_lane.u_classifier._00005_ /' \
	    $(METAL_CHANGES) > $(METAL_BAD)/change_list.txt
	! cmp -s $(METAL_CHANGES) $(METAL_BAD)/change_list.txt
	cp $(GRADE_FLOW)/scan_chains.txt $(METAL_BAD)/flow/
	START_DB=$(GRADE_FLOW)/8_eco.odb CHANGE_LIST=$(METAL_BAD)/change_list.txt FLOW_BUILD=$(METAL_BAD)/flow \
	    $(LAYOUT_RUN) $(METAL_SCRIPTS)/change.tcl > $(METAL_BAD)/flow/logs/change.log 2>&1 \
	    || { tail -30 $(METAL_BAD)/flow/logs/change.log; exit 1; }
	$(MAKE) --no-print-directory $(METAL_BAD)/checks/netlist/8_eco.v CHECK_FLOW=$(METAL_BAD)/flow CHECKS=$(METAL_BAD)/checks
	$(MAKE) --no-print-directory $(GRADE_CHECKS)/netlist/8_eco.v $(GRADE_CHECK_ARGS)
	! $(CHECK_EQUIV) --golden $(METAL_SYNTH)/teesta_fpf.v --netlist $(METAL_BAD)/checks/netlist/8_eco.v \
	    --work $(METAL_BAD)/synth/run --lanes $(LANES) --design metal/design.json --threads $(CHECK_THREADS) --budget 600
	! { $(call metal_against_1_4,$(METAL_BAD)/layouts,$(METAL_BAD)/checks/netlist/8_eco.v); }
	grep -q '^layouts exit 1 ' $(METAL_BAD)/synth/run/summary.txt
	grep -q '^layouts exit 1 ' $(METAL_BAD)/layouts/run/summary.txt
	@echo "both proofs refuse the layout of the wrong change list"

# Masks: the 1.4 and 1.5 GDS layer by layer. Every base layer and the masks
# that the change keeps must be as in 1.4.
METAL_HELD_LAYERS := M1,M6,M7,M8,M9,V5,V6,V7,V8
gds_layers = $(PYTHON_EXE) scripts/gds_layers.py --top teesta_fpf --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
             --hold $(METAL_HELD_LAYERS)

metal-check-layers: $(GRADE_FLOW)/8_eco.gds $(METAL_FLOW)/8_eco.gds $(call stamp,scripts/gds_layers.py)
	mkdir -p $(METAL_CHECKS)
	$(gds_layers) --before $(GRADE_FLOW)/8_eco.gds --after $(METAL_FLOW)/8_eco.gds --table $(METAL_CHECKS)/layers.rst

# A copy of the 1.5 GDS with one M6 shape moved by 0.144 um must fail on M6.
metal-check-layers-fails: $(GRADE_FLOW)/8_eco.gds $(METAL_FLOW)/8_eco.gds
	mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) scripts/gds_move_shape.py --in $(METAL_FLOW)/8_eco.gds --out $(METAL_CHECKS)/layers_bad.gds \
	    --top teesta_fpf --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layer M6 --dx 0.144
	! $(gds_layers) --before $(GRADE_FLOW)/8_eco.gds --after $(METAL_CHECKS)/layers_bad.gds \
	    > $(METAL_CHECKS)/layers_bad.out 2>&1
	rm -f $(METAL_CHECKS)/layers_bad.gds
	tail -3 $(METAL_CHECKS)/layers_bad.out
	grep -q "GDS LAYER CHECK FAILED: held layers changed: M6" $(METAL_CHECKS)/layers_bad.out

# Pictures of 1.5: the placement with its units and spare clusters, and the
# changed regions with the new nets
UNIT_PICTURE = $(PYTHON_EXE) scripts/unit_picture.py \
               $(foreach tag,$(CELL_TAGS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
               --lef $(PLATFORM_DIR)/lef/$(MACRO).lef
METAL_PICTURE = $(UNIT_PICTURE) --def $(METAL_FLOW)/8_eco.def --used $(METAL_CHANGES)
metal-picture: $(METAL_FLOW)/8_eco.odb $(GRADE_FLOW)/8_eco.odb $(call stamp,scripts/unit_picture.py)
	$(UNIT_PICTURE) --def $(GRADE_FLOW)/8_eco.def --png runs/placed_1_4.png --width 640
	$(METAL_PICTURE) --png runs/placed_1_5.png --width 640
	$(METAL_PICTURE) --png runs/changed_1_5_lane.png --nets metal_ --area 185,75,225,115 --width 480
	$(METAL_PICTURE) --png runs/changed_1_5_registers.png --nets metal_ --area 5,5,50,55 --width 480

# Sign-off of 1.5 whole, then every project check of 1.5
METAL_SIGNOFF_CHECKS := metal-check-vt metal-check-floorplan metal-check-spares metal-check-views metal-check-scan-check \
                        metal-check-equiv metal-check-layouts metal-check-idle-power metal-check-xcheck metal-check-depth \
                        metal-check-arrival metal-check-interface metal-check-layers

metal-signoff: $(METAL_FLOW)/8_eco.gds $(METAL_VIEW_FILES) $(METAL_SYNTH)/teesta_fpf.v metal-sources
	mkdir -p $(METAL_CHECKS)
	rm -f $(METAL_CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf_1_5.toml $(SIGNOFF_FLAGS) > $(METAL_CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(METAL_CHECKS)/signoff.log); \
	    echo "signoff 1.5: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(METAL_CHECKS)/signoff.failed ;; esac
	@for check in $(METAL_SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(METAL_CHECKS)/$$check.log 2>&1 || echo $$check >> $(METAL_CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(METAL_CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(METAL_CHECKS)/signoff.failed ]; then echo "FAILED 1.5: $$(tr '\n' ' ' < $(METAL_CHECKS)/signoff.failed)"; exit 1; fi

# The older releases' whole sign-offs, one whole run at a time; make signoff
# runs 1.7 (correction/correction.mk)
.PHONY: signoff-older
signoff-older:
	@status=0; \
	$(MAKE) --no-print-directory portrait-signoff || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory power-signoff || status=1; \
	$(MAKE) --no-print-directory recovery-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory signoff-released || status=1; \
	exit $$status
