source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Each corner reads the SPEF on its own. Read once for all, the fast corner's hold was off by a few ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Footprint, place and pin nets of every instance. The kit's R, L and SL flavours of a cell have the same
# pins and differ only in their threshold-voltage layers, so a swap between them keeps every wire as routed.
proc instance_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    dict set states [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}
set before [instance_states $block]

# SETUP BY THRESHOLD VOLTAGE
# Only threshold-voltage swaps, on every failing end, so that no net is routed again. Pin swaps would move
# nets between routed pins, and the last-gasp phase makes them.
# The hold buffers keep their cells, since the resizer takes the HB sizes, whose pins differ, for flavours
# of one another. The global router must track the swapped instances, or swapMaster crashes in its callback.
set hold_buffers [lmap inst [$block getInsts] {
  expr {[string match HB* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $hold_buffers]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 0 -repair_tns 100 -verbose
global_route -end_incremental

set after [instance_states $block]
set changed [lmap name [dict keys $after] {
  expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}
}]
if {[llength $changed] || [dict size $after] != [dict size $before]} {
  set listed [lmap name [lrange $changed 0 4] {
    set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
    list $name $was [lindex [dict get $after $name] 0]
  }]
  error "eco: [llength $changed] instances changed more than their threshold voltage: $listed"
}

# TIMING AFTER THE ECO
# The copy written below keeps every wire, so the extracted parasitics hold for it.
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
# report_check_types stops with "invalid command name capacitance" once it has listed a capacitance
# violator, so the error is caught and printed.
if {[catch {report_check_types -max_slew -max_capacitance -violators} message]} {
  puts "eco: report_check_types stopped: $message"
}

# ROUTED COPY
# global_route -end_incremental drops the detailed wires of every net on a swapped instance, which left
# 2,057 nets open in the GDS. The swaps are therefore made again by odb on the routed database read afresh,
# which keeps every wire, and that copy is written. It also carries none of the dont_touch marks, which
# global_connect in the final stage would honour by leaving the hold buffers off the supply.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route.odb
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set copy [$routed_block findInst [$inst getName]]
  if {[[$copy getMaster] getName] ne $master} {
    $copy swapMaster [$routed findMaster $master]
    incr swaps
  }
}
puts "eco: $swaps threshold-voltage swaps made on the routed database"
odb::write_db $routed $::env(RESULTS_DIR)/5_4_eco_vt.odb
