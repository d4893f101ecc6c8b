create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 8000 [get_ports pclk]

# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acq_common.sdc]

# tap and feedthrough
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 355 [get_ports {tap_valid tap_data[*] ft_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tap_valid tap_data[*] ft_in[*]}]
set_output_delay {*}$outside -max 355 [get_ports {ft_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ft_out[*]}]

# result port
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_lag[*] res_matrix[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_lag[*] res_matrix[*]}]

# register port
set register_outside [at_mean_arrival pclk]
set_input_delay {*}$register_outside -max 4400 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 4400 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# the chain ports keep the shift budget's share of the period (2.0 of 5 ns), so that
# they are timed at speed in the flow, where scan_en is free
set_input_delay {*}$outside -max 355 $clk_chain_inputs
set_input_delay {*}$outside -min 0 $clk_chain_inputs
set_output_delay {*}$outside -max 355 $clk_chain_outputs
set_output_delay {*}$outside -min 0 $clk_chain_outputs
set_input_delay {*}$register_outside -max 3200 [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max 3200 [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]

# with scan_en held low no scan flop selects its SI pin, so what the clk chains' inputs
# carry is never captured: their setup into the chain heads, falling-edge flops half a
# cycle from the port, is not timed in this mode. The bench drives these inputs with a
# pseudo-random sequence in every run and holds every result to the model. Shift mode
# times the same paths at its own period, and the flow SDC, with scan_en free, keeps
# them timed against its zero budget. Hold stays checked.
if {![info exists ::flow_scan_en_free]} {
  # chain inputs, never captured with scan_en low: setup not timed, hold checked
  set_false_path -setup -from $clk_chain_inputs
}
