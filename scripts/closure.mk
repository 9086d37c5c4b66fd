# Closure report of the final layout
# CLOSURE_PARASITICS=signoff reads sign-off's own extraction, which must be
# newer than the database; the default is the final stage's.
CLOSURE_PARASITICS ?= flow
CLOSURE_NAME ?= teesta_fpf
CLOSURE_SIGNOFF_SPEF := build/signoff/$(CLOSURE_NAME)/parasitics
ifeq ($(CLOSURE_PARASITICS),signoff)
CLOSURE_SPEF_SLOW ?= $(CLOSURE_SIGNOFF_SPEF)/SS.spef
CLOSURE_SPEF_TYPICAL ?= $(CLOSURE_SIGNOFF_SPEF)/TT.spef
CLOSURE_SPEF_FAST ?= $(CLOSURE_SIGNOFF_SPEF)/FF.spef
else
CLOSURE_SPEF_SLOW ?= $(FLOW)/8_eco.spef
CLOSURE_SPEF_TYPICAL ?= $(FLOW)/8_eco.spef
CLOSURE_SPEF_FAST ?= $(FLOW)/8_eco.spef
endif
CLOSURE_OUT = $(CHECKS)/closure/$(CLOSURE_PARASITICS)
CLOSURE_SDC_FOLDER ?= constraints
CLOSURE_SESSIONS := slow_func slow_shift typical_func fast_func fast_shift

# One session, its name as the argument; its log and time go beside the reports.
closure_session = corner=$${1%_*}; mode=$${1\#*_}; \
    case $$corner in slow) spef=$(CLOSURE_SPEF_SLOW) ;; typical) spef=$(CLOSURE_SPEF_TYPICAL) ;; \
        *) spef=$(CLOSURE_SPEF_FAST) ;; esac; \
    start=$$(date +%s); \
    CORNER=$$corner MODE=$$mode SPEF=$$spef OUT=$(CLOSURE_OUT) SDC_FOLDER=$(CLOSURE_SDC_FOLDER) \
        $(LAYOUT_RUN) scripts/closure_report.tcl > $(CLOSURE_OUT)/$$1.log 2>&1; status=$$?; \
    echo "$$1: exit $$status, $$(( $$(date +%s) - start )) s, $$spef" > $(CLOSURE_OUT)/$$1.time; \
    exit $$status

.PHONY: closure-report

closure-report:
	@test -n "$(CLOSURE_PARASITICS)"
	@for file in $(FLOW)/8_eco.odb $(CLOSURE_SPEF_SLOW) $(CLOSURE_SPEF_TYPICAL) $(CLOSURE_SPEF_FAST); do \
	    test -s $$file || { echo "closure-report: $$file is missing"; exit 1; }; \
	done
	@if [ "$(CLOSURE_PARASITICS)" = signoff ]; then \
	    for file in $(CLOSURE_SPEF_SLOW) $(CLOSURE_SPEF_FAST); do \
	        test $$file -nt $(FLOW)/8_eco.odb || { echo "closure-report: $$file is older than 8_eco.odb"; exit 1; }; \
	    done; \
	fi
	rm -rf $(CLOSURE_OUT)
	mkdir -p $(CLOSURE_OUT)
	@pids=""; \
	for session in $(CLOSURE_SESSIONS); do \
	    sh -c '$(closure_session)' closure $$session & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(addprefix $(CLOSURE_OUT)/,$(addsuffix .time,$(CLOSURE_SESSIONS))); \
	for session in $(CLOSURE_SESSIONS); do \
	    grep -q '^closure report: done' $(CLOSURE_OUT)/$$session.log || { echo "--- $$session"; tail -5 $(CLOSURE_OUT)/$$session.log; failed=1; }; \
	done; \
	if [ $$failed = 1 ]; then echo "FAILED: closure-report"; exit 1; fi; \
	echo "closure-report: reports in $(CLOSURE_OUT)"
