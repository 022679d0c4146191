# Lacombe-TVA top, scan shift (ps, fF)

# Clocks
# Both clocks shift at 200 MHz, in phase
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The chip may deliver clk_cfg up to 20 ps before or after clk_core at the pins,
# so the paths between the two clocks carry that on top of the uncertainty
set_clock_uncertainty -setup 48 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -setup 48 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 28 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 28 -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The tester holds the test mode for the whole test
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take 10% each way
set memories [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# North edge: ingress and egress streams
set north_in [get_ports {ing_tvalid ing_tdata* ing_tuser* ing_tlast egr_tready}]
set north_out [get_ports {ing_tready egr_tvalid egr_tdata* egr_tuser* egr_tlast}]
set_input_delay {*}$core -max 330 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 330 $north_out
set_output_delay {*}$core -min 0 $north_out

# South edge: prefix partials
set south_in [get_ports {pfx_valid pfx_data* pfx_user* pfx_last}]
set south_out [get_ports pfx_ready]
set_input_delay {*}$core -max 380 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 380 $south_out
set_output_delay {*}$core -min 0 $south_out

# West edge: sampler ports
set sampler_in [get_ports {smp_tgt_valid smp_tgt_data* smp_acc_ready}]
set sampler_out [get_ports {smp_tgt_ready smp_acc_valid smp_acc_data*}]
set_input_delay {*}$core -max 500 $sampler_in
set_input_delay {*}$core -min 0 $sampler_in
set_output_delay {*}$core -max 500 $sampler_out
set_output_delay {*}$core -min 0 $sampler_out

# West edge: scan, chains 0 to 21 on clk_core and 22, 23 on clk_cfg
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend scan_core_inputs "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_inputs]
set scan_core_out [get_ports $scan_core_outputs]
set scan_cfg_in [get_ports {scan_in[22] scan_in[23]}]
set scan_cfg_out [get_ports {scan_out[22] scan_out[23]}]
set_input_delay {*}$core -max 500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 500 $scan_cfg_in
set_input_delay {*}$cfg -min 0 $scan_cfg_in
set_output_delay {*}$cfg -max 500 $scan_cfg_out
set_output_delay {*}$cfg -min 0 $scan_cfg_out
# scan_en switches between shift and capture, so its paths to every scan flop and
# clock gate are timed here, on the budget of the other scan pins
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# West edge: AXI4-Lite on clk_cfg
set axi_in [get_ports {cfg_awvalid cfg_awaddr* cfg_awprot* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready
  cfg_arvalid cfg_araddr* cfg_arprot* cfg_rready}]
set axi_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$cfg -max 940 $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max 940 $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# Resets
# In scan mode the reset pins bypass their synchronizers and the tester holds them
# still while it shifts, so they get a bound of one shift period and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
