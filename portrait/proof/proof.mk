# Proof of the 1.6 output FIFO level
# The proof runs on the top at one lane, on the RTL that portrait-sources
# builds, and must also fail on a copy with a credit more than the FIFO holds.

.PHONY: portrait-check-fifo portrait-check-fifo-fails

FIFO_PROOF := portrait/proof
FIFO_CHECK := $(PORTRAIT_CHECKS)/fifo
FIFO_FAILS := $(PORTRAIT_CHECKS)/fifo_fails
FIFO_RTL = $(notdir $(PORTRAIT_RTL))

# Model of the check on the RTL in $(1), built in $(2), with a copy of the
# output stage in which bit 5 of the level is 0 in the held-head candidate
# (mutant 94)
define fifo_model
	sed -e 's/^module fpf_output /module fpf_output_mutant /' \
	    -e "s/level_after_held = level + /level_after_held = {1'b0, level[4:0]} + /" \
	    $(1)/fpf_output.v > $(2)/fpf_output_mutant.v
	grep -q "^module fpf_output_mutant " $(2)/fpf_output_mutant.v
	grep -q "level_after_held = {1'b0, level\[4:0\]} + {5'd0, pack_valid};" $(2)/fpf_output_mutant.v
	yosys -q -l $(2)/prepare.log -p "read_slang -D FPF_LANES=1 $(FIFO_PROOF)/cells.v \
	    $(addprefix $(1)/,$(FIFO_RTL)) $(2)/fpf_output_mutant.v $(FIFO_PROOF)/fifo_level_check.sv \
	    --top fifo_level_check; script $(FIFO_PROOF)/prepare.ys; write_rtlil $(2)/prepared.il" > /dev/null
	python3 $(FIFO_PROOF)/clock_enables.py $(2)/prepared.il $(2)/model.il
	cp $(FIFO_PROOF)/fifo_level.sby $(2)/
endef

portrait-check-fifo: portrait-sources
	rm -rf $(FIFO_CHECK) && mkdir -p $(FIFO_CHECK)
	$(call fifo_model,$(PORTRAIT_SRC)/rtl,$(FIFO_CHECK))
	for task in prove mutant; do \
	    (cd $(FIFO_CHECK) && sby -f -d $$task fifo_level.sby $$task > $$task.log 2>&1) \
	        || { tail -20 $(FIFO_CHECK)/$$task.log; echo "FIFO PROOF FAILED in $$task"; exit 1; }; \
	    grep -E "summary: (engine|successful)|DONE" $(FIFO_CHECK)/$$task.log; \
	    grep -q "summary: successful proof by k-induction" $(FIFO_CHECK)/$$task.log || exit 1; \
	    grep -q "DONE (PASS, rc=0)" $(FIFO_CHECK)/$$task.log || exit 1; \
	done
	@echo "FIFO PROOF PASSED: level <= 27 in every reachable state of the $(PORTRAIT_VERSION) RTL, and mutant 94 equal to it"

# The copy has 29 credits for the 28 beats of the FIFO, so its level can reach
# 28. Its proof must end with a counterexample from reset.
portrait-check-fifo-fails: portrait-sources
	rm -rf $(FIFO_FAILS) && mkdir -p $(FIFO_FAILS)/rtl
	cp $(addprefix $(PORTRAIT_SRC)/rtl/,$(FIFO_RTL)) $(FIFO_FAILS)/rtl/
	sed -i 's/localparam CREDITS = 28;/localparam CREDITS = 29;/' $(FIFO_FAILS)/rtl/fpf_input.v
	grep -q "localparam CREDITS = 29;" $(FIFO_FAILS)/rtl/fpf_input.v
	$(call fifo_model,$(FIFO_FAILS)/rtl,$(FIFO_FAILS))
	! (cd $(FIFO_FAILS) && sby -f -d prove fifo_level.sby prove > prove.log 2>&1)
	grep "summary:" $(FIFO_FAILS)/prove.log | grep -E "failed assertion|counterexample|DONE"
	grep -q "summary: engine_0 (smtbmc z3) returned FAIL for basecase" $(FIFO_FAILS)/prove.log
	grep -q "summary:   failed assertion fifo_level_check.fifo_room " $(FIFO_FAILS)/prove.log
	grep -q "DONE (FAIL, rc=2)" $(FIFO_FAILS)/prove.log
	@echo "FIFO PROOF FAILED AS EXPECTED on 29 credits: counterexample from reset at fifo_room"
