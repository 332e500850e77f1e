# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
# The partition's clock insertion delay is in its model and counts only on propagated clocks.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports {west_scan_en east_scan_en west_test_mode east_test_mode}]

# ON-CHIP VARIATION
# The model's delays are nominal, so the top derates them as the partition's own SDC does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# Every budget is zero, so that a port's required time or arrival is the partition's own, as in its timing model.
set_load 0.015 [all_outputs]
set core_inputs [get_ports {west_pass_in_* *_smp_in_data[*] *_smp_in_valid *_smp_out_ready
  *_scan_in[0] *_scan_in[1] *_scan_in[2] *_scan_in[3] *_scan_in[4] *_scan_in[5] *_scan_in[6]}]
set_input_delay 0.0 -clock core_clk $core_inputs
set core_outputs [get_ports {east_pass_out_* *_smp_in_ready *_smp_out_data[*] *_smp_out_valid
  *_err_corrected *_err_uncorrected *_restart_event
  *_scan_out[0] *_scan_out[1] *_scan_out[2] *_scan_out[3] *_scan_out[4] *_scan_out[5] *_scan_out[6]}]
set_output_delay 0.0 -clock core_clk $core_outputs
set_input_delay 0.0 -clock apb_clk [get_ports {*_apb_psel *_apb_penable *_apb_pwrite *_apb_paddr[*] *_apb_pwdata[*] *_scan_in[7]}]
set_output_delay 0.0 -clock apb_clk [get_ports {*_apb_prdata[*] *_apb_pready *_apb_pslverr *_scan_out[7]}]

# RESETS AND CROSSINGS
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {*_core_rst_n *_apb_rst_n}]
set_false_path -hold -from [get_ports {*_core_rst_n *_apb_rst_n}]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
