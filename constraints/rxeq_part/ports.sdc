# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# BUDGETS
# The top takes 60% of the period on each side of every partition port,
# counted from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set top_share [expr {0.6 * [get_property [get_clocks clk] period]}]

set_input_delay {*}$core -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
