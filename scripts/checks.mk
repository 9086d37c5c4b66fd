# Project checks that the sign-off command does not make, and the sign-off run itself

# CHECK_DESIGN and CHECK_FLOW name the design file and the layout folder
# under check: the released design by default, or a change to it, whose
# folder then also holds its synthesis.
CHECKS ?= build/checks
CHECK_DESIGN ?= design.json
CHECK_FLOW ?= $(FLOW)
CHECK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH := tb/models/fakeram_256x64.v \
               $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')

# The layout under check: the back end's last stage once its rules are read,
# so this file must be included after the back end's.
FINAL_STAGE ?= $(if $(value backend_settings),8_eco,4_place)
FINAL_DEF = $(CHECK_FLOW)/$(FINAL_STAGE).def
FINAL_SPEF = $(if $(filter 4_place,$(FINAL_STAGE)),,$(CHECK_FLOW)/$(FINAL_STAGE).spef)
FINAL_NETLIST = $(CHECKS)/netlist/$(FINAL_STAGE).v

.PHONY: scan-check scan-check-fails equiv equiv-fails idle-power idle-power-fails check-vt check-vt-fails xcheck \
        signoff-released

# Netlist of the layout
$(CHECKS)/netlist/%.v: $(CHECK_FLOW)/%.odb $(call stamp,scripts/layout_netlist.tcl)
	mkdir -p $(@D)
	DEF=$(CHECK_FLOW)/$*.def NETLIST=$@ $(LAYOUT_RUN) scripts/layout_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }

# Cell models
# The kit models only its RVT cells. LVT and SLVT cells have the same
# functions, so run-time copies give the RVT models their names.
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
GATE_MODELS = $(KIT_MODELS) $(CHECKS)/models/cells_L.v $(CHECKS)/models/cells_SL.v
KIT_SEQ_MODEL = $(filter %_SEQ_RVT_TT_220101.v,$(KIT_MODELS))

$(CHECKS)/models/cells_%.v:
	mkdir -p $(@D)
	test -n "$(KIT_MODELS)"
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

# Scan shift through every chain
SCAN := $(CHECKS)/scan

scan-check: $(FINAL_NETLIST) $(GATE_MODELS)
	python3 scripts/scan_shift.py prepare --netlist $< --out $(SCAN) --chains $(CHECK_FLOW)/scan_chains.txt \
	    $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)')
	$(CHECK_GATES) -f $(SCAN)/sources.f $(addprefix -v ,$(GATE_MODELS)) --top scan_shift_harness \
	    > $(SCAN)/sim.log 2>&1 || { tail -20 $(SCAN)/sim.log; exit 1; }
	python3 scripts/scan_shift.py judge --out $(SCAN) --log $(SCAN)/sim.log > $(SCAN)/result.txt; \
	    status=$$?; cat $(SCAN)/result.txt; exit $$status

# Chain 5 is opened in the middle of a netlist copy. The check must fail on
# that chain alone.
scan-check-fails: $(FINAL_NETLIST) $(GATE_MODELS)
	python3 scripts/scan_shift.py prepare --netlist $< --out $(SCAN)_cut --chains $(CHECK_FLOW)/scan_chains.txt --cut 5 \
	    $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)')
	$(CHECK_GATES) -f $(SCAN)_cut/sources.f $(addprefix -v ,$(GATE_MODELS)) --top scan_shift_harness \
	    > $(SCAN)_cut/sim.log 2>&1 || { tail -20 $(SCAN)_cut/sim.log; exit 1; }
	! python3 scripts/scan_shift.py judge --out $(SCAN)_cut --log $(SCAN)_cut/sim.log > $(SCAN)_cut/result.txt
	cat $(SCAN)_cut/result.txt
	test $$(grep -cE '^ +5 .* FAIL ' $(SCAN)_cut/result.txt) = 1
	test $$(grep -cE ' pass$$' $(SCAN)_cut/result.txt) = $$(( $$(grep -c '^chain' $(CHECK_FLOW)/scan_chains.txt) - 1 ))

# Equivalence of the layout with the RTL
EQUIV_BUDGET ?= 3600

equiv: $(FINAL_NETLIST)
	$(CHECK_EQUIV) --netlist $< --synthesis $(CHECK_FLOW)/synth --work $(CHECKS)/equiv --lanes $(LANES) \
	    --design $(CHECK_DESIGN) \
	    --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET)

