# Functional mode: core_clk at 115 MHz and reg_clk at 50 MHz, asynchronous

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# The SoC ties scan_mode and scan_en low outside test, so the reset bypass,
# the scan muxes and the clock gates' test enables are held off here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {smp_ready host_ack host_rdata[*] host_irq scan_out[*]}]
set_load 0.025 [get_ports {car_valid car_i[*] car_q[*] car_csi[*] car_index[*] car_symbol_start car_frame_start}]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# West sample port on core_clk
set west_in [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 3.5 $west_in
set_input_delay {*}$core_outside -min 0.0 $west_in
set_output_delay {*}$core_outside -max 3.5 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# East carrier port on core_clk
set east_out [get_ports {car_valid car_i[*] car_q[*] car_csi[*] car_index[*] car_symbol_start car_frame_start}]
set_input_delay {*}$core_outside -max 3.9 [get_ports car_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports car_ready]
set_output_delay {*}$core_outside -max 3.9 $east_out
set_output_delay {*}$core_outside -min 0.0 $east_out

# North register port on reg_clk
set north_in [get_ports {host_req host_write host_addr[*] host_wdata[*]}]
set north_out [get_ports {host_ack host_rdata[*] host_irq}]
set_input_delay {*}$reg_outside -max 10.0 $north_in
set_input_delay {*}$reg_outside -min 0.0 $north_in
set_output_delay {*}$reg_outside -max 10.0 $north_out
set_output_delay {*}$reg_outside -min 0.0 $north_out

# South scan pins
# Nothing shifts in this mode, but scan_in still reaches the scan input of
# the first flop of each chain and the last flop drives scan_out, so both
# keep a budget to leave no endpoint unconstrained. 2 ns suits a chain end
# some hundred microns from its pin.
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# core_rst_n and reg_rst_n are asynchronous to both clocks and reach only the
# clear pins of the reset synchronizers, which release them after two flops.
# The path is bounded to one core_clk period and its hold check is dropped.
# The bound ends at clocked checks, because without -to the timer also ends it
# at the synchronizers' scan-mode mux inputs, which case analysis cuts and a
# timing model cannot carry.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] -to [all_clocks]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings between core_clk and reg_clk
# Every crossing ends on a two-flop synchronizer or on a register whose
# source was held stable for the whole handshake, so only the transport delay
# matters. It is bounded to one core_clk period, and hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
