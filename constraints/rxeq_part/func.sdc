# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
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

# FUNCTIONAL MODE
# Test mode is low in use: clock gates follow their enables and the reset
# comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in use, so no flop takes its scan input.
set_case_analysis 0 [get_ports scan_en]
# No BIST request reaches the partition in functional mode.
set_case_analysis 0 [get_ports mbist_en]
# The case on mbist_en stops at the BIST controller's registers, so the
# select flop is held low here too. Every SRAM's functional port is then
# timed as in use, and the select-to-A_MEN paths are left to the mbist mode.
set_case_analysis 0 [get_pins u_mbist.sel_q_reg/Q]

# PORTS
source constraints/rxeq_part/ports.sdc
