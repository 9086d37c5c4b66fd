# Project checks of 1.6 on its own layout: floorplan and pins, spare cells, clock-tree slew

PORTRAIT_SPARES := spare_*
PORTRAIT_FINAL := $(PORTRAIT_FLOW)/8_eco
PORTRAIT_LEF := $(PORTRAIT_VIEWS)/teesta_fpf.lef

.PHONY: portrait-check-floorplan portrait-check-floorplan-fails portrait-check-spares portrait-check-spares-fails \
        portrait-check-clock-slew portrait-check-clock-slew-fails

# Floorplan and pins
# The pins are read from the abstract that the SoC takes, the rest from the
# final layout and the synthesis netlist.
portrait_floorplan = DEF=$(PORTRAIT_FINAL).def NETLIST=$(PORTRAIT_SYNTH)/teesta_fpf.v LEF=$(1) \
    SPARES='$(PORTRAIT_SPARES)' openroad -no_splash -exit scripts/check_floorplan_portrait.tcl

portrait-check-floorplan: $(PORTRAIT_FINAL).odb $(PORTRAIT_LEF) $(call stamp,scripts/check_floorplan_portrait.tcl)
	mkdir -p $(PORTRAIT_CHECKS)
	$(call portrait_floorplan,$(PORTRAIT_LEF)) > $(PORTRAIT_CHECKS)/floorplan.out 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|note|FLOORPLAN)' $(PORTRAIT_CHECKS)/floorplan.out; \
	    test $$status = 0 && grep -q '^FLOORPLAN CHECK PASSED' $(PORTRAIT_CHECKS)/floorplan.out

# Two copies of the abstract must fail: one with s_axis_tdata[0] and [1]
# swapped on the north edge (order), and one with m_axis_tvalid moved from
# the south edge to the north edge (side).
PORTRAIT_FLOORPLAN_BAD := $(PORTRAIT_CHECKS)/floorplan_bad

portrait-check-floorplan-fails: $(PORTRAIT_FINAL).odb $(PORTRAIT_LEF)
	rm -rf $(PORTRAIT_FLOORPLAN_BAD) && mkdir -p $(PORTRAIT_FLOORPLAN_BAD)
	sed -e 's/ s_axis_tdata\[0\]$$/ SWAPPED/' -e 's/ s_axis_tdata\[1\]$$/ s_axis_tdata[0]/' -e 's/ SWAPPED$$/ s_axis_tdata[1]/' \
	    $(PORTRAIT_LEF) > $(PORTRAIT_FLOORPLAN_BAD)/swapped.lef
	test $$(diff $(PORTRAIT_LEF) $(PORTRAIT_FLOORPLAN_BAD)/swapped.lef | grep -c '^>') = 4
	awk '$$1 == "SIZE" { height = $$4 } $$1 == "PIN" { moving = ($$2 == "m_axis_tvalid") } \
	    moving && $$1 == "RECT" { $$3 = height - 0.084; $$5 = height; moving = 0 } { print }' \
	    $(PORTRAIT_LEF) > $(PORTRAIT_FLOORPLAN_BAD)/moved.lef
	test $$(diff $(PORTRAIT_LEF) $(PORTRAIT_FLOORPLAN_BAD)/moved.lef | grep -c '^>') = 1
	! $(call portrait_floorplan,$(PORTRAIT_FLOORPLAN_BAD)/swapped.lef) > $(PORTRAIT_FLOORPLAN_BAD)/swapped.out 2>&1
	grep -E '^(FAIL|FLOORPLAN)' $(PORTRAIT_FLOORPLAN_BAD)/swapped.out
	grep -q '^FAIL: north edge: .*, first difference at place [0-9]*: s_axis_tdata\[[01]\] where s_axis_tdata\[[01]\] stands' \
	    $(PORTRAIT_FLOORPLAN_BAD)/swapped.out
	grep -q '^FLOORPLAN CHECK FAILED: 1$$' $(PORTRAIT_FLOORPLAN_BAD)/swapped.out
	! $(call portrait_floorplan,$(PORTRAIT_FLOORPLAN_BAD)/moved.lef) > $(PORTRAIT_FLOORPLAN_BAD)/moved.out 2>&1
	grep -E '^(FAIL|FLOORPLAN)' $(PORTRAIT_FLOORPLAN_BAD)/moved.out
	grep -qF 'FAIL: 1 signal pins off their edge: m_axis_tvalid on north, south wanted' $(PORTRAIT_FLOORPLAN_BAD)/moved.out

