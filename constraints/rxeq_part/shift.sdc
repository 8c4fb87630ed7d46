# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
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

# SCAN SHIFT MODE
# Test mode opens every clock gate and bypasses the reset synchronizer for
# the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that this mode times both inputs of every scan
# flop at the scan clock, and scan_en itself through its buffer tree to
# the scan-enable pins, against the test budget.

# PORTS
source constraints/rxeq_part/ports.sdc
