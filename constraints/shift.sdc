# Scan shift: both clocks at 25 MHz from the tester

# Clocks
# The tester drives core_clk and reg_clk from one source in phase, so they
# are timed together here, and chains may cross between them through
# lockup latches.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# scan_mode is high for the whole test, so resets come straight from the
# pins. scan_en is left free, so that its edges into the scan flops and
# clock gates and the capture cycle between them are timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Ports on core_clk, 10 ns outside
set core_in [get_ports {smp_valid smp_i[*] smp_q[*] car_ready scan_in[*]}]
set core_out [get_ports {smp_ready car_valid car_i[*] car_q[*] car_csi[*] car_index[*] car_symbol_start car_frame_start scan_out[*]}]
set_input_delay {*}$core_outside -max 10.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 10.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# Ports on reg_clk, 10 ns outside
set reg_in [get_ports {host_req host_write host_addr[*] host_wdata[*]}]
set reg_out [get_ports {host_ack host_rdata[*] host_irq}]
set_input_delay {*}$reg_outside -max 10.0 $reg_in
set_input_delay {*}$reg_outside -min 0.0 $reg_in
set_output_delay {*}$reg_outside -max 10.0 $reg_out
set_output_delay {*}$reg_outside -min 0.0 $reg_out

# Resets
# With the bypass on, each reset pin reaches flops of both clocks, so it
# carries a delay for each.
set resets [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside -max 10.0 $resets
set_input_delay {*}$core_outside -min 0.0 $resets
set_input_delay {*}$reg_outside -max 10.0 -add_delay $resets
set_input_delay {*}$reg_outside -min 0.0 -add_delay $resets

# Scan enable
# The tester changes scan_en between capture pulses of both clocks, so like
# the resets it carries a delay for each.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 10.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
set_input_delay {*}$reg_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$reg_outside -min 0.0 -add_delay $scan_enable

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
