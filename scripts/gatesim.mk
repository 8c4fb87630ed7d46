# GATE-LEVEL SIMULATION OF THE FINAL NETLISTS
# Scan shift through every chain, a four-state reset check and the full
# memory BIST, all in Icarus on the kit's cell and SRAM models. The
# partition's netlist is linked under each of the top's four instances.
GATESIM := build/gatesim
GATESIM_PART_NETLIST ?= build/rxeq_part/final.v
GATESIM_TOP_NETLIST ?= build/rxeq_top/final.v
GATESIM_NETLISTS := $(GATESIM_TOP_NETLIST) $(GATESIM_PART_NETLIST)
GATESIM_RUN := scripts/gatesim/run.sh
GATESIM_CASE := scripts/gatesim/expect_fail.sh

# A chain's length is checked against the scan flops that the netlists hold,
# four partitions' worth at the top.
gatesim_part_flops = grep -c -E '^ *sg13g2_sdf' $(1)
gatesim_top_flops = echo $$(( $$(grep -c -E '^ *sg13g2_sdf' $(1)) + $$(grep -c -E '^ *rxeq_part ' $(1)) * $$(grep -c -E '^ *sg13g2_sdf' $(2)) ))

# SCAN SHIFT
gatesim-shift-part:
	flops=$$($(call gatesim_part_flops,$(GATESIM_PART_NETLIST))) && \
	$(GATESIM_RUN) $(GATESIM)/shift_part scripts/gatesim/shift_bench.sv gatesim_shift SHIFT \
	    $(GATESIM_PART_NETLIST) -- +scan_flops=$$flops

gatesim-shift-top:
	flops=$$($(call gatesim_top_flops,$(GATESIM_TOP_NETLIST),$(GATESIM_PART_NETLIST))) && \
	$(GATESIM_RUN) $(GATESIM)/shift_top scripts/gatesim/shift_bench.sv gatesim_shift SHIFT \
	    -DGATESIM_TOP $(GATESIM_NETLISTS) -- +scan_flops=$$flops

gatesim-shift: gatesim-shift-part gatesim-shift-top

# FOUR-STATE RESET
gatesim-xprop:
	$(GATESIM_RUN) $(GATESIM)/xprop scripts/gatesim/xprop_bench.sv gatesim_xprop XPROP $(GATESIM_NETLISTS)

# MEMORY BIST
gatesim-bist:
	$(GATESIM_RUN) $(GATESIM)/bist scripts/gatesim/bist_bench.sv gatesim_bist BIST $(GATESIM_NETLISTS)

# A stuck cell in partition 2's burst buffer must fail the run, with
# exactly its MBIST_MAP bit set.
gatesim-bist-fault:
	@$(GATESIM_CASE) bist_fault_part2_burst "fault part2_burst seen at MBIST_MAP bit 10 only" \
	    $(GATESIM_RUN) $(GATESIM)/bist_fault scripts/gatesim/bist_bench.sv gatesim_bist BIST \
	    $(GATESIM_NETLISTS) -- +fault=part2_burst

gatesim: gatesim-shift gatesim-xprop gatesim-bist gatesim-bist-fault

# BAD INPUTS
# Each must make its check fail: a partition netlist with one scan input
# tied low, one with a flop left out of its chain, an unknown held on the
# flop behind s_axi_bvalid, and a stuck cell in the top's estimate store.
GATESIM_CASES := $(GATESIM)/cases
GATESIM_FORCED_FLOP := dut.\u_regs.s_axi_bvalid_reg .Q

gatesim-cases:
	@mkdir -p $(GATESIM_CASES)/netlists
	@failed=0; \
	python3 scripts/gatesim/break_chain.py --mode tie $(GATESIM_PART_NETLIST) $(GATESIM_CASES)/netlists/tie.v && \
	$(GATESIM_CASE) shift_scan_input_tied "chain [0-9]+: no single one back" \
	    $(GATESIM_RUN) $(GATESIM_CASES)/shift_tie scripts/gatesim/shift_bench.sv gatesim_shift SHIFT \
	    $(GATESIM_CASES)/netlists/tie.v -- +scan_flops=$$($(call gatesim_part_flops,$(GATESIM_PART_NETLIST))) || failed=1; \
	python3 scripts/gatesim/break_chain.py --mode bypass $(GATESIM_PART_NETLIST) $(GATESIM_CASES)/netlists/bypass.v && \
	$(GATESIM_CASE) shift_flop_bypassed "chains hold [0-9]+ flops but the netlist has [0-9]+ scan flops" \
	    $(GATESIM_RUN) $(GATESIM_CASES)/shift_bypass scripts/gatesim/shift_bench.sv gatesim_shift SHIFT \
	    $(GATESIM_CASES)/netlists/bypass.v -- +scan_flops=$$($(call gatesim_part_flops,$(GATESIM_PART_NETLIST))) || failed=1; \
	printf '`define GATESIM_FORCE_X %s\n' '$(GATESIM_FORCED_FLOP)' > $(GATESIM_CASES)/netlists/force_x.vh && \
	$(GATESIM_CASE) xprop_forced_unknown "s_axi_bvalid +unknown" \
	    $(GATESIM_RUN) $(GATESIM_CASES)/xprop_x scripts/gatesim/xprop_bench.sv gatesim_xprop XPROP \
	    $(GATESIM_CASES)/netlists/force_x.vh $(GATESIM_NETLISTS) || failed=1; \
	$(GATESIM_CASE) bist_fault_top_est "fault top_est seen at MBIST_MAP bit 17 only" \
	    $(GATESIM_RUN) $(GATESIM_CASES)/bist_top_est scripts/gatesim/bist_bench.sv gatesim_bist BIST \
	    $(GATESIM_NETLISTS) -- +fault=top_est || failed=1; \
	exit $$failed

# NETLIST FROM A DATABASE
# For runs on a database that make has not written a netlist for:
# make gatesim-netlist DATABASE=X.odb NETLIST=Y.v
gatesim-netlist:
	@mkdir -p $(dir $(NETLIST))
	DATABASE=$(DATABASE) NETLIST=$(NETLIST) $(OPENROAD) scripts/gatesim/write_netlist.tcl

.PHONY: gatesim gatesim-shift gatesim-shift-part gatesim-shift-top gatesim-xprop gatesim-bist gatesim-bist-fault gatesim-cases gatesim-netlist
