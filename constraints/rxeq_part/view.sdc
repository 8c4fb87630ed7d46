# CLOCKS
# The partition's timing view is written from its clock alone. The top
# brings its own drivers, loads, derates and modes, and the view must keep
# the scan and BIST arcs that each mode's case analysis would cut.
create_clock -name clk -period 8.695 [get_ports clk]
