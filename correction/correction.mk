# Release 1.7: the 1.6 portrait derivative with two RTL corrections
# The 1.6 RTL with correction/rtl.patch (padding of a short frame from the
# first cycle of a held start of frame, the event word without reset,
# REVISION 0x107), synthesised and laid out anew by the 1.6 rules and scripts,
# on the outline and pins of 1.6. The released RTL, patches and scripts stay
# as they are.

CORRECTION := build/correction
CORRECTION_RTL_PATCHES := $(PORTRAIT_RTL_PATCHES) correction/rtl.patch
CORRECTION_TB_PATCHES := $(PORTRAIT_TB_PATCHES) correction/tb.patch
$(foreach file,correction/rtl.patch correction/tb.patch correction/design.json, \
    $(shell scripts/stamp $(file) $(call stamp,$(file))))

# Each correction-NAME target is the 1.6 rule portrait-NAME run with the 1.7
# settings, whose layout scripts add the outline of 1.6 and the layout
# constraints of 1.7 (correction/flow.sdc). The change-stage test
# belongs to the 1.6 layout, whose net names its list holds, and is not
# repeated here.
CORRECTION_SETTINGS = PORTRAIT=$(CORRECTION) PORTRAIT_DESIGN=correction/design.json PORTRAIT_RELEASE=1_7 \
                      PORTRAIT_VERSION=1.7 PORTRAIT_REVISION=0107 PORTRAIT_OLD_REVISION=0106 \
                      PORTRAIT_RTL_PATCHES='$(CORRECTION_RTL_PATCHES)' PORTRAIT_TB_PATCHES='$(CORRECTION_TB_PATCHES)' \
                      PORTRAIT_FLOW_OVERLAYS='portrait/flow correction/flow' \
                      PORTRAIT_FLOW_PATCHES='portrait/flow.patch correction/flow.patch' \
                      PORTRAIT_LAYOUT_SDC='recovery/flow.sdc correction/flow.sdc' \
                      PORTRAIT_RELEASE_CHECKS=correction-check-interface \
                      PORTRAIT_RELEASE_FAILS=correction-check-interface-fails

correction-%: FORCE
	$(MAKE) --no-print-directory portrait-$* $(CORRECTION_SETTINGS)

# The interface as the SoC, balanced to 1.6, sees it: each port class's worst
# slack corrected by its clock's mean shift from 1.6 must stay within its
# budget. Both closure reports are on sign-off's own extraction.
CORRECTION_REFERENCE := build/portrait/checks/closure/signoff
CORRECTION_CLOSURE := $(CORRECTION)/checks/closure/signoff

.PHONY: correction-signoff correction-check-interface correction-check-interface-fails

correction-check-interface: $(call stamp,scripts/interface_check.py)
	@test -s $(CORRECTION_REFERENCE)/paths_fast_func.tsv \
	    || { echo "no 1.6 closure report in $(CORRECTION_REFERENCE) (make portrait-closure-report)"; exit 1; }
	@test -s $(CORRECTION_CLOSURE)/paths_fast_func.tsv && test $(CORRECTION_CLOSURE)/paths_fast_func.tsv -nt $(CORRECTION)/flow/8_eco.odb \
	    || { echo "no 1.7 closure report of the final layout in $(CORRECTION_CLOSURE) (make correction-closure-report)"; exit 1; }
	python3 scripts/interface_check.py --budget-only --reference $(CORRECTION_REFERENCE) --candidate $(CORRECTION_CLOSURE)

# A copy of the 1.7 report whose register-to-output hold at FF is 1 ps must
# fail on it, since the clock in 1.7 runs earlier than in 1.6.
correction-check-interface-fails:
	rm -rf $(CORRECTION)/checks/interface_bad && cp -r $(CORRECTION_CLOSURE) $(CORRECTION)/checks/interface_bad
	awk -F'\t' -v OFS='\t' '$$1 == "reg_out" && $$2 == 1 { $$3 = 1.0 } { print }' \
	    $(CORRECTION_CLOSURE)/paths_fast_func.tsv > $(CORRECTION)/checks/interface_bad/paths_fast_func.tsv
	! python3 scripts/interface_check.py --budget-only --reference $(CORRECTION_REFERENCE) \
	    --candidate $(CORRECTION)/checks/interface_bad > $(CORRECTION)/checks/interface_bad.out
	cat $(CORRECTION)/checks/interface_bad.out
	grep -q '^FAIL: reg_out hold corrected to -' $(CORRECTION)/checks/interface_bad.out

# The whole sign-off of 1.7 with its own checks, after the 1.6 closure report
# that the interface check reads
correction-signoff:
	$(MAKE) --no-print-directory portrait-closure-report
	$(MAKE) --no-print-directory portrait-signoff $(CORRECTION_SETTINGS)

