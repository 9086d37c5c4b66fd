# Back end of the layout: clock tree, routing, finishing, GDS, hand-off views and ECO

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
$(shell scripts/stamp flow/stream_gds.py $(call stamp,flow/stream_gds.py))

backend_settings = $(call stamp,flow/settings/common.tcl flow/settings/cts.tcl $(patsubst %,flow/settings/%.tcl,$(1)))

# GDS merge with the platform's layer map and cell layouts; the SRAM has no layout and stays a black box
CELL_TAGS := L R SL
stream_gds = $(PYTHON_EXE) flow/stream_gds.py --def $(1) --top teesta_fpf --output $(2) \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(CELL_TAGS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    --lef $(PLATFORM_DIR)/lef/$(MACRO).lef --black-box $(MACRO) \
    $(foreach tag,$(CELL_TAGS),--cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
    > $(FLOW)/logs/$(notdir $(2)).log 2>&1 || { tail -30 $(FLOW)/logs/$(notdir $(2)).log; exit 1; }

.PHONY: cts route finish views eco picture-routed

# Clock tree
cts: $(FLOW)/5_cts.odb

$(FLOW)/5_cts.odb: $(FLOW)/4_place.odb $(call stamp,flow/cts.tcl) $(call backend_settings)
	$(call run_layout,cts)

# Routing
route: $(FLOW)/6_route.odb

$(FLOW)/6_route.odb: $(FLOW)/5_cts.odb $(call stamp,flow/route.tcl) $(call backend_settings,route)
	$(call run_layout,route)

# Fill, final checks and GDS
# The stage keeps its database when a check fails, and the target fails here.
finish: $(FLOW)/7_final.gds
	@test -s $(FLOW)/reports/7_final/checks.txt
	@cat $(FLOW)/reports/7_final/checks.txt
	@! grep -qw FAIL $(FLOW)/reports/7_final/checks.txt

$(FLOW)/7_final.odb: $(FLOW)/6_route.odb $(call stamp,flow/finish.tcl flow/layout_checks.tcl) \
                     $(call backend_settings,finish)
	$(call run_layout,finish)

# The stage's own extraction, which the ECO reads
$(FLOW)/7_final.spef: $(FLOW)/7_final.odb ;

$(FLOW)/7_final.gds: $(FLOW)/7_final.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(FLOW)/7_final.def,$@)

# Hand-off views
# Each mode's constraints, each corner's timing model, and the layout's views
# are written in sessions of their own.
VIEWS := $(FLOW)/views
VIEW_FILES := $(addprefix $(VIEWS)/teesta_fpf,.lef .v .spef .gds _func.sdc _shift.sdc _slow.lib _fast.lib)
views: $(VIEW_FILES)

run_view = VIEW=$(1) $(LAYOUT_RUN) flow/views.tcl > $(FLOW)/logs/views_$(1).log 2>&1 \
           || { tail -30 $(FLOW)/logs/views_$(1).log; exit 1; }
view_inputs = $(FLOW)/8_eco.odb $(call stamp,flow/views.tcl) $(call backend_settings)

$(VIEWS)/teesta_fpf_%.sdc: $(view_inputs) $(call stamp,$(SDC))
	mkdir -p $(VIEWS)
	$(call run_view,sdc_$*)

$(VIEWS)/teesta_fpf_%.lib: $(VIEWS)/teesta_fpf_func.sdc $(view_inputs)
	$(call run_view,lib_$*)

$(VIEWS)/teesta_fpf.lef $(VIEWS)/teesta_fpf.v $(VIEWS)/teesta_fpf.spef &: $(view_inputs)
	mkdir -p $(VIEWS)
	$(call run_view,layout)

$(VIEWS)/teesta_fpf.gds: $(FLOW)/8_eco.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Released views
# The LEF abstract and the timing models are kept under views/, and sign-off
# holds every later build to them. This target renews them from a build.
RELEASED_VIEWS := $(addprefix views/teesta_fpf,.lef _slow.lib _fast.lib)
.PHONY: release-views
release-views: $(addprefix $(VIEWS)/,$(notdir $(RELEASED_VIEWS)))
	mkdir -p views
	cp $^ views/

# Timing ECO on the finished database and its extraction; it passes the
# database through when every end meets the margins of its settings
eco: $(FLOW)/8_eco.gds
	@test -s $(FLOW)/reports/8_eco/checks.txt
	@cat $(FLOW)/reports/8_eco/checks.txt
	@! grep -qw FAIL $(FLOW)/reports/8_eco/checks.txt

$(FLOW)/8_eco.odb: $(FLOW)/7_final.odb $(FLOW)/7_final.spef $(call stamp,flow/eco.tcl flow/layout_checks.tcl) \
                   $(call backend_settings,route finish eco)
	$(call run_layout,eco)

$(FLOW)/8_eco.gds: $(FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(FLOW)/8_eco.def,$@)

# The ECO on a copy of the finished database, with margins above its slacks,
# so that it has something to repair. The released database does not use it.
# The target fails on the layout checks; ends left below the raised margins
# are printed.
ECO_TRIAL := build/eco_trial
ECO_TRIAL_SETUP_MARGIN ?= 30
ECO_TRIAL_HOLD_MARGIN ?= 10

.PHONY: eco-trial
eco-trial: $(FLOW)/7_final.odb $(FLOW)/7_final.spef
	rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)/logs $(ECO_TRIAL)/reports/7_final
	cp $(FLOW)/7_final.odb $(FLOW)/7_final.spef $(ECO_TRIAL)/
	cp $(FLOW)/reports/7_final/checks.txt $(ECO_TRIAL)/reports/7_final/
	FLOW_BUILD=$(ECO_TRIAL) ECO_SETUP_MARGIN=$(ECO_TRIAL_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN) \
	    $(LAYOUT_RUN) flow/eco.tcl > $(ECO_TRIAL)/logs/eco.log 2>&1 || { tail -30 $(ECO_TRIAL)/logs/eco.log; exit 1; }
	grep '^ECO:\|^Timing\|^Cells:\|^Router DRC' $(ECO_TRIAL)/logs/eco.log
	cat $(ECO_TRIAL)/reports/8_eco/checks.txt
	! grep -E '^(placement_faults|empty_sites|router_drc|unrouted_nets) .*FAIL' $(ECO_TRIAL)/reports/8_eco/checks.txt

