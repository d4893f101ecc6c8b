# extraction of a routed database for the engineering change (flow/eco.tcl), in a
# session of its own, since extract_parasitics drops the router's patches. Reads
# ECO_DB and ECO_SDC from this variant's results and writes ECO_SPEF there, read
# into each corner on its own as sign-off reads them, with a timing report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_report.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) $::env(ECO_SPEF).spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the port budgets' reference pin chosen on this extraction, as sign-off and flow/eco.tcl do
set ::clock_tree_built 1
source $::env(ECO_SCRIPTS)/constraints/acq_flow.sdc
set_propagated_clock [all_clocks]
eco_report $::env(ECO_SPEF)