# Spare cells
# Every spare flop hangs behind the spare gate of clk or hclk, never on an
# ungated clock.
portrait_spares = DEF=$(1) NETLIST=$(PORTRAIT_FINAL).v SCAN_CHAINS=$(PORTRAIT_FLOW)/scan_chains.txt \
    SPARE_SETTINGS=portrait/flow/settings_spares.tcl SPARE_GATES='clk hclk' \
    openroad -no_splash -exit scripts/check_spares.tcl

portrait-check-spares: $(PORTRAIT_FINAL).odb $(KIT)/approved_cells.txt $(call stamp,scripts/check_spares.tcl)
	$(call portrait_spares,$(PORTRAIT_FINAL).def)

# A copy of the final layout whose first spare flop on the clk gate's tree
# takes the clk port's net instead must fail on that flop alone.
portrait-check-spares-fails: $(PORTRAIT_FINAL).odb $(KIT)/approved_cells.txt
	mkdir -p $(PORTRAIT_CHECKS)
	flop=$$(awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && /^    - / { net = $$2 } \
	    nets && net ~ /^(clknet_.*_)?spare_gate_clk_gclk$$/ && match($$0, /\( spare_c[0-9]+_[0-9]+_sdfh_[0-9]+ CLK \)/) \
	    { print substr($$0, RSTART + 2, RLENGTH - 8); exit }' $(PORTRAIT_FINAL).def); \
	test -n "$$flop" || { echo "no spare flop on the clk gate's tree"; exit 1; }; \
	sed -e "s/ ( $$flop CLK )//" -e "s/^    - clk ( PIN clk )/& ( $$flop CLK )/" \
	    $(PORTRAIT_FINAL).def > $(PORTRAIT_CHECKS)/spares_bad.def; \
	grep -q "^    - clk ( PIN clk ) ( $$flop CLK )" $(PORTRAIT_CHECKS)/spares_bad.def || exit 1; \
	test $$(grep -c "( $$flop CLK )" $(PORTRAIT_CHECKS)/spares_bad.def) = 1 || exit 1; \
	! $(call portrait_spares,$(PORTRAIT_CHECKS)/spares_bad.def) > $(PORTRAIT_CHECKS)/spares_bad.out 2>&1 || exit 1; \
	grep -E '^(pass|FAIL|SPARE)' $(PORTRAIT_CHECKS)/spares_bad.out; \
	grep -q "SPARE CHECK FAILED: 1$$" $(PORTRAIT_CHECKS)/spares_bad.out && \
	grep -qF "FAIL: 1 spare clock pins off the spare gates of clk,hclk: $$flop/CLK on the ungated clk" \
	    $(PORTRAIT_CHECKS)/spares_bad.out

# Clock-tree slew
# Every pin of the clk and hclk trees, spare trees included, at both corners
# and in both modes, on sign-off's extraction by default. The limit is 10% of
# the 740.7 ps core clock period, for both clocks.
CLOCK_SLEW_LIMIT ?= 74
CLOCK_SLEW_PARASITICS ?= signoff
PORTRAIT_SIGNOFF := build/signoff/teesta_fpf_$(PORTRAIT_RELEASE)
ifeq ($(CLOCK_SLEW_PARASITICS),signoff)
CLOCK_SLEW_SPEF_SLOW ?= $(PORTRAIT_SIGNOFF)/parasitics/SS.spef
CLOCK_SLEW_SPEF_FAST ?= $(PORTRAIT_SIGNOFF)/parasitics/FF.spef
else
CLOCK_SLEW_SPEF_SLOW ?= $(PORTRAIT_FINAL).spef
CLOCK_SLEW_SPEF_FAST ?= $(PORTRAIT_FINAL).spef
endif
CLOCK_SLEW_OUT = $(PORTRAIT_CHECKS)/clock_slew/$(CLOCK_SLEW_PARASITICS)
CLOCK_SLEW_SESSIONS := slow_func slow_shift fast_func fast_shift

# One session, its name and limit as the arguments, logged beside the others
clock_slew_session = corner=$${1%_*}; mode=$${1\#*_}; \
    case $$corner in slow) spef=$(CLOCK_SLEW_SPEF_SLOW) ;; *) spef=$(CLOCK_SLEW_SPEF_FAST) ;; esac; \
    FLOW_BUILD=$(PORTRAIT_FLOW) CORNER=$$corner MODE=$$mode SPEF=$$spef SLEW_LIMIT=$$2 \
        $(LAYOUT_RUN) scripts/clock_slew.tcl > $$3/$$1.log 2>&1

