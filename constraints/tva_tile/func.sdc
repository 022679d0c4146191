# Lacombe-TVA tile, functional mode (ps, fF)

# Clock
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Hub interface
source /opt/signoff/sdc.tcl
set hub [at_mean_arrival clk_core]
set from_hub [get_ports {rst_n scan_en scan_in* q_* op_* pfx_* mrg_* out_pop}]
set to_hub [get_ports {part_* out_valid out_data* scan_out*}]
set_input_delay {*}$hub -max 250 $from_hub
set_input_delay {*}$hub -min 20 $from_hub
set_output_delay {*}$hub -max 643 $to_hub
set_output_delay {*}$hub -min 0 $to_hub
