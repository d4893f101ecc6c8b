# orfs reads a copy of this file at synthesis, away from the files it sources
set constraints [file dirname [info script]]
if {![file exists [file join $constraints acq_func.sdc]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
# the functional mode's exceptions that hold only with scan_en low stay out of the flow
set ::flow_scan_en_free 1
source [file join $constraints acq_func.sdc]

# scan_en is left free here, so that shift paths through the clock gates are timed and
# repaired for hold. It switches only between shift and capture, with the chains at
# rest, so like the resets it is bounded to one clk period with no hold check.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 888 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# chain ports
# the chains shift at 5 ns with 2.0 ns outside, which leaves the first flop of a chain,
# a falling-edge one, 500 ps from its port. At the functional period the port budget
# is therefore taken as zero rather than scaled, so that the half-cycle entry path is
# held to about the same absolute time
set_input_delay {*}$outside -max 0 $clk_chain_inputs
set_output_delay {*}$outside -max 0 $clk_chain_outputs
set_input_delay {*}$register_outside -max 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max 0 [get_ports {scan_out[15]}]
