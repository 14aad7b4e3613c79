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

# Setup repair here removes no buffer. In one run the incremental router stopped it with GRT-0228, an edge
# usage of 65535 on an edge of capacity 3300, a count gone below zero, at the passes where a buffer removal
# was tried and taken back, and closing the incremental session then aborted the tool.
repair_timing_helper -setup -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 0.5} message]} {
  puts "global route: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Ends still short of the hold margin, by name, so that the record can trace each to its cause.
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SETUP AFTER HOLD REPAIR
# On the global routes of 247d1f5, setup fell from -22.5 ps to -133.9 ps across hold repair. Routed afresh,
# that database had hold buffers on 11 of its 200 worst setup paths, all into the write data of F bank 0,
# so most of the loss came from legalization around the new buffers and from rerouted nets. A second round
# resizes and swaps threshold voltages only, under the same hold margin, and adds no cell.
report_tns
report_wns
global_route -start_incremental
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 5 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SLEW AFTER HOLD REPAIR
# Hold repair and the resizing after it change nets that the first slew repair had passed. On the global
# routes of 5af80ce five pins ended the stage over the slew limit, four of them single loads 95 to 119 um
# from their driver, so slew and capacitance are repaired once more.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

report_tns
report_wns
report_worst_slack -min

# Ends still short of setup, by name, and the worst path in full.
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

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
