# OWN CHECKS
# Flat timing and the flat clock tree read the sign-off run's netlists and
# parasitics of both levels. The shares read each level's final database.
CHECKS := build/checks
CHECK_PART_OUT ?= build/signoff/rxeq_part
CHECK_TOP_OUT ?= build/signoff/rxeq_top
CHECK_PART_ODB ?= build/rxeq_part/final.odb
CHECK_TOP_ODB ?= build/rxeq_top/final.odb
export CHECK_PART_OUT CHECK_TOP_OUT CHECK_PART_ODB CHECK_TOP_ODB

CHECK_MODES := func shift mbist
CHECK_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

FLAT_VERDICT = scripts/checks/verdict.sh flat_timing $(FLAT_RUNS:%=$(CHECKS)/flat/%.timing)
CLOCK_VERDICT = scripts/checks/verdict.sh flat_clock $(FLAT_RUNS:%=$(CHECKS)/flat/%.clock)
SHARES_VERDICT = scripts/checks/verdict.sh shares $(CHECKS)/shares/rxeq_part.shares $(CHECKS)/shares/rxeq_top.shares

# FLAT SESSIONS
# One session for each mode and corner. Exit code 3 is a finding, left to
# the verdicts. Any other code means the session stopped, its reports are
# missing and the verdict fails on that.
flat-sessions:
	@mkdir -p $(CHECKS)/flat
	@for run in $(FLAT_RUNS); do \
	    rm -f $(CHECKS)/flat/$$run.timing $(CHECKS)/flat/$$run.clock; \
	    start=$$(date +%s); \
	    MODE=$${run%_*} CORNER=$${run#*_} PART_OUT=$(CHECK_PART_OUT) TOP_OUT=$(CHECK_TOP_OUT) REPORTS=$(CHECKS)/flat \
	        sta -no_init -exit scripts/checks/flat_timing.tcl > $(CHECKS)/flat/$$run.log 2>&1; \
	    status=$$?; \
	    echo "flat session $$run: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then grep -E "^Error|cannot run" $(CHECKS)/flat/$$run.log | tail -3; fi; \
	done

# SHARES SESSIONS
# The partition goes first, because the top's spare reach uses its groups.
shares-sessions:
	@mkdir -p $(CHECKS)/shares
	@rm -f $(CHECKS)/shares/rxeq_part.shares $(CHECKS)/shares/rxeq_top.shares $(CHECKS)/shares/rxeq_part.spares
	@for level in rxeq_part rxeq_top; do \
	    if [ $$level = rxeq_part ]; then database=$(CHECK_PART_ODB); else database=$(CHECK_TOP_ODB); fi; \
	    LEVEL=$$level DATABASE=$$database REPORTS=$(CHECKS)/shares \
	        openroad -no_init -no_splash -exit scripts/checks/shares.tcl > $(CHECKS)/shares/$$level.log 2>&1; \
	    status=$$?; \
	    echo "shares session $$level: exit $$status"; \
	    if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then grep -E "^Error|cannot run" $(CHECKS)/shares/$$level.log | tail -3; fi; \
	done

# VERDICTS
check-flat-timing: flat-sessions
	@$(FLAT_VERDICT)

check-clock: flat-sessions
	@$(CLOCK_VERDICT)

check-shares: shares-sessions
	@$(SHARES_VERDICT)

checks: flat-sessions shares-sessions
	@status=0; \
	$(FLAT_VERDICT) || status=1; \
	$(CLOCK_VERDICT) || status=1; \
	$(SHARES_VERDICT) || status=1; \
	exit $$status

# BAD INPUTS
# Every case must make its check fail with the message of its Expected line.
CHECK_CASES := $(sort $(wildcard tests/cases/checks/*.sh))

checks-cases:
	@failed=0; for case in $(CHECK_CASES); do \
	    scripts/checks/run_case.sh $$case || failed=1; \
	done; exit $$failed

.PHONY: flat-sessions shares-sessions check-flat-timing check-clock check-shares checks checks-cases
