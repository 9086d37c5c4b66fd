# Failing case of the 1.6 bench

.PHONY: portrait-revision-fails

# A copy of the 1.6 RTL whose REVISION still reads 0x105 must fail the bench
# on the REVISION read. The bench files stay those of the patched sources.
PORTRAIT_BAD = $(PORTRAIT)/revision_bad

portrait-revision-fails: portrait-sources
	rm -rf $(PORTRAIT_BAD) && mkdir -p $(PORTRAIT_BAD)
	cp -r $(PORTRAIT_SRC)/rtl $(PORTRAIT_BAD)/
	sed -i "s/REVISION_VALUE = 32'h0000_$(PORTRAIT_REVISION);/REVISION_VALUE = 32'h0000_$(PORTRAIT_OLD_REVISION);/" $(PORTRAIT_BAD)/rtl/fpf_regs.v
	grep -q "REVISION_VALUE = 32'h0000_$(PORTRAIT_OLD_REVISION);" $(PORTRAIT_BAD)/rtl/fpf_regs.v
	sed 's#$(PORTRAIT_SRC)/rtl#$(PORTRAIT_BAD)/rtl#' $(PORTRAIT_DESIGN) > $(PORTRAIT_BAD)/design.json
	grep -q '$(PORTRAIT_BAD)/rtl/fpf_regs.v' $(PORTRAIT_BAD)/design.json
	! $(MAKE) --no-print-directory sim SIM_DESIGN=$(PORTRAIT_BAD)/design.json SIM_DIR=$(PORTRAIT_BAD)/sim \
	    > $(PORTRAIT_BAD)/sim.out 2>&1
	grep -E '^(PASS|FAIL)' $(PORTRAIT_BAD)/sim.out
	grep -q "ERROR read of 0x024 gives 0000$(PORTRAIT_OLD_REVISION), expected 0000$(PORTRAIT_REVISION)" $(PORTRAIT_BAD)/sim/lanes1/test=registers,seed=7.log
