# PARASITICS AND PORT BUDGETS
# Sign-off judges hold at the typical corner as well, where a clock branch's wire weighs more against the
# cells than at the fast one, so the ECO loads three corners. Each reads the SPEF on its own.
#
# The SDC written by the flow keeps the reference pin that the tree stage took for the mean clock arrival.
# Sign-off finds the mean on the extracted wires, and on the routed database of 7a1d2bf that moved a stream
# input's hold from +13.5 to -1.7 ps and put a scan input 11 ps under in shift. The SDC is therefore read
# again after extraction, and the SPEF after it, since the SDC sets port loads. It can be read only once in a
# session, because OpenSTA can't replace an input delay that has a reference pin.
proc load_extracted_timing {spef_file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

proc report_ends {stage} {
  puts "eco: $stage"
  report_tns
  report_wns
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  # With capacitance checks asked for as well, report_check_types has stopped after its slew listing with
  # a Tcl error that catch did not hold. Slews go to a file of their own, and capacitances are counted.
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
  set slew_file $::env(REPORTS_DIR)/5_5_eco_slew_[string map {" " _} $stage].rpt
  report_check_types -max_slew -violators -format end > $slew_file
  set channel [open $slew_file]
  puts [read $channel]
  close $channel
}
