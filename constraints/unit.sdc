# One unit synthesized alone, for its size and its own worst paths

# Clock
create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports
# In the top, a unit's inputs and outputs meet registers of the next unit
# over a short wire, so each port here keeps a tenth of the period outside.
set unit_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $unit_inputs
set_input_delay -clock core_clk 0.87 $unit_inputs
set_output_delay -clock core_clk 0.87 [all_outputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