# Sign-off of 1.7 whole with its own checks, and the lock and the rebuilt
# views of 1.0 to 1.6, which take seconds. The older releases' whole
# sign-offs are make signoff-older.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory correction-signoff || status=1; \
	$(MAKE) --no-print-directory views eco-views recovery-views power-views grade-views metal-views \
	    portrait-views || status=1; \
	for config in teesta_fpf teesta_fpf_eco teesta_fpf_1_2 teesta_fpf_1_3 teesta_fpf_1_4 teesta_fpf_1_5 \
	    teesta_fpf_1_6; do \
	    signoff run signoff/$$config.toml --only rebuilt,lock --out build/signoff/$${config}_rebuilt \
	        > build/signoff/$${config}_rebuilt.log 2>&1; \
	    echo "$$config rebuilt,lock: $$(tail -1 build/signoff/$${config}_rebuilt.log)"; \
	    tail -1 build/signoff/$${config}_rebuilt.log | grep -q '^SIGNOFF PARTIAL' \
	        && ! grep -q '^FAIL' build/signoff/$${config}_rebuilt.log || status=1; \
	done; \
	exit $$status

# Failing cases of the 1.7 bench
# The bench must fail on two copies of the 1.7 RTL at LANES 1, 2 and 3, each
# in one run alone: with the input stage taken back to 1.6 (b2b, the last
# beat before a cut frame), and with the event word cleared by the core reset
# again (crossings, the register port's assertion).
CORRECTION_BAD := $(CORRECTION)/bench_bad

.PHONY: correction-latency-fails correction-event-fails correction-check-fails

# $(1) is the copy's name, $(2) the run that must fail alone
define correction_bad_bench
sed 's#$(CORRECTION)/src/rtl#$(CORRECTION_BAD)/$(1)/rtl#' correction/design.json > $(CORRECTION_BAD)/$(1)/design.json
grep -q '$(CORRECTION_BAD)/$(1)/rtl/fpf_regs.v' $(CORRECTION_BAD)/$(1)/design.json
! $(MAKE) --no-print-directory regress SIM_DESIGN=$(CORRECTION_BAD)/$(1)/design.json SIM_DIR=$(CORRECTION_BAD)/$(1)/sim \
    > $(CORRECTION_BAD)/$(1)/sim.out 2>&1
grep -E '^(LANES|FAIL)' $(CORRECTION_BAD)/$(1)/sim.out
test $$(grep -c '^PASS' $(CORRECTION_BAD)/$(1)/sim.out) = 33
test $$(grep '^FAIL' $(CORRECTION_BAD)/$(1)/sim.out | grep -c ' test=$(2)[ ,]') = 3
endef

correction-latency-fails: correction-sources
	rm -rf $(CORRECTION_BAD)/latency && mkdir -p $(CORRECTION_BAD)/latency
	cp -r $(CORRECTION)/src/rtl $(CORRECTION_BAD)/latency/
	awk '/^diff --git/ { keep = ($$3 == "a/rtl/fpf_input.v") } keep' correction/rtl.patch \
	    > $(CORRECTION_BAD)/latency/input.patch
	patch -s -R -p1 -d $(CORRECTION_BAD)/latency < $(CORRECTION_BAD)/latency/input.patch
	grep -q 'wire short_frame = sof_waiting &&' $(CORRECTION_BAD)/latency/rtl/fpf_input.v
	$(call correction_bad_bench,latency,b2b)
	grep -q 'ERROR latency of pixel (.*) in frame .* is 33 cycles' $(CORRECTION_BAD)/latency/sim/lanes1/test=b2b.log
	for lanes in 2 3; do \
	    grep -q 'ERROR last beat of row .* before the cut of frame .*: latency .* cycles, .* in the whole frame' \
	        $(CORRECTION_BAD)/latency/sim/lanes$$lanes/test=b2b.log || exit 1; \
	done
	@echo "the b2b run fails at LANES 1, 2 and 3 on the 1.6 input stage, and every other run passes"

correction-event-fails: correction-sources
	rm -rf $(CORRECTION_BAD)/event && mkdir -p $(CORRECTION_BAD)/event
	cp -r $(CORRECTION)/src/rtl $(CORRECTION_BAD)/event/
	perl -0pi -e 's/( +)if \(event_send\)\n( +)event_hold <= event_count;/$$1if (reset_c_any)\n$$2event_hold <= 0;\n$$1else if (event_send)\n$$2event_hold <= event_count;/' \
	    $(CORRECTION_BAD)/event/rtl/fpf_regs.v
	test $$(grep -c 'event_hold <= 0;' $(CORRECTION_BAD)/event/rtl/fpf_regs.v) = 1
	$(call correction_bad_bench,event,crossings)
	for lanes in 1 2 3; do \
	    grep -q 'Assertion failed in teesta_fpf_tb.dut.u_regs' $(CORRECTION_BAD)/event/sim/lanes$$lanes/test=crossings,*.log \
	        || exit 1; \
	done
	@echo "the crossings run fails at LANES 1, 2 and 3 on the register port's assertion when the core reset clears the word"

# Every failing case of the project's 1.7 checks
correction-check-fails:
	@status=0; \
	$(MAKE) --no-print-directory portrait-check-fails $(CORRECTION_SETTINGS) || status=1; \
	for check in correction-latency-fails correction-event-fails; do \
	    $(MAKE) --no-print-directory $$check > $(CORRECTION)/checks/$$check.log 2>&1 && echo "$$check: failed as it must" \
	        || { echo "$$check: FAIL, see $(CORRECTION)/checks/$$check.log"; status=1; }; \
	done; \
	exit $$status
