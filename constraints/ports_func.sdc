# Port budgets of the functional interfaces, from the clock edge at our clock
# pins, with no credit for the insertion delay of our trees. Sourced after
# clocks, case analysis and loads.

# Flit buses (core_clk)
set flit_inputs [get_ports {m2s_valid m2s_flit[*] s2m_valid s2m_flit[*]}]
set_input_delay -clock core_clk -max 400 $flit_inputs
set_input_delay -clock core_clk -min 40 $flit_inputs

# Result port (cap_clk)
set_input_delay -clock cap_clk -max 800 [get_ports res_ready]
set_input_delay -clock cap_clk -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_record[*]}]
set_output_delay -clock cap_clk -max 750 $result_outputs
set_output_delay -clock cap_clk -min 0 $result_outputs

# Register port (cfg_clk)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock cfg_clk -max 4500 $register_inputs
set_input_delay -clock cfg_clk -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock cfg_clk -max 4500 $register_outputs
set_output_delay -clock cfg_clk -min 0 $register_outputs

# Reset pins
# Each reset pin is asynchronous and enters a two-flop synchronizer of its
# own domain, so it is bounded to one core period with no hold check.
set reset_inputs [get_ports {core_rst_n cap_rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# cfg_clk and core_clk crossings
# The register handshake crosses through cte_sync synchronizers and its data
# is held stable while the synchronized request is seen, so each direction
# is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same handshake in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
