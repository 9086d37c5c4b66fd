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
