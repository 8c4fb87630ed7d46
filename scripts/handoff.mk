# HAND-OFF VIEWS
# Everything that chip integration receives, taken from the signed-off
# build of both levels and written to HANDOFF_OUT with its MANIFEST.
HANDOFF_OUT ?= build/handoff
HANDOFF_TOP ?= build/rxeq_top
HANDOFF_PART ?= build/rxeq_part
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func mbist shift
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_OUT)/check HANDOFF_TOP=$(HANDOFF_TOP) \
    HANDOFF_PART=$(HANDOFF_PART) HANDOFF_THREADS=$(HANDOFF_THREADS)

# The abstract's arcs are single figures for a sharp edge at each pin,
# while ports.sdc drives every input through sg13g2_buf_4. That slew slows
# the first stage behind the longest port nets by up to about one gate
# delay at the slow corner (about 50 ps), so the two may differ by 60 ps.
HANDOFF_TOLERANCE ?= 0.060
# These inputs are bounded by set_max_delay -ignore_clock_latency, which a
# timing model cannot hold, because its arcs already contain the clock
# latency. Their figures are printed and not compared.
HANDOFF_ASYNCHRONOUS := rst_n aresetn mbist_en

# DELIVERED CONSTRAINTS
# The project's SDCs take their reference registers from the sign-off
# command's helper, which the chip does not have. Each level, mode and
# corner gets an SDC of its own with the register arrivals as figures,
# measured on the layout that is handed off. The runs name that layout
# in every delivered SDC.
HANDOFF_LEVELS := rxeq_top rxeq_part
HANDOFF_RUN_rxeq_top ?= run top_rel14
HANDOFF_RUN_rxeq_part ?= run part_rel14
HANDOFF_BUILD_rxeq_top = $(HANDOFF_TOP)
HANDOFF_BUILD_rxeq_part = $(HANDOFF_PART)
HANDOFF_SDC_TOLERANCE ?= 0.001

# The read-back runs in a mount namespace of its own with an empty file
# system over /opt/signoff, so that nothing of the sign-off command can be
# read. A session that cannot set this up writes no slacks and fails.
HANDOFF_HIDDEN := unshare --mount --propagation private sh -c 'mount -t tmpfs -o size=1m,mode=0555 none /opt/signoff && exec "$$0" "$$@"'

# The top's flow extracts only the corners that its timing reads, so the
# typical parasitics are brought up to date here by the flow's own rule.
# Made only when missing, they were left from an earlier top.
HANDOFF_TYP_SPEF := $(if $(filter build/rxeq_top,$(HANDOFF_TOP)),build/rxeq_top/final_typ.spef)

# A session that stops shows its last lines and fails the target.
define handoff_session
	$(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }
endef

# Times one level, mode and corner with the project's SDC in a session
# like sign-off's, then writes the delivered SDC from the arrivals found.
define handoff_sdc
	$(call handoff_session,LEVEL=$(1) MODE=$(2) CORNER=$(3) ROLE=measure SDC=constraints/$(1)/$(2).sdc \
	    SPEF=$(HANDOFF_OUT)/$(1)_$(3).spef ARRIVALS=$(HANDOFF_OUT)/logs/sdc/$(1)_$(2)_$(3).arrivals \
	    SLACKS=$(HANDOFF_OUT)/logs/sdc/$(1)_$(2)_$(3).slacks $(HANDOFF_ENV) $(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_OUT)/logs/sdc/$(1)_$(2)_$(3).log)
	python3 scripts/handoff/sdc.py --level $(1) --mode $(2) --corner $(3) --arrivals $(HANDOFF_OUT)/logs/sdc/$(1)_$(2)_$(3).arrivals \
	    --run "$(HANDOFF_RUN_$(1))" --layout $(HANDOFF_BUILD_$(1))/final.odb $(HANDOFF_BUILD_$(1))/final_$(3).spef \
	    --out $(HANDOFF_OUT)/constraints/$(1)/$(2)_$(3).sdc

endef

handoff:
	$(if $(HANDOFF_TYP_SPEF),$(MAKE) LEVEL=rxeq_top $(HANDOFF_TYP_SPEF))
	test -f $(HANDOFF_TOP)/final_typ.spef
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/constraints/rxeq_top $(HANDOFF_OUT)/constraints/rxeq_part
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_OUT)/rxeq_top.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF_OUT)/rxeq_top.v
	cp $(HANDOFF_PART)/final.v $(HANDOFF_OUT)/rxeq_part.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_TOP)/final_$$corner.spef $(HANDOFF_OUT)/rxeq_top_$$corner.spef || exit 1; \
	    cp $(HANDOFF_PART)/final_$$corner.spef $(HANDOFF_OUT)/rxeq_part_$$corner.spef || exit 1; \
	done
	mkdir -p $(HANDOFF_OUT)/logs/sdc
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(level),$(mode),$(corner)))))
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,CORNER=$$corner $(HANDOFF_ENV) $(OPENROAD) flow/handoff_views.tcl,$(HANDOFF_OUT)/logs/views_$$corner.log); \
	    grep insertion $(HANDOFF_OUT)/logs/views_$$corner.log | sed "s/^/$$corner /"; \
	done
	$(call handoff_session,LEVEL=rxeq_top DATABASE=$(HANDOFF_TOP)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff_netlist.tcl,$(HANDOFF_OUT)/logs/netlist_rxeq_top.log)
	$(call handoff_session,LEVEL=rxeq_part DATABASE=$(HANDOFF_PART)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff_netlist.tcl,$(HANDOFF_OUT)/logs/netlist_rxeq_part.log)
	python3 scripts/handoff/manifest.py --out $(HANDOFF_OUT)
	$(MAKE) handoff-check HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PART=$(HANDOFF_PART)

# READ-BACK
# Fresh sessions on the handed-off files: the LEF linked under the
# netlist's ports and held to the routed database's pins, and the Liberty
# timed at the port budgets of every mode and corner against the routed
# top. A session that stops leaves its list missing, which the verdict
# counts as a fault.
handoff-check:
	rm -rf $(HANDOFF_OUT)/check
	mkdir -p $(HANDOFF_OUT)/check
	python3 scripts/handoff/shell.py $(HANDOFF_OUT)/rxeq_top.v --out $(HANDOFF_OUT)/check/rxeq_top_shell.v
	-SOURCE=lef $(HANDOFF_ENV) $(OPENROAD) flow/handoff_pins.tcl > $(HANDOFF_OUT)/check/lef.log 2>&1 || grep -h "^Error" $(HANDOFF_OUT)/check/lef.log
	-SOURCE=database $(HANDOFF_ENV) $(OPENROAD) flow/handoff_pins.tcl > $(HANDOFF_OUT)/check/database.log 2>&1 || grep -h "^Error" $(HANDOFF_OUT)/check/database.log
	-for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    CORNER=$$corner MODE=$$mode VIEW=abstract $(HANDOFF_ENV) sta -no_init -no_splash -exit flow/handoff_timing.tcl \
	        > $(HANDOFF_OUT)/check/abstract_$${corner}_$$mode.log 2>&1 || grep -h "^Error" $(HANDOFF_OUT)/check/abstract_$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode VIEW=flat $(HANDOFF_ENV) $(OPENROAD) flow/handoff_timing.tcl \
	        > $(HANDOFF_OUT)/check/flat_$${corner}_$$mode.log 2>&1 || grep -h "^Error" $(HANDOFF_OUT)/check/flat_$${corner}_$$mode.log; \
	done; done
	$(MAKE) handoff-check-sdc HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PART=$(HANDOFF_PART); \
	    sdc=$$?; \
	    python3 scripts/handoff/verdict.py --out $(HANDOFF_OUT) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --tolerance $(HANDOFF_TOLERANCE) --asynchronous $(HANDOFF_ASYNCHRONOUS) | tee $(HANDOFF_OUT)/check/verdict.txt && exit $$sdc

# SDC READ-BACK
# Each delivered SDC is timed on the routed layout with its SPEF where the
# sign-off command cannot be read, and every port and endpoint slack is
# held to the project's constraints within HANDOFF_SDC_TOLERANCE (ns).
handoff-check-sdc:
	mkdir -p $(HANDOFF_OUT)/check
	rm -f $(HANDOFF_OUT)/check/sdc_*
	-$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    LEVEL=$(level) MODE=$(mode) CORNER=$(corner) ROLE=read-back SDC=$(HANDOFF_OUT)/constraints/$(level)/$(mode)_$(corner).sdc \
	    SPEF=$(HANDOFF_OUT)/$(level)_$(corner).spef SLACKS=$(HANDOFF_OUT)/check/sdc_$(level)_$(mode)_$(corner).slacks \
	    $(HANDOFF_ENV) $(HANDOFF_HIDDEN) $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_OUT)/check/sdc_$(level)_$(mode)_$(corner).log 2>&1 \
	    || grep -h "^Error" $(HANDOFF_OUT)/check/sdc_$(level)_$(mode)_$(corner).log;)))
	python3 scripts/handoff/sdc_check.py --out $(HANDOFF_OUT) --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) \
	    --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_SDC_TOLERANCE) | tee $(HANDOFF_OUT)/check/sdc_verdict.txt

# BAD INPUTS
# Each case spoils one view of a finished hand-off, in a copy of its own,
# and must make the read-back fail with its Expected line.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff/*.sh))

handoff-cases:
	@failed=0; for case in $(HANDOFF_CASES); do \
	    HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PART=$(HANDOFF_PART) scripts/handoff/run_case.sh $$case || failed=1; \
	done; exit $$failed

.PHONY: handoff handoff-check handoff-check-sdc handoff-cases