# One AND gate of the output stage becomes an OR in a copy of the synthesis
# netlist. The layout proof must end with a difference. The RTL proof found no
# register relation on this copy and ended without an answer, which fails too.
EQUIV_BAD := $(CHECKS)/equiv_bad

equiv-fails: $(FINAL_NETLIST)
	rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)/synth
	cp -r $(CHECK_FLOW)/synth/stages $(EQUIV_BAD)/synth/
	if [ -d $(CHECK_FLOW)/synth/hints ]; then cp -r $(CHECK_FLOW)/synth/hints $(EQUIV_BAD)/synth/; fi
	python3 scripts/mutate_cell.py $(CHECK_FLOW)/synth/teesta_fpf.v $(EQUIV_BAD)/synth/teesta_fpf.v \
	    --cell AND2x2 --into OR2x2 --under u_output.
	! $(CHECK_EQUIV) --netlist $< --synthesis $(EQUIV_BAD)/synth --work $(EQUIV_BAD)/run --lanes $(LANES) \
	    --threads $(CHECK_THREADS) --budget 300 > $(EQUIV_BAD)/result.txt
	cat $(EQUIV_BAD)/result.txt
	grep -q '^layout  exit 1 ' $(EQUIV_BAD)/run/summary.txt
	grep -q '^rtl     exit [12] ' $(EQUIV_BAD)/run/summary.txt

# Idle power
# An RTL run of the workload gives the times of the two activity windows:
# the frame, and the idle tail after the case ends. Two gate-level runs then
# record activity from those times to the end.
POWER := $(CHECKS)/power
POWER_BAD := $(CHECKS)/power_bad

$(POWER)/rtl.log: $(CHECK_RTL_FILES) $(CHECK_BENCH) $(CHECK_DESIGN)
	mkdir -p $(@D)
	$(CHECK_RTL_RANDOM) $(CHECK_RTL_FILES) $(CHECK_BENCH) -v $(KIT_SEQ_MODEL) --top teesta_fpf_tb \
	    +define+FPF_LANES=$(LANES) +test=workload +period_ns=$(CHECK_PERIOD) > $@.run 2>&1 \
	    || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(POWER)/windows.txt: $(POWER)/rtl.log $(call stamp,scripts/idle_power.py)
	python3 scripts/idle_power.py windows --log $< --period-ns $(CHECK_PERIOD) --out $@

$(POWER_BAD)/windows.txt: $(POWER)/rtl.log $(call stamp,scripts/idle_power.py)
	mkdir -p $(@D)
	python3 scripts/idle_power.py windows --log $< --period-ns $(CHECK_PERIOD) --idle-offset-cycles -20000 --out $@

# One gate-level run of the workload with activity from a window's start.
# The run's exit status is left to the judge, which reads the bench's verdict.
define power_window
	$(CHECK_GATES_POWER) $(FINAL_NETLIST) $(CHECK_BENCH) $(addprefix -v ,$(GATE_MODELS)) --top teesta_fpf_tb \
	    +define+FPF_LANES=$(LANES) \
	    $(call check_activity,$(1)/$(2).net.saif,$$(sed -n 's/^$(2)_from_ps //p' $(1)/windows.txt)) \
	    +test=workload +period_ns=$(CHECK_PERIOD) > $(1)/$(2).log 2>&1; \
	python3 scripts/saif_pins.py --netlist $(FINAL_NETLIST) --saif $(1)/$(2).net.saif \
	    --scope teesta_fpf_tb/dut --out $(1)/$(2).saif
endef

$(POWER)/workload.saif $(POWER)/idle.saif &: $(POWER)/windows.txt $(FINAL_NETLIST) $(GATE_MODELS) $(CHECK_BENCH)
	( $(call power_window,$(POWER),workload) ) & workload=$$!; \
	( $(call power_window,$(POWER),idle) ) & idle=$$!; \
	wait $$workload && wait $$idle

$(POWER_BAD)/idle.saif: $(POWER_BAD)/windows.txt $(FINAL_NETLIST) $(GATE_MODELS) $(CHECK_BENCH)
	$(call power_window,$(POWER_BAD),idle)

$(CHECKS)/%.power: $(CHECKS)/%.saif $(call stamp,scripts/power_window.tcl)
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SAIF=$< SCOPE=teesta_fpf_tb/dut OUT=$@ \
	    $(LAYOUT_RUN) scripts/power_window.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