portrait-check-clock-slew: $(PORTRAIT_FINAL).odb $(call stamp,scripts/clock_slew.tcl)
	if [ "$(CLOCK_SLEW_PARASITICS)" = signoff ]; then \
	    test -s $(CLOCK_SLEW_SPEF_SLOW) && test $(CLOCK_SLEW_SPEF_SLOW) -nt $(PORTRAIT_FINAL).odb \
	    && test -s $(CLOCK_SLEW_SPEF_FAST) && test $(CLOCK_SLEW_SPEF_FAST) -nt $(PORTRAIT_FINAL).odb \
	    || signoff run signoff/teesta_fpf_$(PORTRAIT_RELEASE).toml --only parasitics --out $(PORTRAIT_SIGNOFF); \
	fi
	@for file in $(CLOCK_SLEW_SPEF_SLOW) $(CLOCK_SLEW_SPEF_FAST); do \
	    test -s $$file || { echo "portrait-check-clock-slew: $$file is missing"; exit 1; }; \
	done
	rm -rf $(CLOCK_SLEW_OUT) && mkdir -p $(CLOCK_SLEW_OUT)
	@pids=""; \
	for session in $(CLOCK_SLEW_SESSIONS); do \
	    sh -c '$(clock_slew_session)' clock_slew $$session $(CLOCK_SLEW_LIMIT) $(CLOCK_SLEW_OUT) & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for session in $(CLOCK_SLEW_SESSIONS); do \
	    grep -E '^(clock slew|pass|FAIL)' $(CLOCK_SLEW_OUT)/$$session.log; \
	    grep -q '^CLOCK SLEW CHECK PASSED' $(CLOCK_SLEW_OUT)/$$session.log \
	        || { echo "--- $$session"; tail -3 $(CLOCK_SLEW_OUT)/$$session.log; failed=1; }; \
	done; \
	if [ $$failed = 1 ]; then echo "CLOCK SLEW FAILED"; exit 1; fi; \
	echo "CLOCK SLEW PASSED: $(words $(CLOCK_SLEW_SESSIONS)) sessions, every tree pin within $(CLOCK_SLEW_LIMIT) ps"

# The slow functional session with its limit 0.1 ps under that session's
# worst slew must fail on the worst pin.
portrait-check-clock-slew-fails: $(PORTRAIT_FINAL).odb
	test -s $(CLOCK_SLEW_SPEF_SLOW)
	rm -rf $(CLOCK_SLEW_OUT)_bad && mkdir -p $(CLOCK_SLEW_OUT)_bad
	sh -c '$(clock_slew_session)' clock_slew slow_func $(CLOCK_SLEW_LIMIT) $(CLOCK_SLEW_OUT)_bad
	grep -q '^CLOCK SLEW CHECK PASSED' $(CLOCK_SLEW_OUT)_bad/slow_func.log
	worst=$$(sed -n 's/^pass: slow func [a-z]*: worst clock slew \([0-9.]*\) ps at \([^ ]*\) .*/\1 \2/p' \
	    $(CLOCK_SLEW_OUT)_bad/slow_func.log | sort -g -r | head -1); \
	test -n "$$worst" || exit 1; \
	set -- $$worst; limit=$$(awk -v worst=$$1 'BEGIN { printf "%.1f", worst - 0.1 }'); \
	echo "worst $$1 ps at $$2, limit $$limit ps"; \
	mv $(CLOCK_SLEW_OUT)_bad/slow_func.log $(CLOCK_SLEW_OUT)_bad/slow_func_pass.log; \
	! sh -c '$(clock_slew_session)' clock_slew slow_func $$limit $(CLOCK_SLEW_OUT)_bad || exit 1; \
	grep -E '^(FAIL|CLOCK)' $(CLOCK_SLEW_OUT)_bad/slow_func.log; \
	grep -q '^CLOCK SLEW CHECK FAILED: 1$$' $(CLOCK_SLEW_OUT)_bad/slow_func.log && \
	grep -qF "worst clock slew $$1 ps at $$2 " $(CLOCK_SLEW_OUT)_bad/slow_func.log && \
	grep '^FAIL: slow func ' $(CLOCK_SLEW_OUT)_bad/slow_func.log | grep -F "pins over $$limit ps: " | grep -qF "$$2 $$1"