# Picture of the routed design
picture-routed: $(FLOW)/8_eco.odb
	DEF=$(FLOW)/8_eco.def PNG=runs/routed.png SHOW_ROUTING=1 RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl

# Each view loads in a fresh session without a warning or an error: the LEF
# with the technology LEF, each Liberty in the timer, and each SDC against
# the final netlist, where an unmatched object gives a warning.
CHECK_VIEWS := build/checks/views
check_view = VIEW_KIND=$(1) VIEW_FILE=$(2) VIEW_NETLIST=$(3) $(LAYOUT_RUN) scripts/check_views.tcl \
    > $(4)/$(notdir $(2)).log 2>&1; status=$$?; \
    sed -n '/^VIEW loading/,$$p' $(4)/$(notdir $(2)).log > $(4)/$(notdir $(2)).view; \
    grep '^VIEW\|WARNING\|ERROR\|Error' $(4)/$(notdir $(2)).view; \
    test $$status = 0 && grep -q '^VIEW loading' $(4)/$(notdir $(2)).view \
    && ! grep -q 'WARNING\|ERROR\|Error' $(4)/$(notdir $(2)).view

.PHONY: check-views check-views-fails
check-views: $(VIEW_FILES) $(call stamp,scripts/check_views.tcl)
	mkdir -p $(CHECK_VIEWS)
	$(call check_view,lef,$(VIEWS)/teesta_fpf.lef,,$(CHECK_VIEWS))
	$(call check_view,lib,$(VIEWS)/teesta_fpf_slow.lib,,$(CHECK_VIEWS))
	$(call check_view,lib,$(VIEWS)/teesta_fpf_fast.lib,,$(CHECK_VIEWS))
	$(call check_view,sdc,$(VIEWS)/teesta_fpf_func.sdc,$(VIEWS)/teesta_fpf.v,$(CHECK_VIEWS))
	$(call check_view,sdc,$(VIEWS)/teesta_fpf_shift.sdc,$(VIEWS)/teesta_fpf.v,$(CHECK_VIEWS))
	@echo "views: all load cleanly"

# A copy of the functional SDC that names a port the netlist lacks must fail.
check-views-fails: $(VIEW_FILES)
	mkdir -p $(CHECK_VIEWS)/bad
	sed 's/get_ports {s_axis_tuser}/get_ports {s_axis_tuser_missing}/' $(VIEWS)/teesta_fpf_func.sdc \
	    > $(CHECK_VIEWS)/bad/teesta_fpf_func.sdc
	grep -q s_axis_tuser_missing $(CHECK_VIEWS)/bad/teesta_fpf_func.sdc
	! { $(call check_view,sdc,$(CHECK_VIEWS)/bad/teesta_fpf_func.sdc,$(VIEWS)/teesta_fpf.v,$(CHECK_VIEWS)/bad); }
	grep -q 's_axis_tuser_missing' $(CHECK_VIEWS)/bad/teesta_fpf_func.sdc.log
