# Metal-only changes of release 1.6
# The 1.5 change stage and synthesis-netlist script, extended to the spare
# flops and spare clock gates of the 1.6 layout, and a test list that adds a
# register on hclk, applied to a copy of the 1.6 final database.

PORTRAIT_CHANGE_SCRIPTS := $(PORTRAIT)/change_scripts
PORTRAIT_CHANGE_NEW_SCRIPTS := $(shell find portrait/change -name '*.tcl')
PORTRAIT_CHANGE_HOOKS := $(wildcard tools/hooks/change/*.tcl)
PORTRAIT_CHANGE_LIST := tests/cases/portrait_change/change_list.txt
PORTRAIT_CHANGE := $(PORTRAIT)/change_test
PORTRAIT_CHANGE_TIED := $(PORTRAIT)/change_tied
$(foreach file,$(PORTRAIT_CHANGE_NEW_SCRIPTS) $(PORTRAIT_CHANGE_HOOKS) portrait/synth_netlist.py $(PORTRAIT_CHANGE_LIST), \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

.PHONY: portrait-change-test portrait-change-layout-check portrait-change-layout-check-fails portrait-change-equiv \
        portrait-change-equiv-fails portrait-change-list-fails

# Layout scripts: 1.6's with the change stage and its settings
$(PORTRAIT_CHANGE_SCRIPTS)/scripts.done: $(PORTRAIT_SCRIPTS)/scripts.done \
                                        $(call stamp,$(PORTRAIT_CHANGE_NEW_SCRIPTS) $(PORTRAIT_CHANGE_HOOKS))
	rm -rf $(PORTRAIT_CHANGE_SCRIPTS) && mkdir -p $(PORTRAIT_CHANGE_SCRIPTS)
	cp -r $(PORTRAIT_SCRIPTS)/. $(PORTRAIT_CHANGE_SCRIPTS)/
	rm $(PORTRAIT_CHANGE_SCRIPTS)/scripts.done
	cp -r portrait/change/. $(PORTRAIT_CHANGE_SCRIPTS)/
	touch $@

# The 1.6 final layout and synthesis netlist are read, never made here: their
# own rules would redo the whole layout. A content stamp, rewritten only when
# the database changes, stands in for the database as a prerequisite.
PORTRAIT_CHANGE_START := $(PORTRAIT_FLOW)/8_eco.odb
PORTRAIT_CHANGE_STAMP := $(PORTRAIT)/change_start.sha

$(PORTRAIT_CHANGE_STAMP): FORCE
	test -s $(PORTRAIT_CHANGE_START) && test -s $(PORTRAIT_FLOW)/scan_chains.txt
	scripts/stamp $(PORTRAIT_CHANGE_START) $@

FORCE:

# The change stage: $(1) is the change list, $(2) the layout folder, whose
# synthesis and check folders stay
define portrait_change
rm -rf $(2)/reports $(2)/8_eco.* && mkdir -p $(2)/logs
cp $(PORTRAIT_FLOW)/scan_chains.txt $(2)/
START_DB=$(PORTRAIT_CHANGE_START) CHANGE_LIST=$(1) FLOW_BUILD=$(2) \
    $(LAYOUT_RUN) $(PORTRAIT_CHANGE_SCRIPTS)/change.tcl > $(2)/logs/change.log 2>&1 \
    || { tail -30 $(2)/logs/change.log; exit 1; }
! grep -w FAIL $(2)/reports/8_eco/checks.txt
endef

# Synthesis netlist of a list: 1.6's with the list's function; $(1) is the list, $(2) the netlist
portrait_change_synth = test -s $(PORTRAIT_SYNTH)/teesta_fpf.v && mkdir -p $(dir $(2)) \
                        && python3 portrait/synth_netlist.py --netlist $(PORTRAIT_SYNTH)/teesta_fpf.v --changes $(1) --out $(2)

# Layout netlist of a changed layout folder
portrait_change_netlist = mkdir -p $(1)/checks/netlist && DEF=$(1)/8_eco.def NETLIST=$(1)/checks/netlist/8_eco.v \
                          $(LAYOUT_RUN) scripts/layout_netlist.tcl > $(1)/checks/netlist/8_eco.log 2>&1 \
                          || { tail -20 $(1)/checks/netlist/8_eco.log; exit 1; }

# Test layout
$(PORTRAIT_CHANGE)/8_eco.odb: $(PORTRAIT_CHANGE_STAMP) $(PORTRAIT_CHANGE_SCRIPTS)/scripts.done \
                              $(call stamp,$(PORTRAIT_CHANGE_LIST))
	$(call portrait_change,$(PORTRAIT_CHANGE_LIST),$(PORTRAIT_CHANGE))

$(PORTRAIT_CHANGE)/8_eco.gds: $(PORTRAIT_CHANGE)/8_eco.odb $(call stamp,flow/stream_gds.py)
	mkdir -p $(FLOW)/logs
	$(call stream_gds,$(PORTRAIT_CHANGE)/8_eco.def,$@)

$(PORTRAIT_CHANGE)/checks/netlist/8_eco.v: $(PORTRAIT_CHANGE)/8_eco.odb $(call stamp,scripts/layout_netlist.tcl)
	$(call portrait_change_netlist,$(PORTRAIT_CHANGE))

$(PORTRAIT_CHANGE)/synth/teesta_fpf.v: $(PORTRAIT_CHANGE_STAMP) $(call stamp,$(PORTRAIT_CHANGE_LIST) portrait/synth_netlist.py)
	$(call portrait_change_synth,$(PORTRAIT_CHANGE_LIST),$@)

portrait-change-test: $(PORTRAIT_CHANGE)/8_eco.gds $(PORTRAIT_CHANGE)/checks/netlist/8_eco.v \
                      $(PORTRAIT_CHANGE)/synth/teesta_fpf.v
	@grep '^Metal change' $(PORTRAIT_CHANGE)/logs/change.log
	@cat $(PORTRAIT_CHANGE)/reports/8_eco/checks.txt

# Shorts and opens: the router's checker and the wire trace on the database
# (routing), and the trace of the GDS against it (lvs). Slack and clocks time
# the opened spare branch, which the closed gate keeps out of 1.6's own
# timing. Only their PASS lines pass, since a check that cannot run prints
# none.
PORTRAIT_CHANGE_SIGNOFF := build/signoff/portrait_change
portrait-change-layout-check: $(PORTRAIT_CHANGE)/8_eco.gds
	signoff run signoff/teesta_fpf_1_6_change.toml -j $(CHECK_THREADS) --only routing,lvs,parasitics,slack,clocks \
	    --out $(PORTRAIT_CHANGE_SIGNOFF) > $(PORTRAIT_CHANGE)/signoff.log 2>&1; \
	    grep -E '^(PASS|FAIL|N/A|ERROR|SIGNOFF)' $(PORTRAIT_CHANGE)/signoff.log
	! grep -qE '^(FAIL|ERROR)' $(PORTRAIT_CHANGE)/signoff.log
	for check in routing lvs slack clocks; do grep -qE "^PASS +$$check " $(PORTRAIT_CHANGE)/signoff.log || exit 1; done

# A copy of the test layout whose probe flop lists its D pin on the cluster's
# tie net, with every wire as routed, must fail both on that pin.
PORTRAIT_CHANGE_SHORT := $(PORTRAIT)/change_short
portrait-change-layout-check-fails: $(PORTRAIT_CHANGE)/8_eco.odb
	rm -rf $(PORTRAIT_CHANGE_SHORT) && mkdir -p $(PORTRAIT_CHANGE_SHORT)
	sed -e 's/ ( spare_c03_02_sdfh_1 D )//' -e 's/^\( *- spare_c03_02_tie_low\) /\1 ( spare_c03_02_sdfh_1 D ) /' \
	    $(PORTRAIT_CHANGE)/8_eco.def > $(PORTRAIT_CHANGE_SHORT)/8_eco.def
	test $$(diff $(PORTRAIT_CHANGE)/8_eco.def $(PORTRAIT_CHANGE_SHORT)/8_eco.def | grep -c '^[<>]') = 4
	$(call stream_gds,$(PORTRAIT_CHANGE_SHORT)/8_eco.def,$(PORTRAIT_CHANGE_SHORT)/8_eco.gds)
	! signoff run signoff/teesta_fpf_1_6_change.toml -j $(CHECK_THREADS) --only routing,lvs -D layout=$(PORTRAIT_CHANGE_SHORT) \
	    --out $(PORTRAIT_CHANGE_SIGNOFF)_short > $(PORTRAIT_CHANGE_SHORT)/signoff.log 2>&1
	grep -E '^(PASS|FAIL|N/A|ERROR|SIGNOFF)' $(PORTRAIT_CHANGE_SHORT)/signoff.log
	grep -qE '^FAIL +routing ' $(PORTRAIT_CHANGE_SHORT)/signoff.log
	grep -qE '^FAIL +lvs ' $(PORTRAIT_CHANGE_SHORT)/signoff.log
	@echo "both layout checks refuse the copy with the misplaced pin"

# The test layout against the synthesis netlist of its list, register by
# register. The new flop is paired by name and compared, with the spare gate
# taken as its load enable.
portrait-change-equiv: $(PORTRAIT_CHANGE)/checks/netlist/8_eco.v $(PORTRAIT_CHANGE)/synth/teesta_fpf.v
	$(CHECK_EQUIV) --golden $(PORTRAIT_CHANGE)/synth/teesta_fpf.v --netlist $< --work $(PORTRAIT_CHANGE)/checks/equiv \
	    --lanes $(LANES) --design $(PORTRAIT_DESIGN) --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET)

# The same list with the spare gate's enable left on its tie net: the flop
# never loads in that layout, so the proof must end with a difference. The
# list's function is unchanged, so its synthesis netlist must be the test's.
portrait-change-equiv-fails: $(PORTRAIT_CHANGE_STAMP) $(PORTRAIT_CHANGE_SCRIPTS)/scripts.done \
                             $(PORTRAIT_CHANGE)/synth/teesta_fpf.v
	rm -rf $(PORTRAIT_CHANGE_TIED) && mkdir -p $(PORTRAIT_CHANGE_TIED)
	sed '/^gate [a-z_]* spare_gate_hclk /d' $(PORTRAIT_CHANGE_LIST) > $(PORTRAIT_CHANGE_TIED)/change_list.txt
	test $$(diff $(PORTRAIT_CHANGE_LIST) $(PORTRAIT_CHANGE_TIED)/change_list.txt | grep -c '^[<>]') = 1
	$(call portrait_change,$(PORTRAIT_CHANGE_TIED)/change_list.txt,$(PORTRAIT_CHANGE_TIED))
	grep 'stays closed' $(PORTRAIT_CHANGE_TIED)/logs/change.log
	$(call portrait_change_synth,$(PORTRAIT_CHANGE_TIED)/change_list.txt,$(PORTRAIT_CHANGE_TIED)/synth/teesta_fpf.v)
	tail -n +2 $(PORTRAIT_CHANGE)/synth/teesta_fpf.v > $(PORTRAIT_CHANGE_TIED)/synth/test_body.v
	tail -n +2 $(PORTRAIT_CHANGE_TIED)/synth/teesta_fpf.v | cmp - $(PORTRAIT_CHANGE_TIED)/synth/test_body.v
	$(call portrait_change_netlist,$(PORTRAIT_CHANGE_TIED))
	! $(CHECK_EQUIV) --golden $(PORTRAIT_CHANGE_TIED)/synth/teesta_fpf.v \
	    --netlist $(PORTRAIT_CHANGE_TIED)/checks/netlist/8_eco.v --work $(PORTRAIT_CHANGE_TIED)/checks/equiv \
	    --lanes $(LANES) --design $(PORTRAIT_DESIGN) --threads $(CHECK_THREADS) --budget 600
	grep -q '^layouts exit 1 ' $(PORTRAIT_CHANGE_TIED)/checks/equiv/summary.txt
	@echo "the proof refuses the layout whose spare gate stays tied"

# Lists that the stage or the netlist script must refuse: a spare flop's
# clock pin listed, and a register with no gate line of its name
PORTRAIT_CHANGE_BAD := $(PORTRAIT)/change_bad
portrait-change-list-fails: $(PORTRAIT_CHANGE_STAMP) $(PORTRAIT_CHANGE_SCRIPTS)/scripts.done
	rm -rf $(PORTRAIT_CHANGE_BAD) && mkdir -p $(PORTRAIT_CHANGE_BAD)/clock/logs
	sed 's/^\(gate probe .*\) QN=/\1 CLK=metal_probe_clock QN=/' $(PORTRAIT_CHANGE_LIST) > $(PORTRAIT_CHANGE_BAD)/clock.txt
	! cmp -s $(PORTRAIT_CHANGE_LIST) $(PORTRAIT_CHANGE_BAD)/clock.txt
	! START_DB=$(PORTRAIT_CHANGE_START) CHANGE_LIST=$(PORTRAIT_CHANGE_BAD)/clock.txt FLOW_BUILD=$(PORTRAIT_CHANGE_BAD)/clock \
	    $(LAYOUT_RUN) $(PORTRAIT_CHANGE_SCRIPTS)/change.tcl > $(PORTRAIT_CHANGE_BAD)/clock/logs/change.log 2>&1
	grep 'CLK keeps its net' $(PORTRAIT_CHANGE_BAD)/clock/logs/change.log
	sed 's/^gate probe /gate probe_flop /' $(PORTRAIT_CHANGE_LIST) > $(PORTRAIT_CHANGE_BAD)/unnamed.txt
	! { $(call portrait_change_synth,$(PORTRAIT_CHANGE_BAD)/unnamed.txt,$(PORTRAIT_CHANGE_BAD)/synth/teesta_fpf.v); } \
	    > $(PORTRAIT_CHANGE_BAD)/unnamed.out 2>&1
	grep 'register probe needs one gate line' $(PORTRAIT_CHANGE_BAD)/unnamed.out
	@echo "both bad lists are refused"
