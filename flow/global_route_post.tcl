# TIMING ON THE GLOBAL ROUTES
report_tns
report_wns
report_worst_slack -min

# Changes from here on are routed incrementally.
global_route -start_incremental

# REPAIR ON THE GLOBAL ROUTES
# Slew and capacitance first, then setup on the worst 5% of the failing ends, as after the tree, then hold.
# The HB delay cells are freed for hold repair alone. In a trial, hold repair had all but one end repaired
# after 400 iterations and then went on adding buffers around that end without a gain, so it may add buffers
# for 0.5% of the instances; the bound ends the command with an error, which is reported here.
repair_design_helper
set ::env(TNS_END_PERCENT) 5
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 0.5} message]} {
  puts "global route: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

report_tns
report_wns
report_worst_slack -min
# report_check_types stops with "invalid command name capacitance" once it has listed a capacitance
# violator, so the error is caught and printed.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
  puts "global route: report_check_types stopped: $message"
}

# CONGESTION MAP
# The routing heat map, one row per tile, for the record in runs/. A failure here must not lose the route.
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv} message]} {
  puts "global route: no congestion map written ($message)"
}
