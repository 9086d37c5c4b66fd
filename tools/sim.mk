# Testbench runs: Verilator as sign-off builds the bench, Poppy for four states

# Keep the including Makefile's default goal
SIM_GOAL := $(.DEFAULT_GOAL)

# SIM_DESIGN names the design file: the released design, or a change to it
SIM_DESIGN ?= design.json
SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_LANES ?= 1
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH := tb/models/fakeram_256x64.v \
             $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')

# The runs are the bench's plusargs entries in design.json, one a line
SIM_LIST = python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))'

# Each run is named as sign-off names it, logged, and passes on exit 0 with
# BENCH PASS as its last line, not counting the simulators' own summary lines
# and warnings.
define SIM_EACH
failed=0; \
while read -r args; do \
    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
    log=$(1)/$$name.log; \
    start=$$(date +%s.%N); \
    $(2) > $$log 2>&1; status=$$?; \
    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
    last=$$(grep -v '^- \|^poppy: \|: warning: \|^\s*$$' $$log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
        echo "PASS  $$seconds s  $$name"; \
    else \
        echo "FAIL  $$seconds s  $$name (exit $$status, see $$log)"; failed=1; \
    fi; \
done < <($(SIM_LIST)); \
exit $$failed
endef

.PHONY: sim sim-four-state regress

# Verilator, one build per lane count
$(SIM_DIR)/lanes%/Vteesta_fpf_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)/lanes$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module teesta_fpf_tb \
	    +define+FPF_LANES=$* --build-jobs $(SIM_JOBS) -Mdir $(SIM_DIR)/lanes$* \
	    $(SIM_RTL) $(SIM_BENCH) -v $(SIM_CELLS) > $(SIM_DIR)/lanes$*/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/lanes$*/build.log; exit 1; }

sim: SHELL := /bin/bash
sim: $(SIM_DIR)/lanes$(SIM_LANES)/Vteesta_fpf_tb
	@$(call SIM_EACH,$(SIM_DIR)/lanes$(SIM_LANES),$< $$args +period_ns=$(SIM_PERIOD))

regress: SHELL := /bin/bash
regress: $(SIM_DIR)/lanes1/Vteesta_fpf_tb $(SIM_DIR)/lanes2/Vteesta_fpf_tb $(SIM_DIR)/lanes3/Vteesta_fpf_tb
	@failed=0; for lanes in 1 2 3; do \
	    echo "LANES $$lanes"; \
	    ( $(call SIM_EACH,$(SIM_DIR)/lanes$$lanes,$(SIM_DIR)/lanes$$lanes/Vteesta_fpf_tb $$args +period_ns=$(SIM_PERIOD)) ) \
	        || failed=1; \
	done; exit $$failed

# Poppy compiles and runs in one step. A run with a random start in Verilator
# gets the same in Poppy as a two-state design with random initial values.
SIM_POPPY = poppy sim $(SIM_RTL) $(SIM_BENCH) -v $(SIM_CELLS) --top teesta_fpf_tb \
            +define+FPF_LANES=$(SIM_LANES) --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) \
            --cache $(SIM_DIR)/poppy/cache

sim-four-state: SHELL := /bin/bash
sim-four-state:
	mkdir -p $(SIM_DIR)/poppy
	@$(call SIM_EACH,$(SIM_DIR)/poppy,\
	    random=$$(echo "$$args" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
	    start_state=$$(echo "$$args" | grep -q 'verilator+rand+reset+2' \
	        && echo "--two-state=random:$$random --two-state-module teesta_fpf"); \
	    $(SIM_POPPY) $$start_state $$(echo "$$args" | sed 's/+verilator+[^ ]*//g') +period_ns=$(SIM_PERIOD))

.DEFAULT_GOAL := $(SIM_GOAL)
