# Shift mode of alfreton_cte, sourced after a grade file
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/scan.sdc

# Mode selection
# Shift mode holds scan_mode and scan_en high, so scan_clk reaches every
# flop through the three clock muxes and every scan flop shifts.
set_case_analysis 1 [get_ports scan_mode]
# Every chain shifts in every cycle of this mode.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/common.sdc
source $constraints_dir/scan_ports.sdc

# Functional ports in shift mode
# The tester holds the functional pins steady during shift, and drives them
# at mid-period of scan_clk like the scan pins, so they change half a
# period after the edge.
set held_inputs [get_ports {m2s_* s2m_* res_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 5000 $held_inputs
set strobed_outputs [get_ports {res_valid res_record[*] reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 $strobed_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $strobed_outputs

# Reset pins
# Each reset pin enters a two-flop synchronizer and scan_mode holds the
# synchronized resets inactive, so a pin is bounded to one core period with
# no hold check.
set reset_inputs [get_ports {core_rst_n cap_rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