idle_power_judge = python3 scripts/idle_power.py judge --windows $(2)/windows.txt --period-ns $(CHECK_PERIOD) \
    --gate-log $(1)/workload.log --gate-log $(2)/idle.log \
    --workload-saif $(1)/workload.net.saif --idle-saif $(2)/idle.net.saif \
    --workload-power $(1)/workload.power --idle-power $(2)/idle.power \
    --workload-annotation $(1)/workload.power.annotation --idle-annotation $(2)/idle.power.annotation

idle-power: $(POWER)/workload.power $(POWER)/idle.power
	$(call idle_power_judge,$(POWER),$(POWER)) > $(POWER)/result.txt; status=$$?; cat $(POWER)/result.txt; exit $$status

# The idle window here starts 20,000 cycles before the frame ends, so it holds
# workload activity. The check must fail on the ratio.
idle-power-fails: $(POWER)/workload.power $(POWER_BAD)/idle.power
	! $(call idle_power_judge,$(POWER),$(POWER_BAD)) > $(POWER_BAD)/result.txt
	cat $(POWER_BAD)/result.txt
	grep -q '^FAIL: idle power over its limit' $(POWER_BAD)/result.txt
	test $$(grep -c '^FAIL' $(POWER_BAD)/result.txt) = 1

# SLVT share of the layout
check-vt: $(CHECK_FLOW)/$(FINAL_STAGE).odb $(KIT)/approved_cells.txt
	python3 scripts/check_cell_list.py $(FINAL_DEF) --macro $(MACRO)

check-vt-fails: $(KIT)/approved_cells.txt
	mkdir -p build/tests
	! python3 scripts/check_cell_list.py tests/cases/slvt_heavy.v > build/tests/slvt_heavy.out
	cat build/tests/slvt_heavy.out
	grep -q "FAIL: SLVT share over its limit" build/tests/slvt_heavy.out
	! grep -q "FAIL: instances outside" build/tests/slvt_heavy.out

# Four-state RTL runs: control outputs must be known after every reset
XCHECK := $(CHECKS)/xcheck
XCHECK_RUNS := resets crossings

xcheck: $(CHECK_RTL_FILES) $(CHECK_BENCH)
	mkdir -p $(XCHECK)
	for run in $(XCHECK_RUNS); do \
	    $(CHECK_RTL) $(CHECK_RTL_FILES) $(CHECK_BENCH) -v $(KIT_SEQ_MODEL) --top teesta_fpf_tb \
	        +define+FPF_LANES=$(LANES) +test=$$run +period_ns=$(CHECK_PERIOD) > $(XCHECK)/$$run.log 2>&1; \
	done
	python3 scripts/xcheck.py $(addprefix $(XCHECK)/,$(addsuffix .log,$(XCHECK_RUNS)))

# A run that passes its bench with a failed assertion of the RTL must fail.
.PHONY: xcheck-fails-assertion
xcheck-fails-assertion:
	mkdir -p build/tests
	! python3 scripts/xcheck.py tests/cases/xcheck_assertion.log > build/tests/xcheck_assertion.out
	cat build/tests/xcheck_assertion.out
	grep -q "1 failed assertions" build/tests/xcheck_assertion.out

# Sign-off of the released layout: the command, then every project check,
# each to its own log
# The command stays off the line that calls make, because make -n runs such
# lines and would start a whole sign-off run.
# SIGNOFF_FLAGS passes options to the command, such as --record.
SIGNOFF_CHECKS := check-cells check-vt check-floorplan check-views scan-check equiv idle-power xcheck
SIGNOFF_FLAGS ?=

signoff-released: export CELLS_STAGE = $(FINAL_STAGE)
signoff-released: $(FLOW)/$(FINAL_STAGE).odb $(if $(value backend_settings),$(FLOW)/$(FINAL_STAGE).gds views)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff.failed
	signoff run signoff/teesta_fpf.toml $(SIGNOFF_FLAGS) > $(CHECKS)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(CHECKS)/signoff.log); \
	    echo "signoff: $$verdict"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS "*) ;; *) echo signoff >> $(CHECKS)/signoff.failed ;; esac
	@for check in $(SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1 || echo $$check >> $(CHECKS)/signoff.failed; \
	    echo "$$check: $$(tail -1 $(CHECKS)/$$check.log) ($$(( $$(date +%s) - start )) s)"; \
	done
	@if [ -s $(CHECKS)/signoff.failed ]; then echo "FAILED: $$(tr '\n' ' ' < $(CHECKS)/signoff.failed)"; exit 1; fi
