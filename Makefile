# Teesta-FPF build: cell list, synthesis, layout and checks
include tools/*.mk
include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
LANES ?= 1

KIT := build/kit
FLOW := build/flow
STAMPS := build/stamps
export KIT_DIR := $(KIT)
export FLOW_BUILD := $(FLOW)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(sort $(wildcard constraints/*.sdc))
LAYOUT_SDC := $(addprefix constraints/,flow.sdc clocks.sdc boundary.sdc stream.sdc ahb.sdc scan.sdc crossings.sdc)
MACRO := fakeram_256x64

# Content stamps
# Each source gets a stamp that is rewritten only when its content changes,
# and the stages depend on the stamps. A fresh checkout, whose files all have
# new dates, then redoes only the stages whose inputs really changed.
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))
SOURCES := $(RTL) $(SDC) tools/synth.tcl $(wildcard flow/*.tcl flow/settings/*.tcl) \
           $(wildcard scripts/*.py scripts/*.tcl)
$(foreach file,$(SOURCES),$(shell scripts/stamp $(file) $(call stamp,$(file))))
$(shell echo "LANES=$(LANES)" | scripts/stamp /dev/stdin $(FLOW)/parameters.sha)

layout_settings = $(call stamp,flow/settings/common.tcl flow/settings/$(1).tcl)
run_layout = $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 \
             || { tail -30 $(FLOW)/logs/$(1).log; exit 1; }

# Everything from the committed files: the 1.0 layout to GDS, the 1.1 ECO on
# it, the 1.2 and 1.3 layouts, the 1.45 GHz grade, its 1.5 metal-only change,
# the 1.6 portrait derivative, its 1.7 correction, and the hand-off views of
# all eight
.DEFAULT_GOAL := all
.PHONY: all
all: finish eco views eco-layout eco-views recovery-layout recovery-views power-layout power-views \
     grade-layout grade-views metal-layout metal-views portrait-layout portrait-views correction-layout \
     correction-views

.PHONY: cells synth floorplan place reports early check-floorplan check-cells \
        check-cells-fails check-floorplan-fails picture clean

# Approved cell list
cells: $(KIT)/approved_cells.txt

$(KIT)/approved_cells.txt: $(call stamp,scripts/approved_cells.py)
	python3 scripts/approved_cells.py --out $(KIT)

# Synthesis
synth: $(FLOW)/synth/teesta_fpf.v

$(FLOW)/synth/teesta_fpf.v: $(call stamp,$(RTL) $(LAYOUT_SDC) tools/synth.tcl) $(FLOW)/parameters.sha \
                            $(KIT)/approved_cells.txt
	mkdir -p $(FLOW)/synth $(FLOW)/logs
	SYNTH_DIR=$(FLOW)/synth LANES=$(LANES) SDC=constraints/flow.sdc RTL_FILES="$(RTL)" \
	    $(SYNTH_RUN) > $(FLOW)/logs/synth.log 2>&1 || { tail -30 $(FLOW)/logs/synth.log; exit 1; }
	python3 scripts/check_cell_list.py $@ --macro $(MACRO) --units > $(FLOW)/synth/cells.rpt \
	    || { cat $(FLOW)/synth/cells.rpt; exit 1; }
	cat $(FLOW)/synth/cells.rpt

# Floorplan with SRAMs, pins, taps and the power grid
floorplan: $(FLOW)/2_grid.odb

$(FLOW)/1_floorplan.odb: $(FLOW)/synth/teesta_fpf.v $(call stamp,flow/floorplan.tcl $(LAYOUT_SDC)) \
                         $(call layout_settings,floorplan)
	mkdir -p $(FLOW)/logs
	NETLIST=$< $(call run_layout,floorplan)

$(FLOW)/2_grid.odb: $(FLOW)/1_floorplan.odb $(call stamp,flow/grid.tcl) $(call layout_settings,grid)
	$(call run_layout,grid)

# Placement with scan insertion
place: $(FLOW)/4_place.odb

$(FLOW)/3_scan.odb: $(FLOW)/2_grid.odb $(call stamp,flow/scan_swap.tcl) $(call layout_settings,scan)
	$(call run_layout,scan_swap)

$(FLOW)/4_place.odb: $(FLOW)/3_scan.odb $(call stamp,flow/place.tcl flow/scan_stitch.tcl) \
                     $(call layout_settings,scan) $(call layout_settings,place)
	$(call run_layout,place)

reports: $(FLOW)/reports/4_place/summary.txt

$(FLOW)/reports/%/summary.txt: $(FLOW)/%.odb $(call stamp,flow/report.tcl) $(call layout_settings,report)
	STAGE=$* $(LAYOUT_RUN) flow/report.tcl > $(FLOW)/logs/report_$*.log 2>&1 \
	    || { tail -30 $(FLOW)/logs/report_$*.log; exit 1; }
	cat $@

# Checks
early: $(FLOW)/4_place.odb
	signoff run signoff/teesta_fpf.toml --early $(FLOW)/4_place.def

check-floorplan: $(FLOW)/4_place.odb
	DEF=$(FLOW)/4_place.def NETLIST=$(FLOW)/synth/teesta_fpf.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The placed layout by default; sign-off names the final one
CELLS_STAGE ?= 4_place
check-cells: $(FLOW)/$(CELLS_STAGE).odb
	python3 scripts/check_cell_list.py $(FLOW)/$(CELLS_STAGE).def --macro $(MACRO)

# The checks must catch a bad input: each of these passes only if its check
# runs and reports the fault.
check-cells-fails: $(KIT)/approved_cells.txt
	mkdir -p build/tests
	! python3 scripts/check_cell_list.py tests/cases/barred_cell.v > build/tests/barred_cell.out
	cat build/tests/barred_cell.out
	grep -q "FAIL: instances outside the approved cell list" build/tests/barred_cell.out
	for cell in AND4x1_ASAP7_75t_R INVxp67_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL; do \
	    grep -q "outside: $$cell 1" build/tests/barred_cell.out || exit 1; done
	! grep -q "outside: INVx2_ASAP7_75t_R" build/tests/barred_cell.out

check-floorplan-fails:
	mkdir -p build/tests
	! DEF=tests/cases/bad_floorplan.def NETLIST=tests/cases/bad_floorplan.v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/tests/bad_floorplan.out 2>&1
	grep "FLOORPLAN CHECK FAILED" build/tests/bad_floorplan.out

# Picture of the placed design
picture: $(FLOW)/4_place.odb
	DEF=$(FLOW)/4_place.def PNG=$(FLOW)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl
	convert $(FLOW)/placed.png -resize 640x -colors 16 runs/placed.png

clean:
	rm -rf $(FLOW) $(KIT) $(STAMPS) build/tests
include flow/backend.mk
include scripts/checks.mk
include scripts/closure.mk
include eco/eco.mk
include recovery/recovery.mk
include power/power.mk
include grade/grade.mk
include metal/metal.mk
include portrait/portrait.mk
include correction/correction.mk

# Continuous integration: the function checks of release 1.7, the model, and
# the 1.7 flow at full size through detailed routing with its early,
# floorplan, pin, spare and equivalence checks and sign-off's slack check of
# the routed layout. The two parts use 8 threads each and run side by side.
# The released layouts of 1.0 to 1.6, whose inputs are locked or released,
# are left to make and make signoff.
.PHONY: ci ci-function ci-flow ci-grade-slack ci-metal-slack ci-portrait-slack portrait-slack grade-early \
        grade-check-placed portrait-early

ci:
	$(MAKE) correction-sources
	$(MAKE) -j 2 ci-function ci-flow

# The 1.7 flow through routing and its checks. The flow does not stop on
# slack; sign-off's slack check judges it against signoff/pending.
ci-flow: model
	bash .ci/flow_part.sh
	$(MAKE) -j 1 correction-layout
	$(MAKE) -j 1 correction-lef
	$(MAKE) -j 1 correction-check-floorplan
	$(MAKE) -j 1 correction-check-floorplan-fails
	$(MAKE) -j 1 correction-check-spares
	$(MAKE) -j 1 correction-check-spares-fails
	$(MAKE) -j 1 correction-slack
	$(MAKE) -j 1 correction-check-equiv EQUIV_BUDGET=900

ci-function:
	signoff run signoff/teesta_fpf_1_7.toml --only lock,design,bench,coverage,mutants -j 8 \
	    --out build/signoff/ci_correction_function

# Negative slack on the routed design fails unless signoff/pending lists it
ci-grade-slack: $(GRADE_FLOW)/8_eco.odb
	signoff run signoff/teesta_fpf_1_4.toml --only slack -j 8 --out build/signoff/ci_grade_slack

ci-metal-slack: $(METAL_FLOW)/8_eco.odb $(METAL_FLOW)/8_eco.gds
	signoff run signoff/teesta_fpf_1_5.toml --only slack -j 8 --out build/signoff/ci_metal_slack

# Release 1.7 runs these two through correction-slack and correction-early.
ci-portrait-slack portrait-slack: $(PORTRAIT_FLOW)/8_eco.odb $(PORTRAIT_FLOW)/8_eco.gds
	signoff run signoff/teesta_fpf_$(PORTRAIT_RELEASE).toml --only slack -j 8 \
	    --out build/signoff/ci_slack_$(PORTRAIT_RELEASE)

# The 1.6 placed design: sign-off's early checks and the approved list
portrait-early: $(PORTRAIT_FLOW)/4_place.odb
	signoff run signoff/teesta_fpf_$(PORTRAIT_RELEASE).toml --early $(PORTRAIT_FLOW)/4_place.def \
	    --out build/signoff/teesta_fpf_$(PORTRAIT_RELEASE).early
	python3 scripts/check_cell_list.py $(PORTRAIT_FLOW)/4_place.def --macro $(MACRO) --spares '$(PORTRAIT_SPARES)'

# The grade's placed design: sign-off's early checks, the floorplan and scan
# targets, and the approved list
grade-early: $(GRADE_FLOW)/4_place.odb
	signoff run signoff/teesta_fpf_1_4.toml --early $(GRADE_FLOW)/4_place.def --out build/signoff/teesta_fpf_1_4.early

grade-check-placed: $(GRADE_FLOW)/4_place.odb $(KIT)/approved_cells.txt
	DEF=$(GRADE_FLOW)/4_place.def NETLIST=$(GRADE_SYNTH)/teesta_fpf.v SPARES='$(GRADE_SPARES)' \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	python3 scripts/check_cell_list.py $(GRADE_FLOW)/4_place.def --macro $(MACRO) --spares '$(GRADE_SPARES)'
	SCAN_CHAINS=$(GRADE_FLOW)/scan_chains.txt DEF=$(GRADE_FLOW)/4_place.def \
	    openroad -no_splash -exit scripts/check_spares.tcl
