# Release 1.5: a metal-only change of release 1.4
# The 1.4 RTL with metal/rtl.patch, laid out by metal/flow/change.tcl on the
# 1.4 final database with the spare cells of metal/change_list.txt. The
# released RTL, patches and scripts stay as they are.

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(GRADE_PATCHES) metal/rtl.patch $(wildcard metal/tb.patch)
METAL_FLOW := $(METAL)/flow
METAL_CHECKS := $(METAL)/checks
METAL_CHANGES := metal/change_list.txt
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')
$(foreach file,metal/rtl.patch $(wildcard metal/tb.patch) metal/design.json $(METAL_CHANGES), \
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
