# CORE CLOCK
create_clock -name clk -period 8.695 [get_ports clk]

# REGISTER CLOCK
# aclk is clk divided by 2 in the chip's clock unit, rising on every other
# clk edge. It is declared as clk's divided clock so that the transfers
# between the two domains are timed on their common edges.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MEMORY BIST MODE
# Test mode is low while the BIST runs: clock gates follow their enables and
# the resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the BIST runs, so no flop takes its scan input.
set_case_analysis 0 [get_ports scan_en]
# The BIST request is held for the whole test. The select and A_BIST_EN
# flops are left free, so their edges into every SRAM's A_MEN and BIST port
# are timed at the core period.
set_case_analysis 1 [get_ports mbist_en]

# PORT BUDGETS
set sample_budget 3.5
set softbit_budget 4.3
set axi_budget 8.0
set test_budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# PORTS
source constraints/rxeq_top/ports.sdc
