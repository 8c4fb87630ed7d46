# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# SAMPLE STREAM
set_input_delay {*}$core -max $sample_budget [get_ports {s_smp_tvalid s_smp_tdata[*] s_smp_tuser[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {s_smp_tvalid s_smp_tdata[*] s_smp_tuser[*]}]
set_output_delay {*}$core -max $sample_budget [get_ports s_smp_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_smp_tready]

# SOFT-BIT STREAM
set_input_delay {*}$core -max $softbit_budget [get_ports m_sb_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_sb_tready]
set_output_delay {*}$core -max $softbit_budget [get_ports {m_sb_tvalid m_sb_tdata[*] m_sb_tlast m_sb_tuser[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {m_sb_tvalid m_sb_tdata[*] m_sb_tlast m_sb_tuser[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max $axi_budget $axi_inputs
set_input_delay {*}$register -min 0.0 $axi_inputs
set_output_delay {*}$register -max $axi_budget $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs

# TEST
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# ASYNCHRONOUS INPUTS
# rst_n, aresetn and mbist_en may change at any time. Each asserts directly
# or passes a two-stage synchronizer, so it is bounded by one core period
# from the pin, whatever the clock latency, and has no hold check.
set asynchronous [get_ports {rst_n aresetn mbist_en}]
set_max_delay 8.695 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous
# The zero input delays only give these paths a launching clock. In shift
# the reset bypass and the test-mode muxes take the pins straight to data
# pins, which check_setup counts as unconstrained without one.
set_input_delay 0.0 -clock clk [get_ports {rst_n mbist_en}]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
