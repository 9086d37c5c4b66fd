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

$(FLOW)/7_final.odb: $(FLOW)/6_route.odb $(call stamp,flow/finish.tcl) $(call backend_settings,finish)
	$(call run_layout,finish)

$(FLOW)/7_final.gds: $(FLOW)/7_final.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(FLOW)/7_final.def,$@)

# Hand-off views, one corner a session
VIEWS := $(FLOW)/views
views: $(VIEWS)/teesta_fpf_slow.lib $(VIEWS)/teesta_fpf_fast.lib $(VIEWS)/teesta_fpf.gds

$(VIEWS)/teesta_fpf_%.lib: $(FLOW)/8_eco.odb $(call stamp,flow/views.tcl) $(call backend_settings)
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1 \
	    || { tail -30 $(FLOW)/logs/views_$*.log; exit 1; }

$(VIEWS)/teesta_fpf.gds: $(FLOW)/8_eco.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Timing ECO on the finished database; it passes the database through when nothing fails
eco: $(FLOW)/8_eco.gds

$(FLOW)/8_eco.odb: $(FLOW)/7_final.odb $(call stamp,flow/eco.tcl) \
                   $(call backend_settings,route finish eco)
	$(call run_layout,eco)

$(FLOW)/8_eco.gds: $(FLOW)/8_eco.odb $(call stamp,flow/stream_gds.py)
	$(call stream_gds,$(FLOW)/8_eco.def,$@)

# Picture of the routed design
picture-routed: $(FLOW)/7_final.odb
	DEF=$(FLOW)/7_final.def PNG=runs/routed.png SHOW_ROUTING=1 RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl
