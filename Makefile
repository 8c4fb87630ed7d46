SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:

# Stages run one at a time with the thread count that flow/settings.tcl
# pins, so a run takes the same share of the machine and repeats exactly.
.NOTPARALLEL:

LEVEL ?= rxeq_part
include flow/$(LEVEL).mk

# The RTL list is the one the design description gives, unless RTL_LEVEL
# names another on the command line or in the environment.
RTL_$(LEVEL) ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL := $(RTL_$(LEVEL))
ifeq ($(strip $(RTL)),)
$(error no RTL for $(LEVEL): $(DESIGN_JSON) is missing or lists no files)
endif
export LEVEL RTL
export TMPDIR := /tmp

BUILD := build/$(LEVEL)
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit

# CONTENT HASHES
# A stage is redone when the content of one of its inputs changes, never
# for a newer date alone, because a checkout lays every file anew. Each
# input has a hash file that is rewritten only when its content differs.
hashes = $(patsubst %,$(HASH)/%.sha,$(1))

$(HASH)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha1sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH)/rtl.list: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON := flow/settings.tcl flow/$(LEVEL).mk flow/rc.tcl flow/rc_values.tcl
OPEN := $(COMMON) flow/open.tcl constraints/$(LEVEL)/mbist.sdc constraints/$(LEVEL)/ports.sdc
ifeq ($(LEVEL),rxeq_top)
PARTITION := build/rxeq_part/views/rxeq_part.lef build/rxeq_part/views/rxeq_part_slow.lib
PARTITION_CORNERS := build/rxeq_part/views/rxeq_part_typ.lib build/rxeq_part/views/rxeq_part_fast.lib
OPEN += $(PARTITION)
endif

# SYNTHESIS
SYNTH_IN := $(COMMON) flow/synth.tcl flow/abc_delay.script flow/unbuffer.v $(RTL)

$(BUILD)/synth.v: $(call hashes,$(SYNTH_IN)) $(HASH)/rtl.list
	@mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl
	@grep -E "cells|Chip area" $(REPORTS)/synth_stat_buffered.txt $(REPORTS)/synth_stat.txt

# FLOORPLAN
FLOORPLAN_IN := $(OPEN) flow/floorplan_$(LEVEL).tcl flow/floorplan_common.tcl $(BUILD)/synth.v

$(BUILD)/floorplan.odb: $(call hashes,$(FLOORPLAN_IN))
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan_$(LEVEL).tcl 2>&1 | tee $(LOGS)/floorplan.log

# SCAN FLOPS
$(BUILD)/scan.odb: $(call hashes,$(OPEN) flow/scan.tcl $(BUILD)/floorplan.odb)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

# POWER GRID
$(BUILD)/pdn.odb: $(call hashes,$(OPEN) flow/pdn_$(LEVEL).tcl flow/pdn_common.tcl $(BUILD)/scan.odb)
	$(OPENROAD) flow/pdn_$(LEVEL).tcl 2>&1 | tee $(LOGS)/pdn.log

# GLOBAL PLACEMENT
$(BUILD)/gplace.odb: $(call hashes,$(OPEN) flow/gplace.tcl flow/stitch.tcl $(BUILD)/pdn.odb)
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(LOGS)/gplace.log

# CONSTRAINTS OF EVERY MODE
# Each mode's SDC is read on the placed netlist with its chains, so a name
# that matches nothing or an unconstrained endpoint in any mode stops here.
ALL_MODES := func mbist shift
SETUP := $(patsubst %,$(REPORTS)/setup_%.txt,$(ALL_MODES))

$(REPORTS)/setup_%.txt: $$(call hashes,$(OPEN) constraints/$(LEVEL)/%.sdc flow/check_mode.tcl $(BUILD)/gplace.odb)
	MODE=$* $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $(LOGS)/setup_$*.log

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/place.odb: $(call hashes,$(OPEN) flow/place.tcl $(BUILD)/gplace.odb)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# PLACED TIMING
MODES := func mbist
TIMING := $(patsubst %,$(REPORTS)/place_timing_%.txt,$(MODES))

$(REPORTS)/place_timing_%.txt: $$(call hashes,$(OPEN) constraints/$(LEVEL)/%.sdc flow/timing.tcl $(BUILD)/place.odb)
	MODE=$* $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$*.log
	@echo "$(LEVEL) $*: $$(tr '\n' ' ' < $@)"

# FLOORPLAN AND SCAN TARGETS
$(REPORTS)/targets.txt: $(call hashes,$(COMMON) scripts/check_targets.tcl $(BUILD)/place.odb)
	$(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(LOGS)/targets.log

# ROUTED TARGETS
# The same checks on the routed database, where the utilization target holds.
$(REPORTS)/final_targets.txt: $(call hashes,$(COMMON) scripts/check_targets.tcl $(BUILD)/final.odb)
	DATABASE=$(BUILD)/final.odb REPORT=$@ $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(LOGS)/final_targets.log

# PARTITION VIEWS
# Written from the routed partition, each corner in a session of its own.
VIEWS := build/rxeq_part/views
VIEW_IN := $(COMMON) constraints/rxeq_part/view.sdc flow/views.tcl flow/antenna_pins.py build/rxeq_part/final.odb

# The top has them made by the partition's own make.
ifeq ($(LEVEL),rxeq_top)
$(PARTITION) $(PARTITION_CORNERS): FORCE
	$(MAKE) LEVEL=rxeq_part views
else
define view_rule
$(VIEWS)/rxeq_part_$(1).lib: $(call hashes,$(VIEW_IN) build/rxeq_part/final_$(1).spef)
	CORNER=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee build/rxeq_part/logs/views_$(1).log
endef
$(foreach corner,slow typ fast,$(eval $(call view_rule,$(corner))))

$(VIEWS)/rxeq_part.lef: $(VIEWS)/rxeq_part_slow.lib
endif

# STAGES
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
gplace: $(BUILD)/gplace.odb
modes: $(SETUP)
place: $(BUILD)/place.odb $(SETUP) $(TIMING) $(REPORTS)/targets.txt
timing: $(TIMING)
targets: $(REPORTS)/targets.txt
final-targets: $(REPORTS)/final_targets.txt
views: $(patsubst %,$(VIEWS)/rxeq_part_%.lib,slow typ fast)

# CI
# The partition through global placement. Each stage stops on its own
# fault: an unmatched constraint when an SDC is read, an illegal macro at
# the floorplan, an unconnected supply at the grid and an unconstrained
# endpoint in any mode once the chains are in.
ci-flow:
	$(MAKE) LEVEL=rxeq_part gplace modes

# The test command of the README, run by .ci/run on a clean checkout.
CI := build/ci
SIGNOFF_JOBS ?= 8
ci:
	@mkdir -p $(CI)
	signoff run signoff/rxeq_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/top-function
	signoff run signoff/rxeq_part.toml --only lock,design -j 2 --out $(CI)/part-design
	formal/run.sh
	python3 model/check_decode.py
	$(MAKE) LEVEL=rxeq_part ci-flow targets
	$(MAKE) test-cases gds-cases
	signoff run signoff/rxeq_part.toml --early build/rxeq_part/place.odb -j 4 --out $(CI)/part-early
	$(MAKE) LEVEL=rxeq_top synth
	signoff run signoff/rxeq_top.toml --early build/rxeq_top/synth.v -j 4 --out $(CI)/top-early
	$(MAKE) bench-capture
	$(MAKE) bench-cases

# SIGN-OFF
# Both levels from the committed sources to GDS, the sign-off command on
# each, then the project's own checks and their bad inputs. It runs outside
# CI. Every part runs even when an earlier one fails, so that one pass shows
# every failure, and the target fails if any part did.
SIGNOFF_OUT := build/signoff
SIGNOFF_RECORD ?= --record

# The partition's sign-off run starts once it is built, beside the top's
# build. The stricter antenna deck and the checks on the layout go beside
# the top's sign-off run, as makes of their own, since this Makefile runs
# its targets one at a time. The two sign-off runs still go one after the
# other, because each records its figures in runs/signoff.csv. The flat
# checks read the netlists and parasitics that the sign-off runs write, so
# they come last.
STRICT_ANTENNA ?= check-antenna-strict
SIGNOFF_SIDE_JOBS ?= 6

signoff:
	@status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) LEVEL=rxeq_part gds views final-timing final-targets || status=1; \
	signoff run signoff/rxeq_part.toml -j $(SIGNOFF_SIDE_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_part > $(SIGNOFF_OUT)/rxeq_part.log 2>&1 & part=$$!; \
	$(MAKE) LEVEL=rxeq_top gds final-timing final-targets || status=1; \
	$(MAKE) check-antenna-strict > $(SIGNOFF_OUT)/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) signoff-checks-layout STRICT_ANTENNA= > $(SIGNOFF_OUT)/checks.log 2>&1 & layout=$$!; \
	wait $$part || status=1; \
	cat $(SIGNOFF_OUT)/rxeq_part.log; \
	signoff run signoff/rxeq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_top || status=1; \
	$(MAKE) signoff-checks-flat || status=1; \
	wait $$layout || status=1; \
	cat $(SIGNOFF_OUT)/checks.log; \
	wait $$antenna || status=1; \
	cat $(SIGNOFF_OUT)/antenna_strict.log; \
	exit $$status

signoff-runs:
	@status=0; \
	signoff run signoff/rxeq_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_part || status=1; \
	signoff run signoff/rxeq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_top || status=1; \
	exit $$status

signoff-part:
	@status=0; \
	$(MAKE) LEVEL=rxeq_part gds views final-timing final-targets || status=1; \
	signoff run signoff/rxeq_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_part || status=1; \
	exit $$status

signoff-top:
	@status=0; \
	$(MAKE) LEVEL=rxeq_top gds final-timing final-targets || status=1; \
	signoff run signoff/rxeq_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rxeq_top || status=1; \
	exit $$status

signoff-checks:
	@status=0; \
	$(MAKE) signoff-checks-layout || status=1; \
	$(MAKE) signoff-checks-flat || status=1; \
	exit $$status

signoff-checks-layout:
	@status=0; \
	$(MAKE) LEVEL=rxeq_part fill-timing || status=1; \
	$(MAKE) LEVEL=rxeq_top fill-timing || status=1; \
	$(MAKE) -k gatesim fill-check check-fill-pieces check-tm2 check-edge $(STRICT_ANTENNA) || status=1; \
	$(MAKE) -k gatesim-cases gds-cases antenna-pin-cases || status=1; \
	exit $$status

signoff-checks-flat:
	@status=0; \
	$(MAKE) -k checks checks-cases || status=1; \
	exit $$status

# 16-LANE BENCH
# The partition is built with 8 lanes. This run holds a 16-lane build of the
# same RTL to the model's soft bits and the latency limit, lagged carriers
# included.
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES16 := build/bench_lanes16
BENCH_JOBS := 4

bench-lanes16:
	@mkdir -p $(LANES16)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRXEQ_ACS_LANES=16 \
	    --top-module rxeq_bench --Mdir $(LANES16)/obj -o bench tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(TOP_RTL) tb/rxeq_bench.sv > $(LANES16)/build.log 2>&1
	$(LANES16)/obj/bench +test=workload +period_ns=8.695 > $(LANES16)/workload.log 2>&1
	@grep FIGURE $(LANES16)/workload.log
	@grep -v "^- " $(LANES16)/workload.log | tail -1 | grep -qx "BENCH PASS"

# LAGGED CARRIERS
# bench-lag runs the workload run's lagged-carrier phase alone (carrier 3
# behind carrier 2 by 217 periods), at the stream's fastest pace and with one
# beat every 798 cycles. Four streams are fed, so a sample period then lasts
# 3,192 cycles, just under the down-converter's 3,194 at 115 MHz. Both runs
# always go, and the target fails if either one does.
LAG := build/bench_lag
LAG_BEAT_GAP := 798
LAG_BENCH := $(LAG)/obj/bench

# The bench's tasks end up in one coroutine, in a source of about 19 MB
# that GCC takes some eight minutes to compile at -O1 and well under one at
# -O0. That largest source is compiled first at -O0 and the rest at -O1,
# which leaves the design's code at full speed. The precompiled header is
# left out of both steps because GCC rejects one built at another -O level.
$(LAG_BENCH): tb/rxeq_bench.sv tb/rxeq_xfer_check.sv tb/models/sg13g2_slgcp_1.v $(TOP_RTL)
	@mkdir -p $(LAG)
	rm -rf $(LAG)/obj
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --output-groups 4 --output-split-cfuncs 1000 \
	    --top-module rxeq_bench --Mdir $(LAG)/obj -o bench tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(TOP_RTL) \
	    tb/rxeq_bench.sv tb/rxeq_xfer_check.sv > $(LAG)/build.log 2>&1
	largest=$$(ls -S $(LAG)/obj/Vrxeq_bench___024root__*.cpp | head -1); \
	make -C $(LAG)/obj -f Vrxeq_bench.mk OPT_FAST=-O0 VK_PCH_I_FAST= $$(basename $$largest .cpp).o >> $(LAG)/build.log 2>&1
	make -C $(LAG)/obj -f Vrxeq_bench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 VK_PCH_I_FAST= bench >> $(LAG)/build.log 2>&1

bench-lag: $(LAG_BENCH)
	@status=0; \
	$(LAG_BENCH) +test=paced +lag_only +period_ns=8.695 > $(LAG)/bench_rate.log 2>&1 || status=1; \
	$(LAG_BENCH) +test=paced +lag_only +beat_gap=$(LAG_BEAT_GAP) +period_ns=8.695 > $(LAG)/converter_rate.log 2>&1 || status=1; \
	for log in $(LAG)/bench_rate.log $(LAG)/converter_rate.log; do \
	    echo "$$log:"; \
	    grep "^NOTE lag result" $$log || echo "no result line for paced/lag"; \
	    grep "^BENCH" $$log || echo "no verdict"; \
	    grep -q "^NOTE lag result" $$log || status=1; \
	    grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status

# Lags of carrier 3 over 170 to 242 and 315 to 336 sample periods, and of
# carrier 2 by 195, at both rates. A run at the converter's rate takes about
# 25 s, so LAG_SWEEP_STEP=N runs only every Nth lag there. The table is
# written to runs/lag_sweep.rst.
LAG_SWEEP_STEP := 1

bench-lag-sweep: $(LAG_BENCH)
	rm -rf $(LAG)/sweep
	python3 scripts/lag_sweep.py --bench $(LAG_BENCH) --logs $(LAG)/sweep --jobs $(BENCH_JOBS) --gap $(LAG_BEAT_GAP) \
	    --converter-step $(LAG_SWEEP_STEP) --table runs/lag_sweep.rst

.PHONY: bench-lag bench-lag-sweep

# CAPTURE AND TRANSFER RUNS
# skew feeds one carrier alone with either antenna ahead of the other.
# skew_pair feeds carriers 0 and 1 together with the lead on both, carrier 1
# one period behind so that its first half waits behind carrier 0's, and
# stopped ends one antenna of a carrier in slot 1, then in a second phase
# feeds it again from slot 3, and resume_alone does the same with the
# carrier fed alone. xfer_resets is run again here because only
# this bench holds the check on the transfer fields. capture_frame,
# capture_stop_frame and capture_split_start start a carrier's streams partway
# through case late_start: across the first frame start after rst_n, with one
# antenna stopped before it, and on either side of a slot-start marker.
# capture_resume brings one antenna, and then both, back at a frame start
# after a stop with the lead changed, capture_skipped_end brings one antenna
# back at the next slot's frame start before it has reached the window end,
# and capture_alone_overrun stops one antenna for good and feeds the other
# alone at the stream's fastest pace. capture_reorder turns round which
# antenna of a carrier runs half a sample ahead at a slot-start marker, so
# that one stream passes two markers in a row while neither stops.
# capture_jitter feeds both carriers of a partition with each antenna 1
# moving at random to either side of its antenna 0 over twelve slots.
CAPTURE_RUNS := skew skew_pair stopped resume_alone xfer_resets capture_frame capture_stop_frame capture_split_start \
    capture_resume capture_skipped_end capture_alone_overrun capture_reorder capture_jitter

bench-capture: $(LAG_BENCH)
	@status=0; \
	for run in $(CAPTURE_RUNS); do \
	    log=$(LAG)/capture_$$run.log; \
	    $(LAG_BENCH) +test=$$run +seed=1 +period_ns=8.695 > $$log 2>&1 || status=1; \
	    echo "$$log:"; \
	    grep -E "^NOTE (skew|stopped|capture) result|^NOTE [0-9]+ reset episodes" $$log; \
	    grep "^BENCH" $$log || echo "no verdict"; \
	    if grep -q -E "^BENCH FAIL|%Error" $$log; then status=1; fi; \
	    grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status

.PHONY: bench-capture

# BENCH BAD INPUTS
# Each patch under tests/cases/bench changes the RTL in a copy of the
# sources, and the bench built from that copy must fail its Run line's test
# with the message of its Expected line.
BENCH_CASES := $(sort $(wildcard tests/cases/bench/*.patch))

bench-cases:
	@failed=0; for case in $(BENCH_CASES); do \
	    scripts/bench_case.sh $$case || failed=1; \
	done; exit $$failed

.PHONY: bench-cases

# Every case under tests/cases must make its check fail, with its message.
CASES := $(sort $(wildcard tests/cases/*.patch) $(wildcard tests/cases/*.sh))

test-cases:
	@failed=0; for case in $(CASES); do \
	    scripts/run_case.sh $$case || failed=1; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)

.PHONY: ci signoff signoff-runs signoff-checks-layout signoff-checks-flat signoff-part signoff-top signoff-checks bench-lanes16 FORCE synth floorplan scan pdn gplace modes place timing targets final-targets views ci-flow test-cases clean
include flow/backend.mk
include scripts/checks.mk
include scripts/gatesim.mk
include scripts/gds.mk
include scripts/handoff.mk
include scripts/filltiming.mk

# RELEASE OUTLINE
# The chip's floorplan took release 1.0's top abstract. Release 1.4 grew the
# die by 6 um at its north edge, to exactly 2:1, and the supply taps on that
# edge moved up with it. Every other pin shape stays where release 1.0 put
# it. The reference is the LEF that make handoff wrote for release 1.0.
LEF_REFERENCE := tests/fixtures/release-1.0/rxeq_top.lef
LEF_NORTH_GROWN := 6.0

handoff-compare:
	python3 scripts/handoff/lef_compare.py --north-grown $(LEF_NORTH_GROWN) $(LEF_REFERENCE) $(HANDOFF_OUT)/rxeq_top.lef

.PHONY: handoff-compare

# ANTENNA FIGURES OF THE PARTITION'S PINS
# Each case spoils one pin of the written abstract, and the read-back
# against the routed partition must fail.
antenna-pin-cases: $(VIEWS)/rxeq_part_slow.lib
	tests/cases/antenna_pins/run.sh

.PHONY: antenna-pin-cases
