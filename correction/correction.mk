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
# settings, whose layout scripts add the outline of 1.6. The change-stage test
# belongs to the 1.6 layout, whose net names its list holds, and is not
# repeated here.
CORRECTION_SETTINGS = PORTRAIT=$(CORRECTION) PORTRAIT_DESIGN=correction/design.json PORTRAIT_RELEASE=1_7 \
                      PORTRAIT_VERSION=1.7 PORTRAIT_REVISION=0107 PORTRAIT_OLD_REVISION=0106 \
                      PORTRAIT_RTL_PATCHES='$(CORRECTION_RTL_PATCHES)' PORTRAIT_TB_PATCHES='$(CORRECTION_TB_PATCHES)' \
                      PORTRAIT_FLOW_OVERLAYS='portrait/flow correction/flow' PORTRAIT_CHANGE_CHECKS= \
                      PORTRAIT_CHANGE_FAILS=

correction-%: FORCE
	$(MAKE) --no-print-directory portrait-$* $(CORRECTION_SETTINGS)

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
